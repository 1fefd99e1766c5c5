#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cells.py  Clock-gated flop share and SLVT share of a netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def instances(text):
    """(cell, name, {pin: net}) of each cell instance in a flat netlist."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    body = text[text.index(";") + 1:] if "module" in text else text
    statement = re.compile(r"(\S+)\s+(\\\S+|\w[\w$\[\].]*)\s*\((.*?)\)\s*;", re.S)
    found = []
    for cell, name, pins in statement.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)", pins))
        if not connections:
            continue
        found.append((cell, name, {pin: net.strip() for pin, net in connections.items()}))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    arguments = parser.parse_args()

    cells = instances(open(arguments.netlist).read())
    if not cells:
        print(f"check_cells: no cell instance read from {arguments.netlist}")
        return 1

    # Driver of each net, by the output pins of the cells used here
    outputs = ("Y", "QN", "Q", "GCLK", "CON", "SN")
    driver = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (cell, name, pins)

    # Walk back from each flop's clock pin through buffers and inverters
    flops = [entry for entry in cells if FLOP.match(entry[0])]
    gated = 0
    for cell, name, pins in flops:
        net = pins.get("CLK")
        seen = 0
        while net in driver and seen < 64:
            source = driver[net]
            if GATE.match(source[0]):
                gated += 1
                break
            if not PASS_THROUGH.match(source[0]):
                break
            net = source[2].get("A")
            seen += 1

    logic = [cell for cell, _, _ in cells if KIT_CELL.search(cell) and not NOT_LOGIC.match(cell)]
    slvt = [cell for cell in logic if cell.endswith("_ASAP7_75t_SL")]
    if not flops or not logic:
        print("check_cells: the netlist has no flops or no kit cells")
        return 1

    gated_pct = 100.0 * gated / len(flops)
    slvt_pct = 100.0 * len(slvt) / len(logic)
    failed = 0
    print(f"gated flops  {gated} of {len(flops)}  {gated_pct:.1f}%  (at least {arguments.min_gated_pct:g}%)")
    print(f"SLVT cells   {len(slvt)} of {len(logic)}  {slvt_pct:.1f}%  (at most {arguments.max_slvt_pct:g}%)")
    if gated_pct < arguments.min_gated_pct:
        print("check_cells: FAIL gated flop share")
        failed = 1
    if slvt_pct > arguments.max_slvt_pct:
        print("check_cells: FAIL SLVT share")
        failed = 1
    print("check_cells: " + ("FAIL" if failed else "PASS"))
    return failed


if __name__ == "__main__":
    sys.exit(main())
