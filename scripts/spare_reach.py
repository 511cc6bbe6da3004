"""Largest distance from a logic cell to the nearest spare of each type, on a placed or routed database.

    openroad -python -exit scripts/spare_reach.py DATABASE.odb [--reach UM]

Distances are Manhattan, between cell centres. Fails when a type has no
spare or a logic cell is farther than the reach from every spare of a type.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--reach", type=float, default=200.0)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None:
    print(f"FAIL spare reach: {arguments.database} holds no design")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


spares = defaultdict(list)
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    match = re.match(r"^spare_\d+_([a-z0-9]+?)(_\d)?(_tie)?$", name)
    if match:
        if not match.group(3):
            spares[match.group(1)].append(centre(inst))
        continue
    if master.isBlock() or master.getType() != "CORE" or re.match(r"sg13g2_(fill|decap|antenna)", master.getName()):
        continue
    logic.append(centre(inst))

expected = ["nand2", "nor2", "inv", "mux2", "a21oi", "xor2", "buf4", "dff"]
missing = [kind for kind in expected if not spares[kind]]
if missing or not logic:
    print(f"FAIL spare reach: no spares of type {', '.join(missing)}" if missing else "FAIL spare reach: no logic cells")
    sys.exit(1)

cells = numpy.array(logic)
failed = False
print(f"{len(logic)} logic cells; Manhattan distance to the nearest spare of each type:")
for kind in expected:
    points = numpy.array(spares[kind])
    distance = numpy.full(len(cells), numpy.inf)
    for x, y in points:
        distance = numpy.minimum(distance, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
    worst = int(numpy.argmax(distance))
    verdict = "ok" if distance[worst] <= arguments.reach else "over"
    failed |= verdict == "over"
    print(f"  {kind:6s} {len(points):4d} spares  largest {distance[worst]:6.1f} um  "
          f"(logic cell at {cells[worst][0]:.1f} {cells[worst][1]:.1f})  {verdict}")
if failed:
    print(f"FAIL spare reach: a type is farther than {arguments.reach:.0f} um from some logic cell")
    sys.exit(1)
print(f"PASS spare reach: every type within {arguments.reach:.0f} um")
