#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  Testbench cases from the reference model
# ---------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpt_model as mpt  # noqa: E402

ONE = mpt.ONE

# Host operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_IDLE = 0x03
OP_EDGES = 0x04
OP_LOAD = 0x05
OP_STORE = 0x06
OP_IDLE = 0x07
OP_FIGURE = 0x08
OP_CYCLES = 0x09
OP_END = 0xFF

# Stream patterns of EDGES, LOAD and STORE
PATTERN_PLAIN = 0
PATTERN_ALTERNATE = 1
PATTERN_FULL_RATE = 2


# Products of an edge in the embedding and the interaction passes
EMBED_PRODUCTS = 33
INTER_PRODUCTS = 42

# Shortest launch interval that the geometry unit allows
GEOMETRY_INTERVAL = 5


def rtl_lanes():
    """LANES of rtl/mpt_config.vh."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "mpt_config.vh")
    with open(path) as handle:
        return int(re.search(r"localparam\s+integer\s+LANES\s*=\s*(\d+)", handle.read()).group(1))


def schedule_intervals(lanes):
    """Embedding and interaction edge launch intervals at a lane count."""
    return (max(GEOMETRY_INTERVAL, -(-EMBED_PRODUCTS // (lanes + 2))),
            max(GEOMETRY_INTERVAL, -(-INTER_PRODUCTS // (lanes + 2))))


LANES = rtl_lanes()

# Pipeline allowance of PASS_CYCLES beyond the edge intervals
PASS_LATENCY_MAX = 80

# Cycle estimates
TRANSFER_CYCLES = 40
NODE_UPDATE_CYCLES = 1000
PASS_DRAIN_CYCLES = 40
POLL_CYCLES = 80


# ===========================================================================
# Case writer
# ===========================================================================

class Case:

    def __init__(self, name, lanes=None):
        self.name = name
        self.lanes = lanes
        self.embed_interval, self.inter_interval = schedule_intervals(LANES if lanes is None else lanes)
        self.block = mpt.Block()
        self.lines = []
        self.records = []
        self.beats_in = []
        self.beats_out = []
        self.operations = 0
        self.cycles = 0
        self.pass_work = 0
        self.pass_start = 0
        self.pass_shape = None

    def note(self, text):
        self.lines.append("// " + text)

    def operation(self, opcode, arguments=0):
        self.lines.append("%032x" % (opcode << 120 | arguments))
        self.operations += 1

    def spend(self, cycles):
        self.cycles += cycles
        self.block.elapse(cycles)

    # Register port
    # -----------------------------------------------------------------------

    def write(self, address, data):
        before = (self.block.running, self.block.phase)
        self.block.write(address, data)
        self.operation(OP_WRITE, address << 96 | data & 0xFFFFFFFF)
        self.spend(TRANSFER_CYCLES)
        if before != (self.block.running, self.block.phase):
            self.pass_started()

    def read(self, address, mask=0xFFFFFFFF):
        value, known = self.block.read(address)
        mask &= known
        self.operation(OP_READ, address << 96 | mask << 32 | value & mask)
        self.spend(TRANSFER_CYCLES)

    def start(self, code):
        self.write(mpt.CONTROL, code)

    def ready(self):
        self.write(mpt.CONTROL, 0x100)

    def clear_status(self, bits=mpt.STICKY):
        self.write(mpt.STATUS, bits)

    def write_weights(self, weights, words=None):
        for channel in range(mpt.CHANNELS):
            for word in range(12):
                if words is not None and word not in words[channel]:
                    continue
                low = weights[channel][2 * word] & 0xFFFF
                high = weights[channel][2 * word + 1] & 0xFFFF
                self.write(mpt.WEIGHT_WORDS + 12 * channel + word, high << 16 | low)

    def write_entry(self, idx, entry, order=range(8)):
        for word in order:
            value, slope = entry[word]
            self.write(mpt.RADIAL_TABLE + 8 * idx + word, (slope & 0xFFFF) << 16 | value & 0xFFFF)

    def write_table(self, table, indices):
        for idx in sorted(indices):
            self.write_entry(idx, table[idx])

    # Passes
    # -----------------------------------------------------------------------

    def pass_started(self):
        block = self.block
        self.pass_start = self.cycles
        if block.phase == "waiting_weights":
            self.pass_work = 0
        elif block.running == mpt.EMBED_REPLAY:
            self.pass_work = block.edge_count * self.embed_interval + PASS_DRAIN_CYCLES
            self.pass_shape = (block.edge_count, self.embed_interval, self.embed_interval, block.edge_count, 0)
        elif block.running == mpt.INTERACTION:
            self.pass_work = block.edge_count * self.inter_interval + PASS_DRAIN_CYCLES
            self.pass_shape = (block.edge_count, self.inter_interval, self.inter_interval, block.edge_count,
                               run_starts(block.edge_buffer[:block.edge_count]))
        elif block.running in (mpt.UPDATE_EMBED, mpt.UPDATE_INTERACTION):
            self.pass_work = NODE_UPDATE_CYCLES
        else:
            self.pass_work = PASS_DRAIN_CYCLES

    def wait_idle(self):
        remaining = max(0, self.pass_work - (self.cycles - self.pass_start))
        timeout = 4 * max(self.pass_work, 1000) + 10000
        ended = self.block.running
        self.block.wait_idle()
        self.operation(OP_WAIT_IDLE, timeout)
        self.spend(remaining + POLL_CYCLES)
        self.pass_work = 0
        if ended in mpt.MESSAGE_PASSES:
            self.check_pass_cycles()

    def check_pass_cycles(self):
        if self.pass_shape is None:
            raise RuntimeError("message pass of unknown shape in case %s" % self.name)
        edges, interval, spacing, records, extra = self.pass_shape
        if edges == 0:
            shortest = longest = 0
        else:
            shortest = (edges - 1) * spacing + interval
            longest = min(records * spacing + extra + PASS_LATENCY_MAX, 0xFFFFFFFF)
        self.operation(OP_CYCLES, longest << 32 | shortest)
        self.spend(TRANSFER_CYCLES)
        self.pass_shape = None

    def edges(self, records, gap=0, pattern=PATTERN_PLAIN):
        first = len(self.records)
        self.records.extend(records)
        if self.pass_shape is not None:
            raise RuntimeError("stream pass sent in more than one part in case %s" % self.name)
        self.block.edges(records)
        if pattern == PATTERN_ALTERNATE:
            gap = max(gap, 1)
        spacing = max(self.embed_interval, gap + 1)
        self.pass_shape = (self.block.edge_count, self.embed_interval, spacing, len(records), 0)
        self.operation(OP_EDGES, pattern << 80 | gap << 64 | len(records) << 32 | first)
        self.spend(len(records) * max(gap + 1, self.embed_interval))
        self.pass_start = self.cycles
        self.pass_work = PASS_DRAIN_CYCLES

    def load(self, beats, stall=0, pattern=PATTERN_PLAIN):
        first = len(self.beats_in)
        self.beats_in.extend(beats)
        self.block.load(beats)
        self.operation(OP_LOAD, pattern << 80 | stall << 64 | len(beats) << 32 | first)
        self.spend(len(beats) * (2 if stall or pattern == PATTERN_ALTERNATE else 1))

    def store(self, count=mpt.TENSOR_BEATS, stall=0, pattern=PATTERN_PLAIN):
        first = len(self.beats_out)
        self.beats_out.extend(self.block.store(count))
        self.operation(OP_STORE, pattern << 80 | stall << 64 | count << 32 | first)
        self.spend(count * (2 if stall or pattern == PATTERN_ALTERNATE else 1))

    def idle(self, cycles):
        self.operation(OP_IDLE, cycles)
        self.spend(cycles)

    def figure(self):
        self.operation(OP_FIGURE)
        self.spend(2 * TRANSFER_CYCLES)

    def run(self, code):
        self.start(code)
        self.wait_idle()

    def run_store(self, stall=0, pattern=PATTERN_PLAIN):
        self.start(mpt.STORE)
        self.store(stall=stall, pattern=pattern)
        self.wait_idle()

    def run_load(self, beats, stall=0, pattern=PATTERN_PLAIN):
        self.start(mpt.LOAD)
        self.load(beats, stall, pattern)
        self.wait_idle()

    # Files
    # -----------------------------------------------------------------------

    def save(self, directory):
        self.operation(OP_END)
        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by model/gen_cases.py (case %s), do not edit" % self.name
        if self.lanes is not None:
            header = "// Generated by model/gen_cases.py (case %s, LANES %d), do not edit" % (self.name, self.lanes)
        edges = ["%016x" % word for word in self.records]
        beats_in = ["%033x" % (int(last) << 128 | data) for data, last in self.beats_in]
        beats_out = ["%033x" % (int(last) << 128 | data) for data, last in self.beats_out]
        files = (("program.hex", self.lines), ("edges.hex", edges),
                 ("tensors_in.hex", beats_in), ("expected_out.hex", beats_out))
        for file_name, lines in files:
            # An unused file still holds one word so that every $readmemh finds data
            body = lines if any(not line.startswith("//") for line in lines) else lines + ["0"]
            with open(os.path.join(folder, file_name), "w", newline="\n") as handle:
                handle.write(header + "\n")
                handle.write("\n".join(body) + "\n")


# ===========================================================================
# Test data
# ===========================================================================

def q12(value):
    return int(round(value * ONE))


def smooth_table(rng):
    """Gaussian basis of random sign and height, as values and slopes."""
    centres = [0.5 + 0.9 * b for b in range(mpt.BASES)]
    heights = [rng.choice((-1, 1)) * rng.uniform(0.5, 1.5) for _ in range(mpt.BASES)]

    def basis(b, r):
        cutoff = 0.5 * (1 + math.cos(math.pi * r / 8.0))
        return heights[b] * math.exp(-((r - centres[b]) / 0.8) ** 2) * cutoff

    table = []
    for idx in range(mpt.TABLE_ENTRIES):
        start = idx / 8.0
        entry = []
        for b in range(mpt.BASES):
            value = q12(basis(b, start))
            slope = q12((basis(b, start + 0.125) - basis(b, start)) * 8.0)
            entry.append((value, slope))
        table.append(entry)
    return table


def random_table(rng, scale=1.0):
    return [[(q12(rng.uniform(-scale, scale)), q12(rng.uniform(-scale, scale)))
             for _ in range(mpt.BASES)] for _ in range(mpt.TABLE_ENTRIES)]


def random_weights(rng, scale=0.5):
    return [[q12(rng.uniform(-scale, scale)) for _ in range(mpt.WEIGHTS)]
            for _ in range(mpt.CHANNELS)]


def sparse_words(rotation=0):
    """One word of each filter per channel, a different basis pair in each."""
    return [{(channel + rotation) % 4, 4 + (channel + rotation + 1) % 4,
             8 + (channel + rotation + 2) % 4} for channel in range(mpt.CHANNELS)]


def random_tensors(rng, spread=0.5):
    return [[[mpt.sat16(q12(rng.gauss(0.0, spread))) for _ in range(mpt.CHANNELS)]
             for _ in range(mpt.VALUES)] for _ in range(mpt.ATOMS)]


def tensor_beats(tensors, last_beats=(mpt.TENSOR_BEATS - 1,)):
    beats = []
    for q in range(mpt.TENSOR_BEATS):
        atom, n = divmod(q, mpt.VALUES)
        beats.append((mpt.pack(tensors[atom][n], 16), q in last_beats))
    return beats


def used_entries(records):
    indices = set()
    for word in records:
        if word & mpt.NO_EDGE_BIT:
            continue
        r = mpt.unit_and_distance(*mpt.decode_record(word)[2:])[1]
        if r >> 9 < mpt.TABLE_ENTRIES:
            indices.add(r >> 9)
    return indices


def displacement(rng, shortest, longest):
    """Random direction, length uniform in [shortest, longest)."""
    while True:
        d = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in d))
        if norm > 1e-3:
            break
    length = rng.uniform(shortest, longest)
    return [q12(x / norm * length) for x in d]


def half_list(rng, count, shortest=1.0, longest=2.0):
    """Sorted half list of random pairs i < j with short displacements."""
    pairs = sorted((first, rng.randint(first + 1, mpt.ATOMS - 1))
                   for first in (rng.randint(0, mpt.ATOMS - 2) for _ in range(count)))
    return [mpt.edge_record(first, second, *displacement(rng, shortest, longest))
            for first, second in pairs]


def run_starts(records):
    """Edges whose first atom differs from that of the edge before."""
    firsts = [word & 63 for word in records]
    return sum(1 for index, first in enumerate(firsts) if index == 0 or first != firsts[index - 1])


def displacement_sweep(rng, per_octave=3):
    """Edges whose squared lengths fill every octave from 1 LSB to beyond the table.

    Inside the table each length is drawn until it falls in one of a few
    entries, so that the sweep writes few of them.
    """
    entries = {0, 1, 2, 4, 6, 16, 24, 40, 56} | set(range(8, 17))
    records = []
    for octave in range(32):
        for _ in range(per_octave):
            while True:
                d = [rng.gauss(0.0, 1.0) for _ in range(3)]
                norm = math.sqrt(sum(x * x for x in d))
                length = 2.0 ** ((octave + rng.random()) / 2)
                d = [mpt.clamp(int(round(x / norm * length)), -32768, 32767) for x in d]
                r = mpt.unit_and_distance(*d)[1]
                if r >> 9 >= mpt.TABLE_ENTRIES or r >> 9 in entries:
                    break
            first = rng.randrange(mpt.ATOMS)
            second = rng.choice([atom for atom in range(mpt.ATOMS) if atom != first])
            records.append(mpt.edge_record(first, second, *d))
    return records


def update_divisor(tensor, sums):
    """D of the node update in pass 6 for one atom and channel."""
    x = mpt.matrix(tensor)
    m = mpt.matrix(sums)
    y = [sum(mpt.rne(x[p][k] * m[k][q], 12) + mpt.rne(m[p][k] * x[k][q], 12) for k in range(3))
         for p in range(3) for q in range(3)]
    shift = 0
    while any(not -(1 << 16) <= (value >> shift) < (1 << 16) for value in y):
        shift += 1
    power = sum((value >> shift) * (value >> shift) for value in y)
    return (1 << 24) + (power << (2 * shift))


# Signs of a tensor and of its neighbour whose node update has the largest
# norm that full-scale operands allow, |Y|**2 = 1204 * 2**20 (about 2**30.23)
LARGEST_PAIR = ((-1, -1, -1, -1, 1, 1, 1, 1, -1), (-1, 1, 1, 1, 1, 1, 1, 1, -1))


def norm_pair(channel, exponent, gain):
    """Tensors of an edge's two atoms whose node update has D just above 2**exponent.

    The own tensor is at full scale and the neighbour's is scaled until D
    lies in [2**exponent, 2**exponent + 2**(exponent - 3)), so the three bits
    below the leading one of D are clear. The sums are gain times the other
    atom's tensor.
    """
    own_signs, neighbour_signs = LARGEST_PAIR
    if channel & 4:
        own_signs, neighbour_signs = neighbour_signs, own_signs
    own = [(32767 if sign > 0 else -32768) * (-1 if channel & 1 else 1) for sign in own_signs]
    own = [mpt.sat16(value) for value in own]
    low = 1 << exponent
    high = low + (1 << (exponent - 3))
    target = low + (1 << (exponent - 4)) - (1 << 24)
    scale = 1.0
    for _ in range(50):
        neighbour = [mpt.sat16(int(round(sign * scale * 32768)) * (-1 if channel & 2 else 1))
                     for sign in neighbour_signs]
        divisor = update_divisor(own, [gain * value for value in neighbour])
        if low <= divisor < high:
            return own, neighbour
        scale *= math.sqrt(target / (divisor - (1 << 24)))
    raise RuntimeError("no tensor pair gives D in [2**%d, 2**%d + 2**%d)" % (exponent, exponent, exponent - 3))


def close_list(records):
    records = list(records)
    records[-1] |= mpt.END_BIT
    return records


def domain(rng, edges, box=5.0, spacing=0.9):
    """Atoms at random in a box, and the half list of the shortest pairs."""
    positions = []
    while len(positions) < mpt.ATOMS:
        point = [q12(rng.uniform(0.0, box)) for _ in range(3)]
        if all(sum((a - b) ** 2 for a, b in zip(point, other)) >= (spacing * ONE) ** 2
               for other in positions):
            positions.append(point)

    pairs = []
    for first in range(mpt.ATOMS):
        for second in range(first + 1, mpt.ATOMS):
            d = [b - a for a, b in zip(positions[first], positions[second])]
            pairs.append((sum(x * x for x in d), first, second, d))
    pairs.sort()
    chosen = sorted(pairs[:edges], key=lambda pair: (pair[1], pair[2]))
    return [mpt.edge_record(first, second, *d) for _, first, second, d in chosen]


# ===========================================================================
# Cases
# ===========================================================================

def case_workload():
    rng = random.Random(1001)
    case = Case("workload")
    records = close_list(domain(rng, mpt.MAX_EDGES))
    table = smooth_table(rng)
    weights = [random_weights(rng, 0.25) for _ in range(3)]

    case.note("radial table entries of the domain")
    case.write_table(table, used_entries(records))

    case.note("group 0 weights")
    case.write_weights(weights[0])
    case.ready()
    case.read(mpt.STATUS)

    case.note("embedding from the stream at full rate")
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)

    case.note("node update, group 1 weights meanwhile")
    case.start(mpt.UPDATE_EMBED)
    case.write_weights(weights[1])
    case.ready()
    case.wait_idle()
    case.run_store()

    case.note("next layer")
    case.run_load(tensor_beats(random_tensors(rng)))

    case.note("interaction, group 2 weights meanwhile")
    case.start(mpt.INTERACTION)
    case.write_weights(weights[2])
    case.ready()
    case.wait_idle()
    case.figure()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_INTERACTION)
    case.run_store()
    return case


def case_quarter():
    rng = random.Random(1002)
    case = Case("quarter")
    records = close_list(domain(rng, 256))
    table = smooth_table(rng)

    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng, 0.25))
    case.ready()

    case.note("one edge every 20 cycles")
    case.start(mpt.EMBED_STREAM)
    case.edges(records, gap=19)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    return case


def case_idle():
    rng = random.Random(1003)
    case = Case("idle")
    records = close_list(half_list(rng, 32, 1.0, 1.5))
    table = smooth_table(rng)

    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng), sparse_words())
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.run(mpt.UPDATE_EMBED)

    case.note("idle between layers")
    case.idle(3000)
    case.read(mpt.STATUS)
    case.run_store()
    return case


def case_framing():
    rng = random.Random(1004)
    case = Case("framing")
    table = random_table(rng)

    # Unsorted list with the geometric limits
    small = half_list(rng, 16, 1.0, 2.0)
    rng.shuffle(small)
    small[3:3] = [
        mpt.edge_record(5, 9, 0, 0, 0),
        mpt.edge_record(7, 7, 0, 0, 0),
        mpt.edge_record(40, 2, 30720, 30720, 0),
        mpt.edge_record(2, 40, 19661, 26214, 0),
        mpt.edge_record(63, 0, -32768, -32768, -32768),
        mpt.edge_record(12, 13, -32768, 0, 0),
        mpt.edge_record(12, 13, 32767, 0, 0),
    ]
    small[10:10] = [mpt.NO_EDGE_BIT]
    small = close_list(small)

    full = half_list(rng, mpt.MAX_EDGES, 1.0, 2.0)
    over = close_list(half_list(rng, mpt.MAX_EDGES + 6, 1.0, 2.0))
    sweep_rng = random.Random(1014)
    sweep = close_list(displacement_sweep(sweep_rng))

    case.write_table(table, used_entries(small + full + over + sweep))

    case.note("displacements over the full range")
    case.write_weights(random_weights(sweep_rng), sparse_words(2))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(sweep)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)

    case.note("unsorted list, zero length, beyond the table, then replayed")
    case.write_weights(random_weights(rng), sparse_words(0))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(small)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.write_weights(random_weights(rng), sparse_words(1))
    case.ready()
    case.run(mpt.EMBED_REPLAY)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("empty domain")
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges([mpt.end_record()])
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("1,024 edges closed by an end record")
    case.write_weights(random_weights(rng), sparse_words(2))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(full + [mpt.end_record()])
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("1,030 edges, the last one ends the domain, then replay on top")
    case.write_weights(random_weights(rng), sparse_words(3))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(over)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.clear_status(mpt.OVERFLOW)
    case.read(mpt.STATUS)
    case.write_weights(random_weights(rng), sparse_words(0))
    case.ready()
    case.run(mpt.EMBED_REPLAY)
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    return case


def case_node_large():
    rng = random.Random(1005)
    case = Case("node_large")

    # Two entries with flat basis values, 1.0 at distance 1.0 and 7.99976 at 2.0
    case.write_entry(8, [(ONE, 0)] * 8)
    case.write_entry(16, [(32767, 0)] * 8)

    # Atom 0 takes 32 messages of 0.5 along x, atom 33 thirty messages along -z
    records = [mpt.edge_record(0, second, ONE, 0, 0) for second in range(1, 33)]
    records += [mpt.edge_record(33, second, 0, 0, -2 * ONE) for second in range(34, 64)]
    records = close_list(records)

    # Channels 0 and 1 form filters of 0.5 and less, channels 2 and 3 reach 64
    # and saturate at -128, and channels 4 to 7 take random weights of full range
    embed = [[0] * mpt.WEIGHTS for _ in range(mpt.CHANNELS)]
    embed[0][0] = ONE // 2
    embed[1][0], embed[1][8], embed[1][16] = ONE // 2, ONE // 4, -ONE // 4
    embed[2][0:8] = [32767] * 8
    embed[3] = [-32768] * mpt.WEIGHTS
    for channel in range(4, 8):
        embed[channel] = [rng.randint(-32768, 32767) for _ in range(mpt.WEIGHTS)]

    case.note("embedding sums of 32 x 0.5 and sums saturated at 128")
    case.write_weights(embed)
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    # X = 0.5 I on atoms 0 to 16, zero on 17 to 32, full range above
    tensors = [[[0] * mpt.CHANNELS for _ in range(mpt.VALUES)] for _ in range(mpt.ATOMS)]
    for atom in range(17):
        tensors[atom][0] = [ONE // 2] * mpt.CHANNELS
    for atom in range(33, mpt.ATOMS):
        tensors[atom] = [[rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
                          for _ in range(mpt.CHANNELS)] for _ in range(mpt.VALUES)]

    interaction = [list(row) for row in embed]
    interaction[0][0] = ONE
    interaction[1][0] = ONE

    case.note("X = 0.5 I and M = 8.0 I on atom 0")
    case.run_load(tensor_beats(tensors))
    case.write_weights(interaction)
    case.ready()
    case.run(mpt.INTERACTION)
    case.run(mpt.UPDATE_INTERACTION)
    case.run_store()

    # Entry 12 has basis 0 at 4.0 and the others at zero, so weights of 4.0 on
    # basis 0 give filters of exactly 16.0 and each sum is 16 times a tensor.
    # Entry 13 has basis 0 at 7.99976 for filters of 32 that saturate messages.
    gain = 16
    pairs = [(atom, atom + 32) for atom in range(16)]
    saturating = [(atom, atom + 32) for atom in range(16, 32)]
    records = []
    for index, (first, second) in enumerate(pairs + saturating):
        idx = 12 if index < len(pairs) else 13
        while True:
            d = displacement(rng, idx / 8.0, (idx + 1) / 8.0)
            if mpt.unit_and_distance(*d)[1] >> 9 == idx:
                break
        records.append(mpt.edge_record(first, second, *d))
    records = close_list(records)

    # The pair of edge p in channel c has D just above 2**(54 - (p + c) % 8).
    # At 2**54 only the largest norms reach, and there the results are below
    # one LSB, so an error in the leading one of D shows only where the bits
    # below it are clear.
    tensors = random_tensors(rng, 0.25)
    for index, (first, second) in enumerate(pairs):
        for channel in range(mpt.CHANNELS):
            exponent = 54 - (index + channel) % 8
            own, neighbour = norm_pair(channel, exponent, gain)
            for n in range(mpt.VALUES):
                tensors[first][n][channel] = own[n]
                tensors[second][n][channel] = neighbour[n]

    # Saturated messages of both signs on every value, to the first atom on the
    # first eight edges and to the second atom on the others. The atom that
    # takes them has a small tensor, so that its results stay well above 1 LSB.
    for index, (first, second) in enumerate(saturating):
        large, small = (second, first) if index < 8 else (first, second)
        for n in range(mpt.VALUES):
            for channel in range(mpt.CHANNELS):
                sign = -1 if (index + n + channel) % 2 else 1
                tensors[large][n][channel] = mpt.sat16(sign * q12(rng.uniform(4.5, 8.0)))
                tensors[small][n][channel] = q12(rng.gauss(0.0, 0.05))

    filters = [[0] * mpt.WEIGHTS for _ in range(mpt.CHANNELS)]
    for channel in range(mpt.CHANNELS):
        for group in range(mpt.FILTERS):
            filters[channel][8 * group] = gain * ONE // 4

    case.note("D of 2**47 to 2**54 in every tile, near-maximum tensors and sums, saturated messages")
    case.write_entry(12, [(4 * ONE, 0)] + [(0, 0)] * 7)
    case.write_entry(13, [(32767, 0)] + [(0, 0)] * 7)
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.run(mpt.UPDATE_EMBED)
    case.write_weights(filters, [{0, 4, 8}] * mpt.CHANNELS)
    case.ready()
    case.run_load(tensor_beats(tensors))
    case.run(mpt.INTERACTION)
    case.run(mpt.UPDATE_INTERACTION)
    case.run_store()
    return case


def case_groups():
    rng = random.Random(1006)
    case = Case("groups")
    records = close_list(half_list(rng, 100, 1.0, 1.5))
    table = smooth_table(rng)
    first = random_weights(rng)
    second = random_weights(rng)

    case.write_table(table, used_entries(records))
    case.write_weights(first)
    case.ready()

    case.note("group 0, group 1 weights written during the pass")
    case.start(mpt.EMBED_STREAM)
    case.write_weights(second)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("group 1 waits for WEIGHTS_READY")
    case.start(mpt.EMBED_REPLAY)
    case.read(mpt.STATUS)
    case.idle(200)
    case.read(mpt.STATUS)
    case.write(mpt.WEIGHT_WORDS + 12 * 5 + 7, 0x1234_0F00)
    case.ready()
    case.wait_idle()
    case.figure()
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    return case


def case_runs():
    rng = random.Random(1007)
    case = Case("runs")
    records = []
    for _ in range(4):
        for first in range(mpt.ATOMS):
            second = rng.choice([atom for atom in range(mpt.ATOMS) if atom != first])
            records.append(mpt.edge_record(first, second, *displacement(rng, 1.5, 2.0)))
    records = close_list(records)
    table = smooth_table(rng)

    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()

    case.note("interaction on top of the embedding sums")
    case.run_load(tensor_beats(random_tensors(rng)))
    case.write_weights(random_weights(rng))
    case.ready()
    case.run(mpt.INTERACTION)
    case.figure()
    case.read(mpt.EDGE_COUNT)
    case.run(mpt.UPDATE_INTERACTION)
    case.run_store()
    return case


def case_streams():
    rng = random.Random(1008)
    case = Case("streams")

    case.note("starved load, back-pressured store")
    case.run_load(tensor_beats(random_tensors(rng, 2.0)), stall=7)
    case.read(mpt.STATUS)
    case.start(mpt.STORE)
    case.idle(20)
    case.store(stall=11)
    case.wait_idle()

    case.note("tlast also on beat 100, load in two parts")
    beats = tensor_beats(random_tensors(rng, 2.0), (100, mpt.TENSOR_BEATS - 1))
    case.start(mpt.LOAD)
    case.load(beats[:300])
    case.idle(50)
    case.load(beats[300:], stall=3)
    case.wait_idle()
    case.read(mpt.STATUS)
    case.clear_status(mpt.TLAST_ERROR)
    case.read(mpt.STATUS)
    case.start(mpt.STORE)
    case.store(count=200)
    case.idle(50)
    case.store(count=mpt.TENSOR_BEATS - 200)
    case.wait_idle()

    case.note("no tlast at all")
    case.run_load(tensor_beats(random_tensors(rng, 2.0), ()))
    case.read(mpt.STATUS)
    case.clear_status(mpt.TLAST_ERROR)
    case.run_store(stall=5)
    case.read(mpt.STATUS)
    return case


def case_smoke():
    rng = random.Random(1009)
    case = Case("smoke")
    records = close_list(half_list(rng, 32, 1.0, 1.5))
    table = smooth_table(rng)

    # The case follows the reset tests, so it rewrites every state it uses
    case.clear_status()
    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng))
    case.ready()
    case.read(mpt.STATUS, ~mpt.SWEEP)
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    return case


def case_regport():
    rng = random.Random(1010)
    case = Case("regport")
    table = random_table(rng)
    weights = random_weights(rng)
    replay_weights = random_weights(rng)

    case.note("unlisted and write-only addresses")
    for address in (0x004, 0x0FF, 0x1FF, 0x460, 0x7FF, 0xFFF):
        case.write(address, 0xFFFF_FFFF)
    for address in (0x000, 0x004, 0x1FF, 0x200, 0x3FF, 0x400, 0x45F, 0x460, 0xFFF):
        case.read(address)

    case.note("weights interleaved with reads")
    for channel in range(mpt.CHANNELS):
        for word in range(12):
            low = weights[channel][2 * word] & 0xFFFF
            high = weights[channel][2 * word + 1] & 0xFFFF
            case.write(mpt.WEIGHT_WORDS + 12 * channel + word, high << 16 | low)
            case.read(mpt.STATUS if word % 2 else mpt.EDGE_COUNT)

    case.note("table staging: full entry, partial entries, word 7 first")
    case.write_entry(8, table[8])
    case.read(mpt.STATUS)
    case.write_entry(9, table[9], order=(5, 2, 7))
    case.write_entry(10, table[10], order=(7, 0, 1, 2, 3, 4, 5, 6))
    case.write_entry(11, table[11], order=(7,))
    case.write_entry(12, table[12], order=(6, 5, 4, 3, 2, 1, 0, 7))
    records = []
    for first in range(0, 40, 2):
        second = rng.randint(first + 1, 63)
        records.append(mpt.edge_record(first, second, *displacement(rng, 1.0, 1.625)))
    records = close_list(records)
    if used_entries(records) != {8, 9, 10, 11, 12}:
        raise RuntimeError("regport domain must use entries 8 to 12")

    case.note("writes during a message pass")
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.write_weights(replay_weights)
    case.start(mpt.UPDATE_EMBED)
    case.ready()
    case.write_entry(8, table[40], order=(3, 7))
    case.write_entry(13, table[41], order=(0, 1, 2, 4, 5, 6, 7))
    case.read(mpt.STATUS)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.STATUS)
    case.read(mpt.EDGE_COUNT)

    case.note("status clears by writing one")
    case.clear_status(mpt.CMD_ERROR)
    case.read(mpt.STATUS)
    case.write(mpt.STATUS, mpt.BUSY | mpt.WEIGHTS_READY | mpt.SWEEP)
    case.read(mpt.STATUS)
    case.clear_status(mpt.TABLE_ERROR)
    case.read(mpt.STATUS)

    case.note("entry 11 takes the staging registers as they stand")
    case.write_entry(11, table[42], order=(7,))
    case.run(mpt.EMBED_REPLAY)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    case.read(mpt.STATUS)
    return case


def entry_displacement(rng, idx):
    """Displacement whose distance falls in table entry idx, at a random fraction."""
    while True:
        d = displacement(rng, idx / 8.0, (idx + 1) / 8.0)
        if mpt.unit_and_distance(*d)[1] >> 9 == idx:
            return d


def case_basis_limits():
    rng = random.Random(1011)
    case = Case("basis_limits")

    # Values near full scale with slopes that carry the interpolation past it.
    # Entry 12 saturates high and low in both halves of the entry, entry 13
    # swings across the range without saturating on its first four bases, and
    # entry 20 mixes large values and slopes at random.
    table = [None] * mpt.TABLE_ENTRIES
    table[12] = [(32000, 32767), (-32000, -32768), (29000, 32767), (-29000, -32768),
                 (32767, 1), (-32768, -1), (31000, 30000), (-31000, -30000)]
    table[13] = [(32767, -32768), (-32768, 32767), (-31500, -32768), (31500, 32767),
                 (30500, 32767), (-30500, -32768), (32767, 32767), (-32768, -32768)]
    table[20] = [(rng.choice((-1, 1)) * rng.randint(28000, 32767), rng.randint(-32768, 32767))
                 for _ in range(mpt.BASES)]

    pairs = sorted((first, rng.randint(first + 1, mpt.ATOMS - 1))
                   for first in (rng.randint(0, mpt.ATOMS - 2) for _ in range(72)))
    records = [mpt.edge_record(first, second, *entry_displacement(rng, (12, 13, 20)[index % 3]))
               for index, (first, second) in enumerate(pairs)]
    records = close_list(records)
    if used_entries(records) != {12, 13, 20}:
        raise RuntimeError("basis_limits domain must use entries 12, 13 and 20")

    case.note("embedding with saturated basis values")
    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng, 0.125))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("interaction on the same edges")
    case.run_load(tensor_beats(random_tensors(rng)))
    case.write_weights(random_weights(rng, 0.125))
    case.ready()
    case.run(mpt.INTERACTION)
    case.run(mpt.UPDATE_INTERACTION)
    case.run_store()
    return case


def node_results(records, table, weights):
    """Pass 5 results of an embedding pass over records, from empty banks."""
    decoded = [mpt.decode_record(word) for word in records if not word & mpt.NO_EDGE_BIT]
    banks = [[[0] * mpt.VALUES for _ in range(mpt.ATOMS)] for _ in range(mpt.CHANNELS)]
    for tile, updates in enumerate(mpt.message_pass(decoded, table, weights)):
        mpt.apply_updates(banks[tile], updates)
    return [[mpt.node_update(sums) for sums in bank] for bank in banks]


def chain_domain(rng, plus, minus, start):
    """Pair edges, then a chain of edges (a, a + 1) whose order shows in the sums.

    Edges in entry plus give scalar messages of +100 and edges in entry minus
    of -100. Each pair edge (2k, 2k + 1) adds +100 to both its atoms. Atom a
    then takes the chain's messages of edges (a - 1, a) and (a, a + 1), whose
    entries alternate. Its scalar sum saturates at 128 and ends at 28 when the
    positive message comes first, and ends at 100 when the negative one does.
    A swap of two chain edges reverses that order at their common atom.
    """
    records = [mpt.edge_record(2 * k, 2 * k + 1, *entry_displacement(rng, plus))
               for k in range(mpt.ATOMS // 2)]
    entries = (start, minus if start == plus else plus)
    records += [mpt.edge_record(atom, atom + 1, *entry_displacement(rng, entries[atom % 2]))
                for atom in range(mpt.ATOMS - 1)]
    return close_list(records)


def check_chain_order(records, table, weights):
    """Every swap of two neighbouring chain edges must change the pass 5 results."""
    results = node_results(records, table, weights)
    chain = len(records) - (mpt.ATOMS - 1)
    for index in range(chain, len(records) - 1):
        swapped = list(records)
        swapped[index], swapped[index + 1] = swapped[index + 1] & ~mpt.END_BIT, swapped[index]
        swapped[-1] |= mpt.END_BIT
        if node_results(swapped, table, weights) == results:
            raise RuntimeError("slices: a swap of records %d and %d leaves the results unchanged"
                               % (index, index + 1))


def case_slices():
    rng = random.Random(1012)
    case = Case("slices")

    # Bases 0 and 1 are +6.25 in entry 8 and -6.25 in entry 10. Weights of
    # 7.99976 on both give scalar filters of +-100.0 in every channel, and
    # the other two filters take small random weights.
    plus, minus = 8, 10
    table = [None] * mpt.TABLE_ENTRIES
    for idx, sign in ((plus, 1), (minus, -1)):
        table[idx] = [(sign * q12(6.25), 0)] * 2 + [(q12(rng.uniform(-1.0, 1.0)), q12(rng.uniform(-1.0, 1.0)))
                                                    for _ in range(mpt.BASES - 2)]
    weights = []
    for _ in range(2):
        group = []
        for channel in range(mpt.CHANNELS):
            scalar = [32767] * 2 + [0] * (mpt.BASES - 2)
            group.append(scalar + [q12(rng.uniform(-0.5, 0.5)) for _ in range(mpt.WEIGHTS - mpt.BASES)])
        weights.append(group)
    toggled = chain_domain(rng, plus, minus, plus)
    full_rate = chain_domain(rng, plus, minus, minus)
    check_chain_order(toggled, table, weights[0])
    check_chain_order(full_rate, table, weights[1])

    # The case follows the streams case in the same run, so it rewrites
    # every state that it uses
    case.clear_status()
    case.write_table(table, (plus, minus))
    case.write_weights(weights[0])
    case.ready()
    case.read(mpt.STATUS, ~mpt.SWEEP)

    case.note("edge_valid toggled every cycle, m_axis_tready on alternate cycles")
    case.start(mpt.EMBED_STREAM)
    case.edges(toggled, pattern=PATTERN_ALTERNATE)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store(pattern=PATTERN_ALTERNATE)

    case.note("edges at full rate, store at full rate")
    case.write_weights(weights[1])
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(full_rate)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store(pattern=PATTERN_FULL_RATE)

    case.note("s_axis_tvalid on alternate cycles, then loads and stores at full rate")
    case.run_load(tensor_beats(random_tensors(rng, 2.0)), pattern=PATTERN_ALTERNATE)
    case.read(mpt.STATUS)
    case.run_store(pattern=PATTERN_ALTERNATE)
    case.run_load(tensor_beats(random_tensors(rng, 2.0)), pattern=PATTERN_FULL_RATE)
    case.read(mpt.STATUS)
    case.run_store(pattern=PATTERN_FULL_RATE)
    return case


# Runs of one first atom, from one edge to twelve
RUN_LENGTHS = (2, 3, 1, 4, 5, 2, 6, 1, 8, 12)


def case_nine_lanes():
    rng = random.Random(1013)

    # At seven to nine lanes the feeder launches interaction edges every five
    # cycles, so the cycle bounds are written for a build at nine lanes
    case = Case("nine_lanes", lanes=9)
    records = []
    for first in range(mpt.ATOMS):
        length = RUN_LENGTHS[first % len(RUN_LENGTHS)]
        seconds = rng.sample([atom for atom in range(mpt.ATOMS) if atom != first], length)
        records += [mpt.edge_record(first, second, *displacement(rng, 1.0, 2.0)) for second in seconds]
    records = close_list(records)
    table = smooth_table(rng)

    case.write_table(table, used_entries(records))
    case.write_weights(random_weights(rng))
    case.ready()
    case.start(mpt.EMBED_STREAM)
    case.edges(records)
    case.wait_idle()
    case.read(mpt.EDGE_COUNT)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()

    case.note("interaction on runs of one first atom")
    case.run_load(tensor_beats(random_tensors(rng)))
    case.write_weights(random_weights(rng))
    case.ready()
    case.run(mpt.INTERACTION)
    case.read(mpt.EDGE_COUNT)
    case.read(mpt.STATUS)
    case.run(mpt.UPDATE_EMBED)
    case.run_store()
    return case


CASES = (case_workload, case_quarter, case_idle, case_framing, case_node_large, case_groups,
         case_runs, case_streams, case_smoke, case_regport, case_basis_limits, case_slices,
         case_nine_lanes)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    for make in CASES:
        name = make.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = make()
        case.save(arguments.out)
        print("%-12s %5d operations  %6d edges  about %7d cycles"
              % (name, case.operations, len(case.records), case.cycles))


if __name__ == "__main__":
    main()
