# Supply current density against the technology LEF's DC limit
#
#   openroad -python -exit scripts/own/supply_current.py --db final.odb --ir build/signoff/photinia/ir \
#       --tech-lef sg13g2_tech.lef [--lef more.lef ...] [--nets VDD VSS] [--share 0.4] \
#       [--by-class] [--scale 1.25]

import argparse
import csv
import math
import sys
from collections import defaultdict

import odb

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
KINDS = {"RING": "ring", "STRIPE": "strap", "FOLLOWPIN": "rail"}


class CannotRun(Exception):
    pass


def current_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                limits[layer] = float(words[2].rstrip(";"))
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    if not limits:
        raise CannotRun(f"{tech_lef} has no DCCURRENTDENSITY")
    return limits


VIA_REACH = 10.0


class Shapes:
    """Rectangles on one layer, bucketed on a coarse grid."""

    def __init__(self, units):
        self.step = int(BUCKET * units)
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, box, item):
        index = len(self.items)
        self.items.append((box, item))
        x0, y0, x1, y1 = box
        for i in range(x0 // self.step, x1 // self.step + 1):
            for j in range(y0 // self.step, y1 // self.step + 1):
                self.buckets[(i, j)].append(index)

    def holding(self, point, margin=1):
        x, y = point
        found = []
        seen = set()
        for i in range((x - margin) // self.step, (x + margin) // self.step + 1):
            for j in range((y - margin) // self.step, (y + margin) // self.step + 1):
                for index in self.buckets.get((i, j), ()):
                    box, item = self.items[index]
                    if index not in seen and box[0] - margin <= x <= box[2] + margin \
                            and box[1] - margin <= y <= box[3] + margin:
                        seen.add(index)
                        found.append((box, item))
        return found


def survey(block, net_name, cut_above):
    """The net's grid wires, vias and pins, by layer."""
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"the database has no net {net_name}")
    units = block.getDbUnitsPerMicron()
    wires = defaultdict(lambda: Shapes(units))
    vias = defaultdict(lambda: Shapes(units))
    pins = defaultdict(lambda: Shapes(units))
    via_count = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                cut = cut_above[bottom]
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getName() == cut)
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                record = {"id": via_count, "cut": cut, "cuts": cuts, "rows": 0}
                via_count += 1
                vias[(bottom, top)].add(rect, record)
                # Landing metal of a stack: same-layer segments run inside it.
                for layer in (bottom, top):
                    wires[layer].add(rect, "via")
            else:
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                kind = KINDS.get(box.getWireShapeType(), "strap")
                wires[box.getTechLayer().getName()].add(rect, kind)
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        kind = "macro pin" if master.isBlock() else ("pad pin" if master.isPad() else "cell pin")
        for layer, rect in iterm.getGeometries():
            pins[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), kind)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), "block pin")
    return wires, vias, pins


def width_across(box, start, end):
    x0, y0, x1, y1 = box
    if start[1] == end[1]:
        return y1 - y0
    if start[0] == end[0]:
        return x1 - x0
    return min(x1 - x0, y1 - y0)


def judge_net(block, net_name, path, limits, cut_above):
    units = block.getDbUnitsPerMicron()
    wires, vias, pins = survey(block, net_name, cut_above)
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise CannotRun(f"{path} lacks the column(s) {', '.join(missing)}")
        column = [header.index(name) for name in COLUMNS]
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[index].strip() for index in column)
                start = (round(float(x0) * units), round(float(y0) * units))
                end = (round(float(x1) * units), round(float(y1) * units))
                amperes = abs(float(amperes))
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {number} cannot be read: {','.join(row)}")
            if not math.isfinite(amperes):
                raise CannotRun(f"{path} line {number} has no finite current")
            rows.append((number, layer0, start, layer1, end, amperes))
    if not rows:
        raise CannotRun(f"{path} holds no segment")

    # match each segment to a grid shape, a via or a pin
    judged = []
    unjudged = defaultdict(float)
    unmatched = []
    for number, layer0, start, layer1, end, amperes in rows:
        if layer0 == layer1:
            if layer0 not in limits:
                raise CannotRun(f"{path} line {number}: layer {layer0} has no current limit")
            near = [wires[layer0].holding(point) for point in (start, end)]
            ends = {box for box, _ in near[1]}
            both = [(box, kind) for box, kind in near[0] if box in ends]
            if both:
                width = max(width_across(box, start, end) for box, _ in both)
                kinds = {kind for _, kind in both}
            elif all(near):
                width = min(max(width_across(box, start, end) for box, _ in found) for found in near)
                kinds = {kind for found in near for _, kind in found}
            else:
                pin = pins[layer0].holding(start) or pins[layer0].holding(end)
                if pin:
                    unjudged[pin[0][1]] = max(unjudged[pin[0][1]], amperes)
                else:
                    unmatched.append(number)
                continue
            kind = next((name for name in ("ring", "strap", "rail", "via") if name in kinds), "strap")
            limit_ma = limits[layer0] * width / units
            judged.append([number, layer0, kind, start, end, amperes, limit_ma, None])
        else:
            pair = (layer0, layer1) if (layer0, layer1) in vias else (layer1, layer0)
            # The drop analysis puts a via's nodes on its own grid of the two
            # wires, which lies up to half a wire width off a Metal5 to
            # TopMetal1 via over the SRAMs and up to 8 um off a via in the
            # 12 um ring. A via is then looked for within 10 um, and the one
            # with the fewest cuts is judged, which can only overstate.
            found = [item for box, item in vias[pair].holding(end)] or \
                    [item for box, item in vias[pair].holding(start)] or \
                    [item for box, item in vias[pair].holding(end, round(VIA_REACH * units))] or \
                    [item for box, item in vias[pair].holding(start, round(VIA_REACH * units))]
            if not found:
                pin = pins[layer0].holding(start) or pins[layer1].holding(end)
                if pin:
                    unjudged[pin[0][1]] = max(unjudged[pin[0][1]], amperes)
                else:
                    unmatched.append(number)
                continue
            via = min(found, key=lambda item: item["cuts"])
            via["rows"] += 1
            if via["cut"] not in limits:
                raise CannotRun(f"{path} line {number}: cut layer {via['cut']} has no current limit")
            judged.append([number, via["cut"], "via", start, end, amperes, None, via])
    if unmatched:
        raise CannotRun(f"{len(unmatched)} segment(s) of {net_name} lie on no wire, via or pin of the database"
                        f" (first at {path} line {unmatched[0]})")

    # The solver splits a via array into several resistors. Each gets an
    # equal share of the array's cuts, which is stricter than the array total.
    for entry in judged:
        via = entry[7]
        if via is not None:
            entry[6] = limits[via["cut"]] * via["cuts"] / via["rows"]
    return judged, unjudged


def shape_class(block, layer, kind, start, end, limit_ma, limits, via):
    """Layer, role, width or cuts, direction and zone of a judged segment."""
    core = block.getCoreArea()
    inside = all(core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax() for x, y in (start, end))
    zone = "core" if inside else "outside core"
    if via is not None:
        return (layer, "via", f"{via['cuts']} cuts", "", zone)
    width = limit_ma / limits[layer]
    direction = "h" if start[1] == end[1] else ("v" if start[0] == end[0] else "")
    return (layer, kind, f"{width:g} um", direction, zone)


def print_classes(block, net, judged, limits, scale):
    units = block.getDbUnitsPerMicron()
    worst = {}
    for number, layer, kind, start, end, amperes, limit_ma, via in judged:
        key = shape_class(block, layer, kind, start, end, limit_ma, limits, via)
        ratio = amperes * scale * 1e3 / limit_ma
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, amperes * scale, limit_ma, start, number, 0)
        worst[key] = worst[key][:5] + (worst[key][5] + 1,)
    print(f"{net}: worst share by class at {scale:g} times the solved current")
    print(f"{'net':4} {'layer':10} {'role':6} {'size':10} {'dir':3} {'zone':12} {'segments':>9}"
          f" {'I (mA)':>9} {'limit (mA)':>10} {'share':>6}  where")
    for key, (ratio, amperes, limit_ma, start, number, count) in sorted(worst.items()):
        layer, role, size, direction, zone = key
        print(f"{net:4} {layer:10} {role:6} {size:10} {direction:3} {zone:12} {count:9d}"
              f" {amperes * 1e3:9.4f} {limit_ma:10.4f} {ratio:6.3f}"
              f"  {start[0] / units:g},{start[1] / units:g} line {number}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--share", type=float, default=0.4)
    parser.add_argument("--by-class", action="store_true",
                        help="also print the worst share for each layer, role, width, direction and zone")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="multiply every current by this before judging, the allowed share with it")
    args = parser.parse_args()
    if not args.scale > 0:
        raise CannotRun(f"--scale {args.scale} is not a positive factor")

    limits = current_limits(args.tech_lef)
    database = odb.dbDatabase.create()
    if args.db.endswith(".def"):
        odb.read_lef(database, args.tech_lef)
        for lef in args.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.db)
    else:
        odb.read_db(database, args.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{args.db} holds no design")
    block = chip.getBlock()

    # the cut layer above each routing layer
    layers = [layer for layer in database.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    cut_above = {}
    for below, cut in zip(layers, layers[1:]):
        if below.getType() == "ROUTING" and cut.getType() == "CUT":
            cut_above[below.getName()] = cut.getName()

    worst_layer = {}
    worst_net = {}
    for net in args.nets:
        path = f"{args.ir}/{net}.current.csv"
        judged, unjudged = judge_net(block, net, path, limits, cut_above)
        if args.by_class:
            print_classes(block, net, judged, limits, args.scale)
        for number, layer, kind, start, end, amperes, limit_ma, _ in judged:
            amperes *= args.scale
            ratio = amperes * 1e3 / limit_ma
            place = f"{kind} {start[0] / 1e3:g},{start[1] / 1e3:g} line {number}"
            for table, key in ((worst_layer, (net, layer)), (worst_net, net)):
                if key not in table or ratio > table[key][0]:
                    table[key] = (ratio, amperes, limit_ma, place)
        print(f"{net}: {len(judged)} grid segments judged")
        for kind, amperes in sorted(unjudged.items()):
            print(f"{net}: {kind} segments not judged, largest {amperes * args.scale * 1e3:.3f} mA")

    print(f"{'net':6} {'layer':10} {'worst I (mA)':>13} {'limit (mA)':>11} {'ratio':>7}  where")
    for (net, layer), (ratio, amperes, limit_ma, place) in sorted(worst_layer.items()):
        print(f"{net:6} {layer:10} {amperes * 1e3:13.4f} {limit_ma:11.4f} {ratio:7.3f}  {place}")
    for net, (ratio, amperes, limit_ma, place) in sorted(worst_net.items()):
        print(f"{net}: worst {ratio:.3f} of the limit ({amperes * 1e3:.4f} of {limit_ma:.4f} mA, {place})")

    # A scaled run is judged against the share scaled alike, so its verdict is the default's.
    ratio = max(entry[0] for entry in worst_net.values())
    allowed = args.share * args.scale
    verdict = "PASS" if ratio <= allowed else "FAIL"
    scaled = f" at {args.scale:g} times the solved current" if args.scale != 1.0 else ""
    print(f"{verdict} supply current density: worst {ratio:.3f} of the LEF DC limit{scaled}, allowed {allowed:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"FAIL supply current density: cannot run: {error}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
