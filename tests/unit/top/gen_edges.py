#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_edges.py  Edge record files for the top smoke run
# ---------------------------------------------------------------------------

import argparse
import math
import random


def record(first, second, dx, dy, dz, last=0, empty=0):
    word = first | (second << 6)
    word |= (dx & 0xFFFF) << 12
    word |= (dy & 0xFFFF) << 28
    word |= (dz & 0xFFFF) << 44
    word |= last << 60
    word |= empty << 61
    return word


def half_list(seed, target):
    # 64 atoms in a cube, cut-off chosen to give about target pairs
    rng = random.Random(seed)
    side = 10.0
    atoms = [(rng.uniform(0, side), rng.uniform(0, side), rng.uniform(0, side)) for _ in range(64)]
    pairs = []
    for first in range(64):
        for second in range(first + 1, 64):
            delta = [atoms[second][k] - atoms[first][k] for k in range(3)]
            pairs.append((math.sqrt(sum(d * d for d in delta)), first, second, delta))
    pairs.sort()
    chosen = sorted(pairs[:target], key=lambda pair: (pair[1], pair[2]))
    scale = 4096 * 7.9 / max(max(abs(d) for d in pair[3]) for pair in chosen)
    return [record(first, second, *[int(round(d * scale)) for d in delta])
            for _, first, second, delta in chosen]


def short_runs(seed, count):
    # Unsorted first atoms, mostly runs of one, with some no-edge records
    rng = random.Random(seed)
    records = []
    for index in range(count):
        if index % 9 == 4:
            records.append(record(0, 0, 0, 0, 0, empty=1))
        first = rng.randrange(64) if index % 5 else records[-1] & 63 if records else 0
        records.append(record(first, rng.randrange(64), rng.randrange(-30000, 30000),
                              rng.randrange(-30000, 30000), rng.randrange(-30000, 30000)))
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["half", "short", "empty", "overflow"])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.kind == "half":
        records = half_list(arguments.seed, 1024)
        records.append(record(0, 0, 0, 0, 0, last=1, empty=1))
    elif arguments.kind == "short":
        records = short_runs(arguments.seed, 37)
        records[-1] |= 1 << 60
    elif arguments.kind == "empty":
        records = [record(0, 0, 0, 0, 0, last=1, empty=1)]
    else:
        records = half_list(arguments.seed, 1024)
        records += short_runs(arguments.seed, 6)
        records.append(record(0, 0, 0, 0, 0, last=1, empty=1))

    with open(arguments.output, "w") as handle:
        for word in records:
            handle.write("%016x\n" % word)
    print(len(records))


if __name__ == "__main__":
    main()
