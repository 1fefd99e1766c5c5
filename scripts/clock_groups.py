#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_groups.py  Clock arrivals by sink group from flat timing
# ---------------------------------------------------------------------------
"""Reads the sink lists that scripts/flat_timing.sh writes for each session
(clock_sinks.txt) and the top's placed DEF, and prints for each corner the
earliest, mean and latest arrival of each sink group: each column's band
registers, the SRAM clock pins, and each tile's registers (its pin and its
own tree). A sink without a place in the DEF or without an arrival fails."""

import argparse
import re
import statistics
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_places(def_path):
    places = {}
    units = 1000
    die_width = None
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_width = (max(numbers[0::2]) - min(numbers[0::2])) / units
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    places[unescape(match.group(1))] = int(match.group(3)) / units
    if die_width is None:
        sys.exit(f"no DIEAREA in {def_path}")
    return places, die_width


def read_sinks(path):
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            time, kind, name = fields
            if time == "-":
                sys.exit(f"{path}:{number}: {name} has no arrival")
            sinks.append((float(time), kind, unescape(name)))
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks


def group_of(name, places, column_width, columns):
    instance, _, pin = name.rpartition("/")
    tile = re.match(r"(u_tile_\d+)/", name)
    if tile:
        return f"{tile.group(1)}, pin and tree"
    if instance not in places:
        sys.exit(f"{instance} is not placed in the DEF")
    if pin in ("clk", "rclk", "wclk"):
        return "SRAM clock pins"
    column = min(columns - 1, int(places[instance] // column_width))
    return f"column {column}, band registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/flat_timing", help="flat_timing.sh output folder")
    parser.add_argument("--def", dest="def_path", default="build/flow/top/6_final.def")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--columns", type=int, default=4)
    arguments = parser.parse_args()

    if not Path(arguments.def_path).is_file():
        sys.exit(f"missing {arguments.def_path}")
    places, die_width = read_places(arguments.def_path)
    column_width = die_width / arguments.columns
    for corner in arguments.corners.split():
        path = Path(arguments.flat) / f"{arguments.mode}_{corner}" / "clock_sinks.txt"
        if not path.is_file():
            sys.exit(f"missing {path}")
        groups = {}
        for time, kind, name in read_sinks(path):
            groups.setdefault(group_of(name, places, column_width, arguments.columns), []).append(time)
        everything = [time for times in groups.values() for time in times]
        print(f"{arguments.mode} at {corner}: {len(everything)} sinks, "
              f"{min(everything):.1f} to {max(everything):.1f} ps")
        print(f"  {'Group':32} {'Sinks':>6} {'Earliest':>9} {'Mean':>7} {'Latest':>7}")
        for group in sorted(groups):
            times = groups[group]
            print(f"  {group:32} {len(times):6d} {min(times):9.1f} {statistics.mean(times):7.1f} {max(times):7.1f}")
        print()


if __name__ == "__main__":
    main()
