#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py  Tile test vectors from the reference model
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mpt_model as mpt  # noqa: E402

# Program opcodes, bits 511:504 of a program line
OP_WRITE = 0x01
OP_SWAP = 0x02
OP_WRITE_SWAP = 0x03
OP_EDGE = 0x04
OP_WAIT_IDLE = 0x05
OP_NODE = 0x06
OP_END = 0xFF

ONE = mpt.ONE
MAX16 = (1 << 15) - 1
MIN16 = -(1 << 15)
MAX20 = (1 << 19) - 1
MIN20 = -(1 << 19)


# ===========================================================================
# Program writer
# ===========================================================================

class Program:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.updates = []
        self.results = []
        self.sets = [[0] * mpt.WEIGHTS, [0] * mpt.WEIGHTS]
        self.active = 0

    def line(self, opcode, payload):
        self.lines.append("%128x" % (opcode << 504 | payload))

    # Weights
    # -----------------------------------------------------------------------

    def write_weights(self, weights, swap_at=None):
        for word in range(12):
            low = mpt.unsigned(weights[2 * word], 16)
            high = mpt.unsigned(weights[2 * word + 1], 16)
            data = high << 16 | low
            if word == swap_at:
                self.active ^= 1
                self.line(OP_WRITE_SWAP, word << 32 | data)
            else:
                self.line(OP_WRITE, word << 32 | data)
            inactive = self.sets[1 - self.active]
            inactive[2 * word] = weights[2 * word]
            inactive[2 * word + 1] = weights[2 * word + 1]

    def swap(self):
        self.active ^= 1
        self.line(OP_SWAP, 0)

    # Message pass
    # -----------------------------------------------------------------------

    def message_pass(self, kind, edges, gaps, background_weights=None):
        """edges: (first, second, basis8, tensor_a9, tensor_b9) per edge."""
        weights = list(self.sets[self.active])
        issued = []
        for index, (first, second, basis, tensor_a, tensor_b) in enumerate(edges):
            last = index == len(edges) - 1
            payload = gaps[index]
            payload = payload << 2 | kind
            payload = payload << 1 | int(last)
            payload = payload << 6 | first
            payload = payload << 6 | second
            payload = payload << 128 | mpt.pack(basis, 16)
            payload = payload << 144 | mpt.pack(tensor_a, 16)
            payload = payload << 144 | mpt.pack(tensor_b, 16)
            self.line(OP_EDGE, payload)

            f = mpt.filters(weights, basis)
            if kind == 0:
                m1, m2 = mpt.messages_embedding(f, tensor_a)
            else:
                m1, m2 = mpt.messages_interaction(f, tensor_b, tensor_a)
            issued.append((first, second, m1, m2))

            # Weights for the next pass load while this one runs
            if background_weights is not None and index == len(edges) // 2:
                self.write_weights(background_weights)

        for atom, values in mpt.tile_updates(issued):
            self.updates.append("%047x" % (atom << 180 | mpt.pack(values, 20)))
        self.line(OP_WAIT_IDLE, 0)

    # Node update
    # -----------------------------------------------------------------------

    def node(self, atom, sums, tensor, gap=0):
        embedding = tensor is None
        result = mpt.node_update(sums, tensor)
        payload = gap
        payload = payload << 1 | int(embedding)
        payload = payload << 6 | atom
        payload = payload << 180 | mpt.pack(sums, 20)
        payload = payload << 144 | mpt.pack(tensor or [0] * 9, 16)
        self.line(OP_NODE, payload)
        self.results.append("%038x" % (atom << 144 | mpt.pack(result, 16)))

    def write(self, directory):
        self.line(OP_END, 0)
        os.makedirs(directory, exist_ok=True)
        for name, lines in (("program.hex", self.lines), ("updates.hex", self.updates),
                            ("results.hex", self.results)):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        with open(os.path.join(directory, "counts.vh"), "w") as handle:
            handle.write("localparam integer PROGRAM_LINES = %d;\n" % len(self.lines))
            handle.write("localparam integer UPDATE_LINES  = %d;\n" % len(self.updates))
            handle.write("localparam integer RESULT_LINES  = %d;\n" % len(self.results))


# ===========================================================================
# Operand generators
# ===========================================================================

def value16(rng, scale=1.0):
    return max(MIN16, min(MAX16, int(rng.randint(MIN16, MAX16) * scale)))


def value20(rng, scale=1.0):
    return max(MIN20, min(MAX20, int(rng.randint(MIN20, MAX20) * scale)))


def edge_tensor(rng):
    """E of a random unit vector, as the feeder would form it."""
    while True:
        d = [rng.randint(-20000, 20000) for _ in range(3)]
        if any(d):
            break
    u, _ = mpt.unit_and_distance(*d)
    return mpt.edge_tensor(u)


def atoms_sorted(rng, count):
    pairs = []
    first = rng.randint(0, 10)
    for _ in range(count):
        if rng.random() < 0.3:
            first = min(63, first + rng.randint(1, 3))
        pairs.append((first, rng.randint(0, 63)))
    return pairs


def atoms_unsorted(rng, count):
    return [(rng.randint(0, 63), rng.randint(0, 63)) for _ in range(count)]


def random_edges(rng, kind, pairs, scale=1.0, extreme=False):
    edges = []
    for first, second in pairs:
        if extreme:
            basis = [rng.choice((MAX16, MIN16)) for _ in range(8)]
        else:
            basis = [value16(rng, scale) for _ in range(8)]
        if kind == 0:
            tensor_a = edge_tensor(rng)
            tensor_b = [0] * 9
        elif extreme:
            tensor_a = [rng.choice((MAX16, MIN16)) for _ in range(9)]
            tensor_b = [rng.choice((MAX16, MIN16)) for _ in range(9)]
        else:
            tensor_a = [value16(rng, scale) for _ in range(9)]
            tensor_b = [value16(rng, scale) for _ in range(9)]
        edges.append((first, second, basis, tensor_a, tensor_b))
    return edges


def random_weights(rng, scale=1.0):
    return [value16(rng, scale) for _ in range(mpt.WEIGHTS)]


# ===========================================================================
# Program
# ===========================================================================

def build(seed, intervals, nodes):
    rng = random.Random(seed)
    program = Program(seed)
    embed_interval, inter_interval = intervals

    def gaps(count, choices):
        return [rng.choice(choices) for _ in range(count)]

    # Small weights keep most filters in range, large ones saturate them
    program.write_weights(random_weights(rng, 0.05))
    program.swap()

    # Sorted embedding pass at full rate, next weights loaded meanwhile
    pairs = atoms_sorted(rng, 48)
    program.message_pass(0, random_edges(rng, 0, pairs), gaps(48, (0,)),
                         background_weights=random_weights(rng, 0.05))
    program.swap()

    # Unsorted interaction pass, gaps of every length
    pairs = atoms_unsorted(rng, 40)
    program.message_pass(1, random_edges(rng, 1, pairs, 0.25),
                         gaps(40, (0, 0, 0, 1, 2, 3, 5, 9)))

    # One edge and two edges, with a write in the cycle of the swap
    program.write_weights(random_weights(rng), swap_at=5)
    program.swap()
    program.message_pass(0, random_edges(rng, 0, atoms_unsorted(rng, 1)), [0])
    program.message_pass(1, random_edges(rng, 1, atoms_unsorted(rng, 2)), [0, 0])

    # Saturation of filters, messages and the running sum
    program.write_weights([MAX16] * 8 + [MIN16] * 8 + [rng.choice((MAX16, MIN16)) for _ in range(8)])
    program.swap()
    pairs = [(7, rng.randint(0, 63)) for _ in range(24)] + [(9, 9), (9, 7), (3, 9)]
    program.message_pass(1, random_edges(rng, 1, pairs, extreme=True), gaps(27, (0,)))
    program.message_pass(0, random_edges(rng, 0, pairs, extreme=True), gaps(27, (0,)))

    # Quarter rate, sorted
    program.write_weights(random_weights(rng, 0.1))
    program.swap()
    pairs = atoms_sorted(rng, 24)
    program.message_pass(1, random_edges(rng, 1, pairs, 0.5), gaps(24, (3 * inter_interval,)))

    # Longest update traffic, a new first atom on every edge at full rate.
    # Two updates every three cycles outrun an alternating column path, so
    # a three-cycle embedding interval gets a sorted list here.
    if embed_interval >= 4:
        pairs = [(edge % 64, (7 * edge) % 64) for edge in range(64)]
    else:
        pairs = atoms_sorted(rng, 64)
    program.message_pass(0, random_edges(rng, 0, pairs, 0.3), gaps(64, (0,)))
    program.message_pass(1, random_edges(rng, 1, pairs, 0.3), gaps(64, (0,)))

    # Node update, directed cases
    half = ONE // 2
    program.node(0, [8 * ONE, 0, 0, 0, 0, 0, 0, 0, 0], [half, 0, 0, 0, 0, 0, 0, 0, 0])
    program.node(1, [16 * ONE, 0, 0, 0, 0, 0, 0, 0, 0], None)
    program.node(2, [0] * 9, None)
    program.node(3, [0] * 9, [0] * 9)
    program.node(4, [MAX20] * 9, [MAX16] * 9)
    program.node(5, [MIN20] * 9, [MAX16] * 9)
    program.node(6, [MAX20, MIN20, MAX20, MIN20, MAX20, MIN20, MAX20, MIN20, MAX20],
                 [MIN16, MAX16, MIN16, MAX16, MIN16, MAX16, MIN16, MAX16, MIN16])
    program.node(7, [MAX20] * 9, None)
    program.node(8, [MIN20, 0, 0, 0, MAX20, 0, 0, MAX20, 0], None)
    program.node(9, [1, -1, 1, 0, 0, 0, 0, 0, -1], [1, 0, 0, 0, 0, 0, 0, 0, 1])

    # Node update, random cases at several scales
    for case in range(nodes):
        scale = rng.choice((1.0, 0.1, 0.01, 0.0005))
        sums = [value20(rng, scale) for _ in range(9)]
        tensor = None if rng.random() < 0.3 else [value16(rng, rng.choice((1.0, 0.1))) for _ in range(9)]
        program.node((10 + case) % 64, sums, tensor, gap=rng.choice((0, 0, 1, 7)))

    return program


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--nodes", type=int, default=54)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    multipliers = arguments.lanes + 2
    embed_interval = (33 + multipliers - 1) // multipliers
    inter_interval = (42 + multipliers - 1) // multipliers
    build(arguments.seed, (embed_interval, inter_interval), arguments.nodes).write(arguments.out)


if __name__ == "__main__":
    main()
