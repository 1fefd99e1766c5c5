#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate_vectors.py  Geometry unit vectors from the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.mpt_model import geometry, pack, unsigned  # noqa: E402

SEED = 3301
COUNT = 20000


def random_table(rng):
    table = []
    for idx in range(64):
        entry = []
        for basis in range(8):
            if idx % 8 == 7:
                # extreme entries exercise sat16 at both ends
                value = rng.choice((32767, -32768, 32000, -32000))
                slope = rng.choice((32767, -32768))
            else:
                value = rng.randrange(-32768, 32768)
                slope = rng.randrange(-32768, 32768)
            entry.append((value, slope))
        table.append(entry)
    return table


def displacements(rng):
    edge = [
        (0, 0, 0),
        (4096, 0, 0), (0, 4096, 0), (0, 0, 4096), (-4096, 0, 0),
        (1, 0, 0), (0, -1, 0), (0, 0, 1), (1, 1, 1), (-1, -1, -1),
        (32767, 0, 0), (-32768, 0, 0), (0, 32767, 0), (0, 0, -32768),
        (32767, 32767, 32767), (-32768, -32768, -32768),
        (32767, -32768, 32767), (-32768, 32767, -32768),
        (23170, 23170, 0), (18918, 18918, 18918), (18919, 18919, 18918),
        (2, 3, 5), (3, 4, 0), (-3, 4, 12), (255, 256, 257),
        # ties in the rounding of the distance
        (23808, 1024, 256), (22528, -10240, 6144), (6144, 2048, -2048), (16320, 1408, 320),
    ]
    vectors = list(edge)
    while len(vectors) < COUNT:
        kind = rng.randrange(4)
        if kind == 0:
            bits = 16
        elif kind == 1:
            bits = rng.randrange(1, 16)
        elif kind == 2:
            bits = 15
        else:
            bits = 14
        limit = 1 << (bits - 1)
        vectors.append(tuple(rng.randrange(-limit, limit) for _ in range(3)))
    return vectors


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(SEED)
    table = random_table(rng)

    with open(os.path.join(out, "table.hex"), "w") as handle:
        for entry in table:
            word = 0
            for basis, (value, slope) in enumerate(entry):
                word |= (unsigned(value, 16) | unsigned(slope, 16) << 16) << (32 * basis)
            handle.write("%064x\n" % word)

    beyond = 0
    with open(os.path.join(out, "input.hex"), "w") as inputs, \
            open(os.path.join(out, "expected.hex"), "w") as expected:
        for index, (dx, dy, dz) in enumerate(displacements(rng)):
            # the testbench raises a gap to the unit's minimum spacing
            gap = rng.choice((0, 0, 0, 0, 0, 5, 6, 7, 10))
            inputs.write("%02x%04x%04x%04x\n" % (
                gap, unsigned(dz, 16), unsigned(dy, 16), unsigned(dx, 16)))
            _, _, idx, _, basis, tensor = geometry(dx, dy, dz, table)
            beyond += idx >= 64
            word = pack(tensor, 16) << 128 | pack(basis, 16)
            expected.write("%068x\n" % word)
    print("vectors %d, beyond the table %d" % (index + 1, beyond))


if __name__ == "__main__":
    main()
