#!/usr/bin/env python3
# ==========================================================================
# power_reports.py  Power reports from the power modes' results
# ==========================================================================

import argparse
import hashlib
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_modes import RATIO_LIMITS, SRAM_INSTANCES, judge_load  # noqa: E402

LOADS = ("idle", "quarter", "full")
LOAD_NAMES = {"idle": "Idle", "quarter": "Quarter rate", "full": "Full load"}
TILES = ["u_tile_%d" % index for index in range(8)]
PARTITIONS = ["band"] + TILES
GROUPS = ("clock", "sequential", "combinational")
GROUP_NAMES = {"clock": "Clock tree", "sequential": "Registers", "combinational": "Combinational logic"}

# Clock levels in tree order, from the pin to the registers
LEVELS = [
    ("trunk", "Top trunk"),
    ("tile_branch", "Tile branch"),
    ("top_trees", "Top local trees"),
    ("configuration_tree", "Top tree of cfg_clk"),
    ("top_gates", "Top leaf gates"),
    ("tile_trees", "Tile trees (8 tiles)"),
    ("tile_gates", "Tile leaf gates (8 tiles)"),
]

# Relative agreement asked of a sum of instances with the report's group
AGREEMENT = 1e-3


def read_lines(folder, name, problems):
    try:
        with open(os.path.join(folder, name)) as handle:
            return handle.read().splitlines()
    except OSError:
        problems.append("missing file: %s/%s" % (folder, name))
        return []


def seconds(folder, name):
    try:
        with open(os.path.join(folder, name)) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


def agree(value, reference):
    return abs(value - reference) <= AGREEMENT * max(abs(reference), 1e-9)


# --------------------------------------------------------------------------
# One load
# --------------------------------------------------------------------------

def read_breakdown(folder, result, problems):
    lines = read_lines(folder, "breakdown.txt", problems)
    if lines and lines[-1] != "end":
        problems.append("breakdown.txt was not completed")
    partitions, levels, patterns, pins, register_clock, macros = {}, {}, [], {}, {}, {}
    for line in lines:
        fields = line.split()
        if fields[0] == "partition" and len(fields) == 7:
            partitions.setdefault(fields[1], {})[fields[2]] = [float(value) for value in fields[3:6]] + [int(fields[6])]
        elif fields[0] == "level" and len(fields) == 6:
            levels[fields[1]] = [float(value) for value in fields[2:5]] + [int(fields[5])]
        elif fields[0] == "pattern" and len(fields) in (5, 6):
            patterns.append((fields[1], fields[2], fields[3], fields[4] if len(fields) == 6 else "-", int(fields[-1])))
        elif fields[0] == "pins" and len(fields) == 3:
            pins[fields[1]] = int(fields[2])
        elif fields[0] == "register_clock" and len(fields) == 3:
            register_clock[fields[1]] = float(fields[2])
        elif fields[0] == "macro" and len(fields) == 3:
            macros[fields[1]] = macros.get(fields[1], 0) + 1
        elif fields[0] != "end":
            problems.append("breakdown.txt: line not understood: %s" % line)
    result.update(partitions=partitions, levels=levels, patterns=patterns, pins=pins,
                  register_clock=register_clock, macros=macros)

    missing = [name for name in PARTITIONS if name not in partitions]
    extra = [name for name in partitions if name not in PARTITIONS]
    if missing or extra:
        problems.append("partitions missing %s, unexpected %s" % (missing or "none", extra or "none"))
    if not levels:
        problems.append("no clock level")
    for partition in PARTITIONS:
        if partition in partitions and "sequential" in partitions[partition] and partition not in register_clock:
            problems.append("no register clock pin power for %s" % partition)

    # The breakdown must add up to report_power's groups.
    for group in GROUPS:
        measured = result.get(group)
        if measured is None:
            continue
        total = sum(sum(values.get(group, [0.0, 0.0, 0.0])[:3]) for values in partitions.values()) * 1e3
        if not agree(total, measured):
            problems.append("%s power of the partitions %.4f mW differs from the report's %.4f mW"
                            % (group, total, measured))
    if "clock" in result:
        total = sum(sum(values[:3]) for values in levels.values()) * 1e3
        if not agree(total, result["clock"]):
            problems.append("clock levels add up to %.4f mW, the report's clock group to %.4f mW"
                            % (total, result["clock"]))


def read_annotation(folder, result, problems):
    counts = {}
    unannotated = {partition: 0 for partition in PARTITIONS}
    listing = False
    for line in read_lines(folder, "unannotated.txt", problems):
        if line.startswith("Unannotated pins:"):
            listing = True
            continue
        if not listing:
            match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^\s*(u_tile_\d+)/", line)
        partition = match.group(1) if match else "band"
        unannotated[partition] = unannotated.get(partition, 0) + 1
    if "unannotated" not in counts:
        problems.append("unannotated.txt not understood")
        return
    if sum(unannotated.values()) != counts["unannotated"]:
        problems.append("%d unannotated pins listed, %d counted" % (sum(unannotated.values()),
                                                                   counts["unannotated"]))
    pins = result.get("pins", {})
    if pins and sum(pins.values()) != sum(counts.values()):
        problems.append("%d pins in the breakdown, %d in the annotation report"
                        % (sum(pins.values()), sum(counts.values())))
    result["annotated"] = {partition: (pins.get(partition, 0) - unannotated.get(partition, 0),
                                       pins.get(partition, 0)) for partition in PARTITIONS}
    # The share over all pins is judged with the load (judge_load).
    for partition, (annotated, total) in result["annotated"].items():
        if annotated <= 0:
            problems.append("no pin of %s annotated from the simulation (%d pins)" % (partition, total))


def measure_load(load, folder, macro_mw):
    result, problems = judge_load(load, folder)
    read_breakdown(folder, result, problems)
    read_annotation(folder, result, problems)

    # Each SRAM counts at its sign-off estimate, at every load.
    macros = result.get("macros", {})
    if sum(macros.values()) != SRAM_INSTANCES:
        problems.append("%d SRAM instances in the breakdown, not %d" % (sum(macros.values()), SRAM_INSTANCES))
    unknown = [name for name in macros if name not in macro_mw]
    if unknown:
        problems.append("no sign-off power for %s" % ", ".join(unknown))
    result["sram_estimate"] = sum(count * macro_mw.get(name, 0.0) for name, count in macros.items())
    result["folder"] = folder
    result["times"] = {"simulation": seconds(folder, "simulation.seconds"), "sta": seconds(folder, "sta.seconds")}
    for line in read_lines(folder, "sta_steps.txt", []):
        fields = line.split()
        if len(fields) == 2:
            result["times"]["sta " + fields[0]] = int(fields[1])
    return result, problems


# --------------------------------------------------------------------------
# Report of one load
# --------------------------------------------------------------------------

def milliwatts(values):
    return [value * 1e3 for value in values[:3]] + [sum(values[:3]) * 1e3]


def load_report(load, result, full, macro_mw, inputs):
    lines = ["%s power of mpt_top" % LOAD_NAMES[load], "=" * 40, ""]
    lines += ["Databases      %s" % entry for entry in inputs]
    lines += ["Activity       %s, cycles %d to %d ns (%d cycles, %d edge records)"
              % (result["folder"], result["start"], result["end"], result["cycles"], result["edges"]), ""]

    # Totals by group
    lines += ["Totals by group (mW, typical corner)", ""]
    lines.append("%-36s %10s %10s %10s %10s" % ("Group", "internal", "switching", "leakage", "total"))
    partitions = result["partitions"]
    for group in GROUPS:
        values = [sum(partitions[name].get(group, [0.0] * 4)[index] for name in partitions) for index in range(3)]
        lines.append("%-36s %10.4f %10.4f %10.4f %10.4f" % (GROUP_NAMES[group], *milliwatts(values)))
    lines.append("%-36s %43.4f" % ("Standard cells", result["standard"]))
    lines.append("%-36s %43.4f" % ("Macros, sign-off estimate (17 SRAMs)", result["sram_estimate"]))
    lines.append("%-36s %43.4f" % ("Total with macros", result["standard"] + result["sram_estimate"]))
    lines.append("%-36s %43.4f" % ("Macros in sta (not counted)", result["sram"]))
    lines.append("")
    lines.append("The SRAMs' Liberty views are the kit's abstract macros, which charge a fixed energy")
    lines.append("on every clock edge whether or not the SRAM is enabled, so sta's figure for them")
    lines.append("hardly follows the load. Every SRAM is counted instead at the power that the IR")
    lines.append("analysis gives it (%s mW), the same at every load, and the shares of"
                 % ", ".join("%s %.1f" % (name, value) for name, value in sorted(macro_mw.items())))
    lines.append("full load are of standard-cell power alone.")
    lines.append("")

    # Partitions
    lines += ["Partitions (mW; band is the top's own cells)", ""]
    lines.append("%-10s %9s %9s %9s %9s %9s %12s" % ("Partition", "clock", "registers", "comb", "cells",
                                                       "macros", "annotated"))
    for name in PARTITIONS:
        groups = partitions[name]
        figures = [sum(groups.get(group, [0.0] * 4)[:3]) * 1e3 for group in GROUPS]
        macros = result["sram_estimate"] if name == "band" else 0.0
        annotated, total = result["annotated"][name]
        lines.append("%-10s %9.4f %9.4f %9.4f %9.4f %9.4f %11.2f%%" % (
            name, *figures, sum(figures), macros, 100.0 * annotated / max(total, 1)))
    annotated = sum(value[0] for value in result["annotated"].values())
    total = sum(value[1] for value in result["annotated"].values())
    lines.append("")
    lines.append("Pins annotated from the simulation: %d of %d (%.2f%%)." % (annotated, total, 100.0 * annotated / total))
    lines.append("")

    # Clock levels
    levels = result["levels"]
    clock_total = sum(sum(values[:3]) for values in levels.values()) * 1e3
    lines += ["Clock power by tree level (mW; a cell's power holds its output net's switching)", ""]
    lines.append("%-34s %6s %10s %10s %10s %10s %7s" % ("Level", "cells", "internal", "switching", "leakage",
                                                         "total", "share"))
    order = [key for key, _ in LEVELS] + sorted(key for key in levels if key not in dict(LEVELS))
    names = dict(LEVELS)
    for key in order:
        values = levels.get(key, [0.0, 0.0, 0.0, 0])
        label = names.get(key, "Not in a level: " + key.split(":", 1)[-1])
        figures = milliwatts(values)
        lines.append("%-34s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" % (
            label, values[3], *figures, 100.0 * figures[3] / max(clock_total, 1e-12)))
    lines.append("%-34s %6d %43.4f" % ("Clock group", sum(values[3] for values in levels.values()), clock_total))
    register_clock = result["register_clock"]
    top_pins = register_clock.get("band", 0.0) * 1e3
    tile_pins = sum(register_clock.get(name, 0.0) for name in TILES) * 1e3
    lines.append("")
    lines.append("Register clock pins are counted with the registers, not in the clock group above.")
    lines.append("A register's clock pin power is its internal power with every other pin held at")
    lines.append("its duty without toggles, which report_power does not give apart.")
    lines.append("")
    lines.append("%-34s %6s %10s %10s" % ("Register clock pins", "", "internal", "share of registers"))
    registers = sum(partitions["band"].get("sequential", [0.0] * 4)[:3]) * 1e3
    lines.append("%-34s %6s %10.4f %10.1f%%" % ("Top registers", "", top_pins, 100.0 * top_pins / max(registers, 1e-12)))
    registers = sum(sum(partitions[name].get("sequential", [0.0] * 4)[:3]) for name in TILES) * 1e3
    lines.append("%-34s %6s %10.4f %10.1f%%" % ("Tile registers (8 tiles)", "", tile_pins,
                                                100.0 * tile_pins / max(registers, 1e-12)))
    lines.append("")

    lines += ["Cells of each level (name patterns, digits as N)", ""]
    for key in order:
        for level, cell, pattern, clocks, count in sorted(result["patterns"], key=lambda item: (item[2], item[1])):
            if level == key:
                lines.append("%-20s %6d  %-24s %s (%s)" % (key, count, cell, pattern, clocks))
    lines.append("")

    # Share of full load
    if load in RATIO_LIMITS and full:
        share = result["standard"] / full
        verdict = "within" if share <= RATIO_LIMITS[load] else "above"
        lines.append("Standard-cell power is %.1f%% of full load's %.4f mW, %s the limit of %.0f%%."
                     % (100 * share, full, verdict, 100 * RATIO_LIMITS[load]))
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

def database_name(path):
    """Path, size and first 12 digits of the SHA-256 of a database file."""
    try:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        return "%s (%d bytes, sha256 %s)" % (path, os.path.getsize(path), digest.hexdigest()[:12])
    except OSError:
        return "%s (not readable)" % path


def main():
    parser = argparse.ArgumentParser(description="Power reports from the power modes' results")
    parser.add_argument("--out", required=True)
    parser.add_argument("--load", action="append", required=True, help="LOAD=FOLDER")
    parser.add_argument("--limits", default="signoff/mpt_top.limits.toml")
    parser.add_argument("--inputs", required=True, help="inputs.txt of the power modes")
    arguments = parser.parse_args()

    problems = []
    try:
        with open(arguments.limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        macro_mw = {}
        problems.append("no SRAM powers in %s: %s" % (arguments.limits, error))

    inputs = []
    for line in read_lines(os.path.dirname(arguments.inputs) or ".", os.path.basename(arguments.inputs), problems):
        fields = line.split()
        if fields[0] in ("tile", "top"):
            stage = fields[1]
            inputs += [database_name(stage + ".odb"), database_name(stage + ".spef")]
        elif fields[0] == "reference":
            inputs.append("netlists and simulator of %s" % fields[1])

    results = {}
    for entry in arguments.load:
        load, folder = entry.split("=", 1)
        result, load_problems = measure_load(load, folder, macro_mw)
        results[load] = result
        problems += ["%s: %s" % (load, problem) for problem in load_problems]
    if any(load not in results for load in LOADS):
        problems.append("loads missing: %s" % ", ".join(load for load in LOADS if load not in results))

    full = results.get("full", {}).get("standard")
    written = []
    if not problems:
        for load in LOADS:
            name = os.path.join(arguments.out, "power_%s.txt" % load)
            with open(name, "w") as handle:
                handle.write(load_report(load, results[load], full, macro_mw, inputs))
            written.append(name)

    lines = ["Power of mpt_top at the typical corner", ""]
    lines += ["Databases      %s" % entry for entry in inputs]
    lines.append("")
    lines.append("%-13s %9s %9s %9s %9s %9s %9s %9s %8s %7s %6s" % (
        "Load", "clock", "registers", "comb", "cells", "SRAM est", "total", "ratio", "limit", "pins", "edges"))
    for load in LOADS:
        result = results.get(load, {})
        if "partitions" not in result or "standard" not in result:
            lines.append("%-13s %s" % (LOAD_NAMES[load], "no result"))
            continue
        ratio = "%.1f%%" % (100 * result["standard"] / full) if full else "-"
        limit = "%.0f%%" % (100 * RATIO_LIMITS[load]) if load in RATIO_LIMITS else "-"
        annotated = sum(value[0] for value in result.get("annotated", {}).values())
        total = sum(value[1] for value in result.get("annotated", {}).values())
        lines.append("%-13s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9s %8s %6.1f%% %6d" % (
            LOAD_NAMES[load], result["clock"], result["sequential"], result["combinational"],
            result["standard"], result["sram_estimate"], result["standard"] + result["sram_estimate"],
            ratio, limit, 100.0 * annotated / max(total, 1), result.get("edges", 0)))
    lines.append("")
    for load in LOADS:
        if load in RATIO_LIMITS and full and "standard" in results.get(load, {}):
            share = results[load]["standard"] / full
            lines.append("%s: %.1f%% of full load, limit %.0f%%: %s" % (
                LOAD_NAMES[load], 100 * share, 100 * RATIO_LIMITS[load],
                "PASS" if share <= RATIO_LIMITS[load] else "FAIL"))
    lines.append("")
    lines.append("Seconds: " + ", ".join(
        "%s %s" % (load, " ".join("%s %s" % (step, value) for step, value in results[load]["times"].items()
                                  if value is not None))
        for load in LOADS if load in results))
    lines += ["Report: %s" % name for name in written]
    lines += problems
    lines.append("POWER_REPORTS FAIL" if problems else "POWER_REPORTS COMPLETE")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
