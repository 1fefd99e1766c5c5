# ==========================================================================
# check_utilization.py  Standard-cell utilization of a level's core
# ==========================================================================

import argparse
import os
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]


def fail(message):
    print(message)
    print("UTILIZATION FAIL")
    sys.exit(1)


# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

def clipped(x_min, y_min, x_max, y_max, core):
    return (max(x_min, core.xMin()), max(y_min, core.yMin()), min(x_max, core.xMax()), min(y_max, core.yMax()))


def union_area(rectangles):
    """Area covered by the rectangles, each counted once where they overlap."""
    rectangles = [r for r in rectangles if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--database", default=str(ROOT / "build" / "flow" / "tile" / "6_final.odb"))
    source.add_argument("--def", dest="def_file", help="a DEF read with the kit's LEFs instead of a database")
    parser.add_argument("--target", type=float, default=60.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=5.0, help="allowed distance from the target in points")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if arguments.def_file:
        for name in LEFS:
            if not (LEF_DIR / name).is_file():
                fail(f"missing LEF: {LEF_DIR / name}")
            odb.read_lef(database, str(LEF_DIR / name))
        if not Path(arguments.def_file).is_file():
            fail(f"missing DEF: {arguments.def_file}")
        odb.read_def(database.getTech(), arguments.def_file)
        source_name = arguments.def_file
    else:
        if not Path(arguments.database).is_file():
            fail(f"missing database: {arguments.database}")
        odb.read_db(database, arguments.database)
        source_name = arguments.database
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"no design in {source_name}")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{block.getName()} has no core area")

    # Macros with their halos and placement blockages take core area away.
    # Fill cells are left out of the cell area, tap cells are counted.
    blocked = []
    cell_area = 0
    cells = 0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
            blocked.append(clipped(box.xMin() - margins[0], box.yMin() - margins[1],
                                   box.xMax() + margins[2], box.yMax() + margins[3], core))
        elif master.getType() == "CORE_SPACER":
            fill += 1
        else:
            cell_area += master.getWidth() * master.getHeight()
            cells += 1
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            blocked.append(clipped(box.xMin(), box.yMin(), box.xMax(), box.yMax(), core))
    blocked_area = union_area(blocked)
    free_area = core_area - blocked_area
    if free_area <= 0:
        fail(f"{block.getName()}: macros and blockages cover the whole core")

    square = block.getDbUnitsPerMicron() ** 2
    utilization = 100.0 * cell_area / free_area
    print(f"{block.getName()} in {source_name}")
    print(f"  core            {core_area / square:12.3f} um2")
    print(f"  macros, blocked {blocked_area / square:12.3f} um2")
    print(f"  cells           {cell_area / square:12.3f} um2  ({cells} cells, {fill} fill cells left out)")
    print(f"  utilization     {utilization:12.1f} %    target {arguments.target:.1f} +- {arguments.tolerance:.1f} %")
    if abs(utilization - arguments.target) > arguments.tolerance:
        print(f"UTILIZATION FAIL, {utilization:.1f}% is more than {arguments.tolerance:.1f} points from {arguments.target:.1f}%")
        sys.exit(1)
    print("UTILIZATION PASS")


main()
