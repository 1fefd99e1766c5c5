# ---------------------------------------------------------------------------
# count_detours.py  Routed signal nets far longer than their pins' box
# ---------------------------------------------------------------------------
# Run with: DB=build/flow/top/5_route.odb openroad -python -exit scripts/count_detours.py
# A net counts as detoured when its routed length is over three times the
# half perimeter of its pins plus 50 um.

import os
import sys

from openroad import Design, Tech

database = os.environ.get("DB")
if not database or not os.path.isfile(database):
    print(f"DETOURS FAIL: no database {database}")
    sys.exit(1)
limit = int(os.environ.get("DETOURS_LIST", "25"))

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

routed = 0
unrouted = 0
rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if len(points) < 2:
        continue
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    routed += 1
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = wire.getLength() / dbu
    if length > 3 * half_perimeter + 50:
        rows.append((length, half_perimeter, net.getName(), min(xs) / dbu, max(xs) / dbu,
                     min(ys) / dbu, max(ys) / dbu))

rows.sort(reverse=True)
excess = sum(length - half for length, half, *_ in rows)
print(f"DETOURS {database}: {routed} routed signal nets, {unrouted} unrouted, "
      f"{len(rows)} detoured, {excess:.0f} um over their half perimeters")
for length, half, name, x0, x1, y0, y1 in rows[:limit]:
    print(f"  {name:60} {length:8.1f} um for {half:7.1f} um, x {x0:6.1f}-{x1:6.1f}, y {y0:6.1f}-{y1:6.1f}")
