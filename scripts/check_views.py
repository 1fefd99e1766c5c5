#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py  Contents of the top's hand-off views
# ---------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Kit corners by the nominal voltage of their Liberty
CORNER_VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# Pin sides of the top, as in flow/top/stages.mk
WEST = ("edge_", "cfg_", "scan_", "rst_n")
EAST = ("s_axis_", "m_axis_")
SUPPLY_LAYER = "M9"

HEADER = re.compile(r"Written by flow/scripts/\S+ \(make [\w-]+\).* commit [0-9a-f]{7,}")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ports_of(netlist, design):
    """Port bits of a module in a netlist written by OpenROAD."""
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if re.match(rf"module {design}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b", line):
                break
            elif inside and (match := re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    ports += [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    ports.append(match.group(5))
    return ports


def check_header(path):
    head = path.read_text(errors="replace")[:2000]
    if not HEADER.search(head):
        fail(f"{path.name} has no header naming its generator and commit")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.append((layer, *map(float, found.groups())))
        pins[match.group(1)] = (use.group(1) if use else "", shapes)
    obstructions = re.findall(r"^\s*LAYER (\S+) ;", text.split("\n  OBS\n", 1)[1], re.M) if "\n  OBS\n" in text else []
    return (macro.group(1) if macro else None, tuple(map(float, size.groups())) if size else None, pins, obstructions)


def side(shapes, width, height):
    layer, left, bottom, right, top = shapes[0]
    for name, touches in (("west", left <= 0), ("east", right >= width), ("south", bottom <= 0), ("north", top >= height)):
        if touches:
            return name
    return "inside"


def check_lef(path, design, ports):
    check_header(path)
    macro, size, pins, obstructions = read_lef(path)
    if macro != design or not size:
        fail(f"{path.name} holds macro {macro} and size {size}, not {design}'s")
        return
    width, height = size
    missing = [port for port in ports if port not in pins or not pins[port][1]]
    if missing:
        fail(f"{path.name} lacks {len(missing)} of {len(ports)} ports, the first {missing[0]}")
    wrong = []
    for port in ports:
        if port not in pins or not pins[port][1]:
            continue
        where = side(pins[port][1], width, height)
        if port.startswith(WEST) and where != "west" or port.startswith(EAST) and where != "east":
            wrong.append(f"{port} ({where})")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong side, the first {wrong[0]}")
    if "clk" in pins and pins["clk"][1]:
        layer, left, bottom, right, top = pins["clk"][1][0]
        if left > 0 or bottom > 0.05 * height:
            fail(f"clk is at ({left}, {bottom}), not at the southwest corner")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            fail(f"{path.name} has no supply pin {supply}")
            continue
        found, shapes = pins[supply]
        layers = sorted({shape[0] for shape in shapes})
        if found != use or layers != [SUPPLY_LAYER]:
            fail(f"{supply} is USE {found} on {layers}, not USE {use} on {SUPPLY_LAYER}")
        else:
            print(f"{supply}: {len(shapes)} straps on {SUPPLY_LAYER}")
    if not obstructions:
        fail(f"{path.name} has no obstructions")
    print(f"{path.name}: {width} x {height} um, {len(pins)} pins, obstructions on {len(obstructions)} layers")


# ---------------------------------------------------------------------------
# Liberty and SDC
# ---------------------------------------------------------------------------

def check_liberty(path, design, corner, ports):
    check_header(path)
    text = path.read_text()
    volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not volts or abs(float(volts.group(1)) - CORNER_VOLTS[corner]) > 0.005:
        fail(f"{path.name} is at {volts.group(1) if volts else 'no'} V, not the {corner} corner's {CORNER_VOLTS[corner]} V")
    if not re.search(rf"^\s*cell\s*\(\"?{design}\"?\)", text, re.M):
        fail(f"{path.name} has no cell {design}")
    pins = set(re.findall(r"^\s*pin\(\"?([^\")]+)\"?\)", text, re.M))
    missing = [port for port in ports if port not in pins]
    if missing:
        fail(f"{path.name} lacks {len(missing)} of {len(ports)} ports, the first {missing[0]}")
    arcs = len(re.findall(r"timing_type\s*:", text))
    if not arcs:
        fail(f"{path.name} has no timing arc")
    print(f"{path.name}: {len(pins)} pins, {arcs} arcs")


def check_sdc(path, mode, period, scan_en):
    check_header(path)
    text = path.read_text()
    clock = re.search(r"create_clock -name clk -period ([\d.]+)", text)
    if not clock or abs(float(clock.group(1)) - period) > 0.001:
        fail(f"{path.name} gives clk {clock.group(1) if clock else 'no'} period, not {period}")
    if not re.search(rf"set_case_analysis {scan_en} \[get_ports \{{?scan_en\}}?\]", text):
        fail(f"{path.name} does not hold scan_en at {scan_en}")
    if not re.search(r"set_input_delay .*-reference_pin", text):
        fail(f"{path.name} has no port budget against a register")
    print(f"{path.name}: clk {period} ps, scan_en {scan_en}")


# ---------------------------------------------------------------------------
# Folder
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--lef", type=Path, help="a top LEF in place of the folder's")
args = parser.parse_args()
folder = args.folder

for name in ("mpt_top.gds", "mpt_top.v", "mpt_tile.v", "mpt_top.spef", "mpt_tile.spef", "mpt_top.sha256", "README.rst"):
    if not (folder / name).is_file() or not (folder / name).stat().st_size:
        fail(f"missing or empty {name}")
if failures:
    print("VIEWS FAIL")
    sys.exit(1)

top_ports = ports_of(folder / "mpt_top.v", "mpt_top")
tile_ports = ports_of(folder / "mpt_tile.v", "mpt_tile")
if not top_ports or not tile_ports:
    fail("the netlists give no ports")

check_lef(args.lef or folder / "mpt_top.lef", "mpt_top", top_ports)
check_header(folder / "mpt_tile.lef")
for corner in CORNER_VOLTS:
    check_liberty(folder / f"mpt_top_{corner}.lib", "mpt_top", corner, top_ports)
    check_liberty(folder / f"mpt_tile_{corner}.lib", "mpt_tile", corner, tile_ports)
check_sdc(folder / "mpt_top.func.sdc", "func", 1000, 0)
check_sdc(folder / "mpt_top.shift.sdc", "shift", 10000, 1)

sums = subprocess.run(["sha256sum", "--check", "--strict", "mpt_top.sha256"], cwd=folder, capture_output=True, text=True)
if sums.returncode:
    fail(f"checksums: {sums.stdout.strip() or sums.stderr.strip()}")

print("VIEWS FAIL" if failures else "VIEWS PASS")
sys.exit(1 if failures else 0)
