#!/usr/bin/env python3
# ==========================================================================
# power_modes.py  Cell models and judgement for the power modes
# ==========================================================================

import argparse
import gzip
import os
import re
import sys

# --------------------------------------------------------------------------
# Cell models from Liberty
# --------------------------------------------------------------------------

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as handle:
            cells.update(CELL_PATTERN.findall(handle.read()))
    return cells


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced group")


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = group_body(text, match.end())
    return cells


def expression(function):
    """Liberty function in Verilog syntax."""
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z(~]", text):
        raise ValueError("implicit AND in function '%s'" % function)
    return text


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1) if match else None


def pins(body):
    """(name, direction, function) of every signal pin, in order."""
    found = []
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body, re.M):
        pin_body = group_body(body, match.end())
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            found.append((match.group(1), direction, attribute(pin_body, "function")))
    return found


# State inside a cell is left out of the trace, which needs only the pins.
def cell_model(name, body):
    signals = pins(body)
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in signals))]
    for pin, direction, _ in signals:
        lines.append("  %s %s;" % (direction, pin))
    gating = attribute(body, "clock_gating_integrated_cell")
    ff = re.search(r"^\s*ff\s*\(\s*([A-Za-z0-9_]+)\s*,\s*([A-Za-z0-9_]+)\s*\)", body, re.M)
    latch = re.search(r"^\s*latch\s*\(\s*([A-Za-z0-9_]+)\s*,\s*([A-Za-z0-9_]+)\s*\)", body, re.M)

    # The clock gate is the latch-and-AND form that the RTL's own model
    # uses, which Verilator schedules without a race.
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate of kind %s" % (name, gating))
        lines += ["  /*verilator tracing_off*/",
                  "  reg enable_latch;",
                  "  /*verilator tracing_on*/",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
    elif ff:
        group = group_body(body, ff.end())
        if attribute(group, "clear") or attribute(group, "preset"):
            raise ValueError("%s: flop with clear or preset" % name)
        clock = attribute(group, "clocked_on").strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        state, inverse = ff.group(1), ff.group(2)
        lines += ["  /*verilator tracing_off*/",
                  "  reg %s;" % state,
                  "  wire %s = ~%s;" % (inverse, state),
                  "  /*verilator tracing_on*/",
                  "  always @(%s %s) %s <= %s;" % (edge, clock.lstrip("!"), state,
                                                  expression(attribute(group, "next_state")))]
    elif latch:
        group = group_body(body, latch.end())
        state, inverse = latch.group(1), latch.group(2)
        lines += ["  /*verilator tracing_off*/",
                  "  reg %s;" % state,
                  "  wire %s = ~%s;" % (inverse, state),
                  "  /*verilator tracing_on*/",
                  "  always @* if (%s) %s = %s;" % (expression(attribute(group, "enable")), state,
                                                  expression(attribute(group, "data_in")))]
    for pin, direction, function in signals:
        if direction != "output" or (gating and pin == "GCLK"):
            continue
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(arguments):
    wanted = used_cells(arguments.netlist)
    cells = liberty_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print("power_modes: no Liberty cell for %s" % ", ".join(missing))
        return 1
    models = ["// Models of the kit's cells, written from its Liberty functions by",
              "// scripts/power_modes.py for the power simulation\n",
              "`timescale 1ns / 1ps\n"]
    try:
        models += [cell_model(name, cells[name]) for name in sorted(cells)]
    except ValueError as error:
        print("power_modes: %s" % error)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(models))
    print("power_modes: %d cell models in %s" % (len(cells), arguments.out))
    return 0


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------

# Limits of the specification, as shares of full-load standard-cell power
RATIO_LIMITS = {"idle": 0.15, "quarter": 0.40}

# Activity must reach this share of leaf pins, clock pins included
COVERAGE_MIN = 0.95

# Cycles an edge that each load must show inside its window
INTERVALS = {"idle": None, "quarter": (18.0, 22.0), "full": (3.0, 6.0)}

SRAM_INSTANCES = 17

WINDOW_PATTERN = re.compile(r"^POWER_WINDOW from_ns (\S+) to_ns (\S+) cycles (\d+) edges (\d+) "
                            r"port_events (\d+)", re.M)


def read_file(folder, name, problems):
    try:
        with open("%s/%s" % (folder, name)) as handle:
            return handle.read()
    except OSError:
        problems.append("missing file: %s/%s" % (folder, name))
        return ""


def judge_load(load, folder):
    problems = []
    result = {"load": load}

    # Simulation and its window
    log = read_file(folder, "simulation.log", problems)
    status = read_file(folder, "simulation.status", problems).strip()
    if status not in ("", "0"):
        problems.append("simulation ended with status %s" % status)
    for line in log.splitlines():
        if line.startswith(("ERROR", "BENCH FAIL", "POWER_WINDOW ERROR", "%Error")) or "Assertion failed" in line:
            problems.append("simulation: %s" % line.strip())
    window = WINDOW_PATTERN.search(log)
    if not window:
        problems.append("the activity window was never completed")
        return result, problems
    start, end = float(window.group(1)), float(window.group(2))
    cycles, edges, events = (int(window.group(index)) for index in (3, 4, 5))
    result.update(start=start, end=end, cycles=cycles, edges=edges, events=events)
    if cycles == 0 or end <= start:
        problems.append("empty activity window")
    interval = INTERVALS[load]
    if interval is None:
        if edges or events:
            problems.append("idle window has %d edges and %d cycles of port activity" % (edges, events))
    elif edges == 0:
        problems.append("no edge accepted in the window")
    elif not interval[0] <= cycles / edges <= interval[1]:
        problems.append("%.2f cycles an edge, outside %.0f to %.0f" % (cycles / edges, *interval))

    # Power analysis
    status = read_file(folder, "sta.status", problems).strip()
    if status not in ("", "0"):
        problems.append("sta ended with status %s" % status)
    sta_log = read_file(folder, "sta.log", problems)
    for line in sta_log.splitlines():
        if line.startswith("Error") or re.search(r"VCD max time is zero|vcd period|no vcd transitions", line):
            problems.append("sta: %s" % line.strip())
    annotation = read_file(folder, "annotation.txt", problems)
    counts = {name: int(count) for name, count in re.findall(r"^\s*(\S+)\s+(\d+)\s*$", annotation, re.M)}
    if "vcd" not in counts or "unannotated" not in counts:
        problems.append("activity annotation report not understood")
    else:
        result["coverage"] = counts["vcd"] / max(sum(counts.values()), 1)
        if result["coverage"] < COVERAGE_MIN:
            problems.append("activity of %.1f%% of pins, below %.0f%%" % (100 * result["coverage"],
                                                                        100 * COVERAGE_MIN))
    figures = read_file(folder, "figures.txt", problems)
    groups = {}
    for line in figures.splitlines():
        fields = line.split()
        if len(fields) == 5:
            groups[fields[0]] = [float(value) for value in fields[1:]]
        elif len(fields) == 2:
            groups[fields[0]] = float(fields[1])
    needed = {"total", "sequential", "combinational", "clock", "macro", "pad",
              "macro_instances", "macro_instance_power_w"}
    if not needed <= set(groups):
        problems.append("power figures incomplete in %s/figures.txt" % folder)
        return result, problems

    # SRAMs are left out by the report's macro group, which must hold the
    # SRAM instances and nothing else.
    if groups["macro_instances"] != SRAM_INSTANCES:
        problems.append("%d SRAM instances, not %d" % (groups["macro_instances"], SRAM_INSTANCES))
    macro = groups["macro"][3]
    if abs(macro - groups["macro_instance_power_w"]) > 0.001 * max(macro, 1e-9) or groups["pad"][3] != 0.0:
        problems.append("macro group %.6e W differs from the SRAM instances' %.6e W"
                        % (macro, groups["macro_instance_power_w"]))
    standard = [groups["sequential"][3], groups["combinational"][3], groups["clock"][3]]
    result.update(standard=sum(standard) * 1e3, sequential=standard[0] * 1e3,
                  combinational=standard[1] * 1e3, clock=standard[2] * 1e3,
                  leakage=sum(groups[name][2] for name in ("sequential", "combinational", "clock")) * 1e3,
                  sram=macro * 1e3)
    if result["standard"] <= 0.0:
        problems.append("no standard-cell power")
    return result, problems


def judge(arguments):
    results = {}
    problems = []
    for entry in arguments.load:
        load, folder = entry.split("=", 1)
        result, load_problems = judge_load(load, folder)
        results[load] = result
        problems += ["%s: %s" % (load, problem) for problem in load_problems]

    full = results.get("full", {}).get("standard")
    for load, limit in RATIO_LIMITS.items():
        value = results.get(load, {}).get("standard")
        if value is None or not full:
            continue
        results[load]["ratio"] = value / full
        if value / full > limit:
            problems.append("%s: %.1f%% of full load, above %.0f%%" % (load, 100 * value / full, 100 * limit))
    if full:
        results["full"]["ratio"] = 1.0

    lines = ["%-8s %10s %10s %7s %6s %9s %9s %9s %9s %9s %9s %8s %7s %6s" % (
        "Load", "from ns", "to ns", "cycles", "edges", "cells mW", "seq mW", "comb mW", "clock mW",
        "leak mW", "SRAM mW", "coverage", "ratio", "limit")]
    for load in ("idle", "quarter", "full"):
        result = results.get(load, {})

        def field(name, form):
            return form % result[name] if name in result else "-"

        limit = "%.0f%%" % (100 * RATIO_LIMITS[load]) if load in RATIO_LIMITS else "-"
        coverage = "%.1f%%" % (100 * result["coverage"]) if "coverage" in result else "-"
        ratio = "%.1f%%" % (100 * result["ratio"]) if "ratio" in result else "-"
        lines.append("%-8s %10s %10s %7s %6s %9s %9s %9s %9s %9s %9s %8s %7s %6s" % (
            load, field("start", "%.1f"), field("end", "%.1f"), field("cycles", "%d"), field("edges", "%d"),
            field("standard", "%.4f"), field("sequential", "%.4f"), field("combinational", "%.4f"),
            field("clock", "%.4f"), field("leakage", "%.4f"), field("sram", "%.4f"), coverage, ratio, limit))
    lines += problems
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text + "\n")
    return 1 if problems else 0


# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

OP_WRITE, OP_EDGES, OP_IDLE, OP_CYCLES, OP_END = 0x01, 0x04, 0x07, 0x09, 0xFF
REG_CONTROL = 0x000
CMD_EMBED_REPLAY = 0x003
CMD_WEIGHTS_READY = 0x100


def operation(code, address=0, data=0):
    return "%032x" % (code << 120 | address << 96 | data)


def busy_idle(arguments):
    """Idle case whose quiet ports hide a replay pass of the workload's edges."""
    with open("%s/program.hex" % arguments.workload) as handle:
        words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    codes = [int(word[:2], 16) for word in words]
    stream = codes.index(OP_EDGES)
    end = codes.index(OP_CYCLES, stream) + 1
    program = ["// Written by scripts/power_modes.py busy-idle from the workload case",
               "// workload case up to the end of its embedding stream"]
    program += words[:end]
    program += ["// embedding replay, started without any later port activity",
                operation(OP_WRITE, REG_CONTROL, CMD_WEIGHTS_READY),
                operation(OP_WRITE, REG_CONTROL, CMD_EMBED_REPLAY),
                operation(OP_IDLE, data=3000),
                operation(OP_END)]
    os.makedirs(arguments.out, exist_ok=True)
    with open("%s/program.hex" % arguments.out, "w") as handle:
        handle.write("\n".join(program) + "\n")
    header = "// Written by scripts/power_modes.py busy-idle from the workload case"
    with open("%s/edges.hex" % arguments.workload) as handle:
        records = [line for line in handle if not line.startswith("//")]
    with open("%s/edges.hex" % arguments.out, "w") as handle:
        handle.write(header + "\n" + "".join(records))
    for name in ("tensors_in.hex", "expected_out.hex"):
        with open("%s/%s" % (arguments.out, name), "w") as handle:
            handle.write("%s\n0\n" % header)
    return 0


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--out", required=True)
    models.add_argument("--netlist", action="append", required=True)
    models.add_argument("--liberty", action="append", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--load", action="append", required=True, help="LOAD=FOLDER")
    verdict.add_argument("--summary")
    bad = commands.add_parser("busy-idle")
    bad.add_argument("--workload", default="tests/cases/workload")
    bad.add_argument("--out", default="tests/cases/power_bad/idle")
    arguments = parser.parse_args()
    if arguments.command == "models":
        return write_models(arguments)
    if arguments.command == "judge":
        return judge(arguments)
    if arguments.command == "busy-idle":
        return busy_idle(arguments)
    return 2


if __name__ == "__main__":
    sys.exit(main())
