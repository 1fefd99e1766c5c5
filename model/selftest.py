# ---------------------------------------------------------------------------
# selftest.py  Hand-worked checks of the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpt_model as mpt  # noqa: E402

ONE = mpt.ONE
HALF = ONE // 2


def flat_table(value, slope=0):
    return [[(value, slope)] * mpt.BASES for _ in range(mpt.TABLE_ENTRIES)]


# ===========================================================================
# Arithmetic
# ===========================================================================

class Rounding(unittest.TestCase):

    def test_rne_ties_to_even(self):
        self.assertEqual([mpt.rne(x, 2) for x in (5, 6, 10, 14, -6, -10, -5, 7)],
                         [1, 2, 2, 4, -2, -2, -1, 2])
        self.assertEqual(mpt.rne(3, 0), 3)

    def test_saturation(self):
        self.assertEqual(mpt.sat20(1 << 19), (1 << 19) - 1)
        self.assertEqual(mpt.sat20(-(1 << 20)), -(1 << 19))
        self.assertEqual(mpt.sat16(40000), 32767)
        self.assertEqual(mpt.negsat20(-(1 << 19)), (1 << 19) - 1)
        self.assertEqual(mpt.negsat20(5), -5)


class Geometry(unittest.TestCase):

    def test_unit_x(self):
        table = [None] * mpt.TABLE_ENTRIES
        table[8] = [(ONE * (b + 1) // 8, 0) for b in range(mpt.BASES)]
        u, r, idx, frac, basis, edge = mpt.geometry(ONE, 0, 0, table)
        self.assertEqual(u, (ONE, 0, 0))
        self.assertEqual((r, idx, frac), (ONE, 8, 0))
        self.assertEqual(basis, [ONE * (b + 1) // 8 for b in range(mpt.BASES)])
        # tr = 4096, t3 = floor(8195 / 6) = 1365
        self.assertEqual(edge, [ONE, 0, 0, -ONE, ONE - 1365, 0, 0, -1365, 0])

    def test_unit_negative_z(self):
        u, r = mpt.unit_and_distance(0, 0, -2 * ONE)
        self.assertEqual((u, r), ((0, 0, -ONE), 2 * ONE))
        self.assertEqual(mpt.edge_tensor(u)[1], ONE)

    def test_zero_length(self):
        table = [None] * mpt.TABLE_ENTRIES
        table[0] = [(100 * b - 300, 7) for b in range(mpt.BASES)]
        u, r, idx, frac, basis, edge = mpt.geometry(0, 0, 0, table)
        self.assertEqual((u, r, idx, frac), ((0, 0, 0), 0, 0, 0))
        self.assertEqual(basis, [100 * b - 300 for b in range(mpt.BASES)])
        self.assertEqual(edge, [ONE, 0, 0, 0, 0, 0, 0, 0, 0])

    def test_beyond_table(self):
        # 7.5 on two axes is 10.6 long, interval 84
        u, r, idx, frac, basis, edge = mpt.geometry(30720, 30720, 0, [None] * mpt.TABLE_ENTRIES)
        self.assertEqual(idx, r >> 9)
        self.assertGreaterEqual(idx, 64)
        self.assertEqual(basis, [0] * mpt.BASES)
        f = mpt.filters([ONE] * mpt.WEIGHTS, basis)
        self.assertEqual(mpt.messages_embedding(f, edge), ([0] * 9, [0] * 9))

    def test_interpolation(self):
        # 1.0625 is interval 8 with frac 256, half an interval
        table = [None] * mpt.TABLE_ENTRIES
        table[8] = [(ONE, -ONE), (0, 2 * ONE), (32767, ONE)] + [(0, 0)] * 5
        basis = mpt.geometry(4352, 0, 0, table)[4]
        self.assertEqual(basis[:3], [ONE - 256, 512, 32767])

    def test_accuracy(self):
        generator = random.Random(1)
        for _ in range(5000):
            d = [generator.randint(-32768, 32767) for _ in range(3)]
            length = sum(x * x for x in d) ** 0.5
            u, r = mpt.unit_and_distance(*d)
            self.assertLess(abs(r - length), 2.0)
            for k in range(3):
                self.assertLess(abs(u[k] - d[k] * ONE / length), 1.0)

    def test_longest_edge(self):
        u, r = mpt.unit_and_distance(-32768, -32768, -32768)
        self.assertEqual(r, 56756)
        self.assertEqual(u, (-2365, -2365, -2365))


class Messages(unittest.TestCase):

    def test_filters_saturate(self):
        self.assertEqual(mpt.filters([HALF] + [0] * 23, [ONE] * 8), [HALF, 0, 0])
        self.assertEqual(mpt.filters([-32768] * 24, [32767] * 8), [-(1 << 19)] * 3)

    def test_embedding_rank1_negated(self):
        edge = mpt.edge_tensor((0, 0, -ONE))
        m1, m2 = mpt.messages_embedding([-(1 << 19)] * 3, edge)
        self.assertEqual(m1[1], -(1 << 19))
        self.assertEqual(m2[1], (1 << 19) - 1)
        self.assertEqual(m1[0], m2[0])

    def test_interaction_uses_other_atom(self):
        m1, m2 = mpt.messages_interaction([ONE, 0, 2 * ONE], [1, 2, 3, 4, 5, 6, 7, 8, 9],
                                          [10] * 9)
        self.assertEqual(m1, [10, 0, 0, 0, 20, 20, 20, 20, 20])
        self.assertEqual(m2, [1, 0, 0, 0, 10, 12, 14, 16, 18])


class Accumulation(unittest.TestCase):

    def test_order(self):
        a = [HALF] + [0] * 8
        b = [ONE] + [0] * 8
        edges = [(0, 1, a, b), (0, 2, a, b), (3, 0, a, b), (0, 4, a, b)]
        self.assertEqual(mpt.tile_updates(edges), [
            (1, b), (2, b), (0, [ONE] + [0] * 8),
            (0, b), (3, a),
            (4, b), (0, a),
        ])
        self.assertEqual(mpt.tile_updates([]), [])

    def test_saturation_order(self):
        big = [(1 << 19) - 1] + [0] * 8
        small = [-ONE] + [0] * 8
        bank = [[0] * 9 for _ in range(mpt.ATOMS)]
        mpt.apply_updates(bank, [(5, big), (5, big), (5, small)])
        self.assertEqual(bank[5][0], (1 << 19) - 1 - ONE)

    def test_bank_words(self):
        words = mpt.bank_words(5, 3, list(range(1, 10)))
        self.assertEqual([(bank, address) for bank, address, _ in words],
                         [(3, 67), (4, 67), (5, 67)])
        self.assertEqual(words[1][2], 4 | 5 << 20 | 6 << 40)


class NodeUpdate(unittest.TestCase):

    def test_large_sum_interaction(self):
        # X = 0.5 I and M = 8.0 I give Y = 8.0 I and 8/193
        out = mpt.node_update([8 * ONE] + [0] * 8, [HALF] + [0] * 8)
        self.assertEqual(out, [170] + [0] * 8)

    def test_embedding_sum(self):
        # 32 messages of 0.5 give 16.0 I, normalized by 769
        self.assertEqual(mpt.node_update([16 * ONE] + [0] * 8), [85] + [0] * 8)

    def test_saturated_sums(self):
        top = (1 << 19) - 1
        out = mpt.node_update([top] * 9)
        self.assertTrue(all(-32768 <= value <= 32767 for value in out))
        self.assertEqual(mpt.node_update([0] * 9, [32767] * 9), [0] * 9)

    def test_split_round_trip(self):
        # Small sums come back as S / (1 + |S|^2)
        sums = [40, -3, 5, 7, 11, -13, 17, 19, -23]
        self.assertEqual(mpt.node_update(sums), sums)

    def test_accuracy_and_widths(self):
        generator = random.Random(2)
        for trial in range(2000):
            scale = generator.choice([10, 14, 17, 19])
            sums = [generator.randint(-(1 << scale), (1 << scale) - 1) for _ in range(9)]
            tensor = [generator.randint(-32768, 32767) for _ in range(9)] if trial % 2 else None
            out = mpt.node_update(sums, tensor)
            m = [[x / ONE for x in row] for row in mpt.matrix(sums)]
            if tensor is None:
                y = m
            else:
                x = [[v / ONE for v in row] for row in mpt.matrix(tensor)]
                y = [[sum(x[p][k] * m[k][q] + m[p][k] * x[k][q] for k in range(3))
                      for q in range(3)] for p in range(3)]
            norm = 1 + sum(y[p][q] ** 2 for p in range(3) for q in range(3))
            w0 = (y[0][0] + y[1][1] + y[2][2]) / 3
            w = [w0, (y[0][1] - y[1][0]) / 2, (y[0][2] - y[2][0]) / 2, (y[1][2] - y[2][1]) / 2,
                 y[0][0] - w0, (y[0][1] + y[1][0]) / 2, (y[0][2] + y[2][0]) / 2,
                 y[1][1] - w0, (y[1][2] + y[2][1]) / 2]
            for value, exact in zip(out, w):
                self.assertLess(abs(value - max(-32768, min(32767, exact / norm * ONE))), 1.0)

    def test_reciprocal(self):
        for m in range(1 << 15, 1 << 16, 7):
            y = mpt.reciprocal(m)
            self.assertLess(y, 1 << 17)
            self.assertLess(abs(y - 2 ** 31 / m), 3)


# ===========================================================================
# Block
# ===========================================================================

class Registers(unittest.TestCase):

    def test_table_staging(self):
        block = mpt.Block()
        for word in range(8):
            block.write(mpt.RADIAL_TABLE + 8 * 3 + word, (word + 1) | (word + 100) << 16)
        block.write(mpt.RADIAL_TABLE + 8 * 9 + 2, 0xFFFF)
        block.write(mpt.RADIAL_TABLE + 8 * 9 + 7, 5)
        self.assertEqual(block.table[3], [(w + 1, w + 100) for w in range(8)])
        self.assertEqual(block.table[9][2], (-1, 0))
        self.assertEqual(block.table[9][1], (2, 101))
        self.assertEqual(block.table[9][7], (5, 0))
        self.assertEqual(block.read(mpt.RADIAL_TABLE + 8 * 3)[0], 0)

    def test_status_w1c(self):
        block = mpt.Block()
        block.elapse(mpt.SWEEP_CYCLES)
        block.write(mpt.CONTROL, mpt.STORE)
        block.write(mpt.CONTROL, mpt.LOAD)
        block.write(mpt.CONTROL, 0x100)
        self.assertEqual(block.read(mpt.STATUS), (mpt.BUSY | mpt.WEIGHTS_READY | mpt.CMD_ERROR,
                                                  0xFFFFFFFF))
        block.write(mpt.STATUS, 0x7F)
        self.assertEqual(block.read(mpt.STATUS)[0], mpt.BUSY | mpt.WEIGHTS_READY)

    def test_weight_swap(self):
        block = mpt.Block()
        block.write(mpt.WEIGHT_WORDS + 12 * 2 + 1, 0x0002_0001)
        self.assertEqual(block.weight_sets[1][2][2:4], [1, 2])
        block.write(mpt.CONTROL, 0x100)
        block.write(mpt.CONTROL, mpt.EMBED_STREAM)
        self.assertEqual(block.active, 1)
        self.assertFalse(block.weights_ready)
        block.write(mpt.WEIGHT_WORDS + 12 * 2 + 1, 0x0004_0003)
        self.assertEqual(block.weight_sets[0][2][2:4], [3, 4])
        self.assertEqual(block.weight_sets[1][2][2:4], [1, 2])

    def test_pass_waits_for_weights(self):
        block = mpt.Block()
        block.write(mpt.CONTROL, mpt.EMBED_REPLAY)
        self.assertEqual(block.read(mpt.STATUS)[0] & mpt.BUSY, mpt.BUSY)
        block.write(mpt.CONTROL, 0x100)
        self.assertEqual(block.phase, "finishing")
        block.wait_idle()

    def test_table_error_during_message_pass(self):
        block = mpt.Block()
        block.write(mpt.CONTROL, 0x100)
        block.write(mpt.CONTROL, mpt.EMBED_STREAM)
        block.write(mpt.RADIAL_TABLE + 7, 1)
        self.assertIsNone(block.table[0])
        self.assertEqual(block.status, mpt.TABLE_ERROR)


class Passes(unittest.TestCase):

    def test_embedding_sum_of_32(self):
        block = mpt.Block()
        block.table = flat_table(ONE)
        block.write(mpt.WEIGHT_WORDS, HALF)
        block.write(mpt.CONTROL, 0x100)
        block.write(mpt.CONTROL, mpt.EMBED_STREAM)
        records = [mpt.edge_record(0, j, ONE, 0, 0) for j in range(1, 33)]
        records.append(mpt.end_record())
        block.edges(records)
        block.wait_idle()
        self.assertEqual(block.edge_count, 32)
        self.assertEqual(block.banks[0][0], [16 * ONE] + [0] * 8)
        self.assertEqual(block.banks[1][0], [0] * 9)
        block.write(mpt.CONTROL, mpt.UPDATE_EMBED)
        block.wait_idle()
        self.assertEqual([block.tensors[0][n][0] for n in range(9)], [85] + [0] * 8)

    def test_overflow_and_replay(self):
        block = mpt.Block()
        block.table = flat_table(ONE)
        block.write(mpt.CONTROL, 0x100)
        block.write(mpt.CONTROL, mpt.EMBED_STREAM)
        records = [mpt.edge_record(e % 64, (e + 1) % 64, ONE, 0, 0) for e in range(1030)]
        records[-1] |= mpt.END_BIT
        block.edges(records)
        block.wait_idle()
        self.assertEqual(block.edge_count, 1024)
        self.assertEqual(block.status, mpt.OVERFLOW)

    def test_load_and_store(self):
        block = mpt.Block()
        block.write(mpt.CONTROL, mpt.LOAD)
        beats = [(q * 0x0001_0001_0001_0001, q == 100) for q in range(mpt.TENSOR_BEATS)]
        block.load(beats)
        block.wait_idle()
        self.assertEqual(block.status, mpt.TLAST_ERROR)
        block.write(mpt.CONTROL, mpt.STORE)
        out = block.store(mpt.TENSOR_BEATS)
        self.assertEqual([data for data, _ in out], [data for data, _ in beats])
        self.assertEqual([q for q, (_, last) in enumerate(out) if last], [575])


if __name__ == "__main__":
    unittest.main()
