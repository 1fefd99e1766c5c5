# ==========================================================================
# check_floorplan.py  Placed layout held to the floorplan and scan plan
# ==========================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"tile": "mpt_tile", "top": "mpt_top"}
SRAM_ORIENTATIONS = {"R0", "MY"}
CHANNEL_LIMIT_UM = 10.0
UTILIZATION_TOLERANCE = 5.0
CLOCK_PIN_TOLERANCE_UM = 1.0

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def read_settings(files):
    settings = {}
    for file in files:
        text = Path(file).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def layer_number(name):
    return int(name[1:])


# --------------------------------------------------------------------------
# Design queries
# --------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def clock_source(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def driving_flop(iterm):
    net = iterm.getNet()
    while net is not None:
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("SDF"):
            return inst
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


def scan_loads(net, seen=None):
    """SI pins and output ports that a net reaches through buffers."""
    seen = seen if seen is not None else set()
    pins, ports = [], []
    if net is None or net.getId() in seen:
        return pins, ports
    seen.add(net.getId())
    ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            pins.append(inst)
        elif is_buffer(inst):
            more_pins, more_ports = scan_loads(output_net(inst), seen)
            pins.extend(more_pins)
            ports.extend(more_ports)
    return pins, ports


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_layers(block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"routing: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    allowed = settings.get("PIN_LAYERS_VERTICAL", "").split() + settings.get("PIN_LAYERS_HORIZONTAL", "").split()
    if "CLOCK_PIN_LAYER" in settings:
        allowed.append(settings["CLOCK_PIN_LAYER"])
    for layer in allowed:
        check(layer_number(layer) <= layer_number(top_layer), f"routing: pin layer {layer} is above {top_layer}")
    misplaced = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in allowed:
                    misplaced.setdefault(layer, []).append(bterm.getName())
    for layer, names in misplaced.items():
        check(False, f"pins: {len(names)} pins on {layer}, not on {' '.join(allowed)} ({', '.join(sorted(names)[:3])} ...)")


def check_utilization(block, settings):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock())
    utilization = 100.0 * cell_area / core_area
    projected = utilization * (1 + float(settings["TILE_GROWTH_PCT"]) / 100)
    target = float(settings["TILE_UTILIZATION"])
    print(f"utilization {utilization:.1f}%, {projected:.1f}% with the tree and repair allowance, target {target:.0f}%")
    check(abs(projected - target) <= UTILIZATION_TOLERANCE,
          f"utilization: {projected:.1f}% projected, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    check(abs(ratio - float(settings["TILE_ASPECT"])) < 0.05, f"outline: aspect {ratio:.3f}, not {settings['TILE_ASPECT']}")


def check_tile_pins(block, settings):
    die = block.getDieArea()
    edge = settings.get("PIN_GROUPS", "bottom *").split()[0]
    check(edge == "bottom", f"pins: PIN_GROUPS puts the pins on the {edge} edge, not the band edge")
    off_edge = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if any(pin.getBBox().yMin() != die.yMin() for pin in bterm.getBPins()):
            off_edge.append(bterm.getName())
    check(not off_edge, f"pins: {len(off_edge)} pins off the band edge ({', '.join(sorted(off_edge)[:3])} ...)")
    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    middle = microns(block, (clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    check(abs(middle) <= CLOCK_PIN_TOLERANCE_UM, f"pins: clk is {middle:.2f} um from the middle of the edge")


def tile_instances(block, settings):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == settings.get("TILE_DESIGN", "mpt_tile")]


def check_top_pins(block, settings):
    die = block.getDieArea()
    tiles = tile_instances(block, settings)
    low = max(inst.getBBox().yMax() for inst in tiles if inst.getOrient() == "MX")
    high = min(inst.getBBox().yMin() for inst in tiles if inst.getOrient() == "R0")
    groups = settings["PIN_GROUPS"].replace("{", " { ").replace("}", " } ").split()
    edges = {}
    edge = None
    for word in groups:
        if word in ("left", "right", "top", "bottom"):
            edge = word
        elif word not in "{}":
            edges[word] = edge
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBPins()[0].getBBox()
        if name == "clk":
            west = box.xMin() == die.xMin() and box.yMax() <= min(inst.getBBox().yMin() for inst in tiles) + 1
            south = box.yMin() == die.yMin() and box.xMax() <= min(inst.getBBox().xMin() for inst in tiles) + 1
            check(west or south, "pins: clk is not at the southwest corner")
            continue
        wanted = next((edges[pattern] for pattern in edges if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if not check(wanted is not None, f"pins: {name} belongs to no edge"):
            continue
        side = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                "bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax()}[wanted]
        check(side, f"pins: {name} is not on the {wanted} edge")
        if wanted in ("left", "right"):
            check(low <= box.yMin() and box.yMax() <= high, f"pins: {name} is outside the band")


def check_top_macros(block, settings):
    tiles = tile_instances(block, settings)
    check(len(tiles) == 8, f"macros: {len(tiles)} tiles, not 8")
    for inst in tiles:
        index = int(re.search(r"(\d+)$", inst.getName()).group(1))
        wanted = "R0" if index < 4 else "MX"
        check(inst.getOrient() == wanted, f"macros: {inst.getName()} is {inst.getOrient()}, not {wanted}")
    for row in ("R0", "MX"):
        boxes = sorted((inst.getBBox() for inst in tiles if inst.getOrient() == row), key=lambda box: box.xMin())
        for left, right in zip(boxes, boxes[1:]):
            gap = microns(block, right.xMin() - left.xMax())
            check(gap <= CHANNEL_LIMIT_UM, f"channels: {gap:.2f} um between tiles, over {CHANNEL_LIMIT_UM}")

    low = max(inst.getBBox().yMax() for inst in tiles if inst.getOrient() == "MX")
    high = min(inst.getBBox().yMin() for inst in tiles if inst.getOrient() == "R0")
    halo = round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    channel = round(float(settings["TOP_PIN_CHANNEL"]) * block.getDbUnitsPerMicron())
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in tiles]
    check(len(srams) == 17, f"macros: {len(srams)} SRAMs, not 17")
    for inst in srams:
        name = inst.getName()
        box = inst.getBBox()
        check(inst.getOrient() in SRAM_ORIENTATIONS, f"macros: {name} is {inst.getOrient()}")
        check(low <= box.yMin() and box.yMax() <= high, f"macros: {name} is outside the band")
        keepout = inst.getHalo()
        check(keepout is not None and min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) >= halo,
              f"keep-outs: {name} has no halo of {settings['MACRO_HALO']} um")
        # The pins face a channel of logic, clear of other macros.
        if inst.getOrient() == "R0":
            reach = (box.xMin() - channel, box.xMin())
        else:
            reach = (box.xMax(), box.xMax() + channel)
        for other in srams:
            other_box = other.getBBox()
            if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            check(other_box.xMax() <= reach[0] or other_box.xMin() >= reach[1],
                  f"macros: the pins of {name} face {other.getName()}")
    for row in block.getRows():
        box = row.getBBox()
        check(low <= box.yMin() and box.yMax() <= high, f"keep-outs: row {row.getName()} lies beside the tiles")
        for inst in srams:
            macro = inst.getBBox()
            overlap = (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                       and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax())
            check(not overlap, f"keep-outs: row {row.getName()} enters the halo of {inst.getName()}")


def check_chains(block, settings):
    words = settings["SCAN_CHAINS"].split()
    limit = int(settings["SCAN_CHAIN_MAX"])
    domains = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDF"):
            domains.setdefault(clock_source(inst.findITerm("CLK")), set()).add(inst.getName())
    for clock, first, last in zip(words[0::3], words[1::3], words[2::3]):
        members = domains.pop(clock, set())
        check(members, f"chains: no scan flops on {clock}")
        covered = set()
        for bit in range(int(first), int(last) + 1):
            bterm = block.findBTerm(f"scan_in[{bit}]")
            flops, ports = scan_loads(bterm.getNet())
            chain = []
            while check(len(flops) == 1, f"chains: chain {bit} branches after {len(chain)} flops"):
                flop = flops[0]
                if flop.getName() in covered or flop.getName() not in members:
                    check(False, f"chains: chain {bit} reaches {flop.getName()} twice or on another clock")
                    break
                covered.add(flop.getName())
                chain.append(flop)
                flops, ports = scan_loads(flop.findITerm("QN").getNet())
                if not flops:
                    break
            check(f"scan_out[{bit}]" in ports, f"chains: chain {bit} does not end on scan_out[{bit}]")
            check(len(chain) <= limit, f"chains: chain {bit} has {len(chain)} flops, over {limit}")
            if chain:
                source = driving_flop(chain[-1].findITerm("D"))
                check(source is None or clock_source(source.findITerm("CLK")) == clock,
                      f"chains: chain {bit} ends on the synchronizer stage {chain[-1].getName()}")
            print(f"chain {bit:2d} {clock:8s} {len(chain):5d} flops")
        check(covered == members, f"chains: {len(members - covered)} flops on {clock} are in no chain")
    for clock, members in domains.items():
        check(False, f"chains: {len(members)} scan flops on clock '{clock}' have no chains")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=DESIGNS, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--settings", nargs="*")
    arguments = parser.parse_args()

    design = DESIGNS[arguments.level]
    files = arguments.settings or [ROOT / "flow" / arguments.level / "config.mk", ROOT / "flow" / arguments.level / "stages.mk"]
    settings = read_settings(files)
    limits = tomllib.loads((ROOT / "signoff" / f"{design}.limits.toml").read_text())

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    check(block.getName() == design, f"design: the database holds {block.getName()}, not {design}")

    check_layers(block, settings, limits)
    if arguments.level == "tile":
        check_utilization(block, settings)
        check_tile_pins(block, settings)
    else:
        check_top_pins(block, settings)
        check_top_macros(block, settings)
    check_chains(block, settings)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{design}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
