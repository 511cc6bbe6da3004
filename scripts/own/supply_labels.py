# Supply labels of the chip GDS, each on the bond pad of a pad of its supply
#
#   python3 scripts/own/supply_labels.py photinia.gds   (Python with the klayout module)

import sys

import klayout.db as db

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
BOND_PAD = "bondpad_70x70"
TERMINAL = (134, 2)   # TopMetal2 pin
LABEL = (134, 25)     # TopMetal2 pin text


class CannotRun(Exception):
    pass


def where(point):
    return f"({point.x:.3f}, {point.y:.3f})"


def outer_bond_pads(pad, bond_pads, centre):
    """The bond pads that share an edge with the pad on its side away from the die's centre."""
    found = []
    for bond in bond_pads:
        common = pad.box & bond.box
        if common.empty() or common.area() > 0 or max(common.width(), common.height()) == 0:
            continue
        if bond.box.center().distance(centre) > pad.box.center().distance(centre):
            found.append(bond)
    return found


class Instance:
    def __init__(self, name, box, supply=None):
        self.name = name
        self.box = box
        self.supply = supply
        self.pad = None
        self.terminals = []
        self.labels = []


def check(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    centre = top.dbbox().center()

    # pads and bond pads of the top cell
    pads, bond_pads = [], []
    for inst in top.each_inst():
        master = inst.cell.name
        name = inst.property(1) or f"{master} at {where(inst.dbbox().p1)}"
        if master in SUPPLY_PADS:
            pads.append(Instance(name, inst.dbbox(), SUPPLY_PADS[master]))
        elif master == BOND_PAD:
            bond_pads.append(Instance(name, inst.dbbox()))
    if not pads or not bond_pads:
        raise CannotRun(f"top cell {top.name} has {len(pads)} supply pads and {len(bond_pads)} bond pads")

    problems = []
    for pad in pads:
        found = outer_bond_pads(pad, bond_pads, centre)
        if len(found) != 1:
            problems.append(f"{pad.name} abuts {len(found)} bond pads on its outer edge")
        for bond in found:
            bond.supply = pad.supply
            bond.pad = pad.name

    # terminals: TopMetal2 pin shapes on a bond pad
    terminal_layer = layout.find_layer(*TERMINAL)
    if terminal_layer is None:
        raise CannotRun(f"{path} has no layer {TERMINAL[0]}/{TERMINAL[1]}")
    for shape in top.shapes(terminal_layer).each():
        for bond in bond_pads:
            if shape.dbbox().overlaps(bond.box):
                bond.terminals.append(shape.dpolygon)

    # every supply label of the top cell, on any layer
    print(f"{'Layer':<8} {'Text':<6} {'Position (um)':<22} Where")
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text_string
            if text not in SUPPLIES:
                continue
            labels += 1
            point = shape.dtext.trans.disp.to_p()
            layer = f"{info.layer}/{info.datatype}"
            hosts = []
            if (info.layer, info.datatype) == LABEL:
                hosts = [bond for bond in bond_pads if any(poly.inside(point) for poly in bond.terminals)]
            place = "on no bond pad terminal"
            if hosts:
                hosts[0].labels.append(text)
                place = f"on {hosts[0].name} of {hosts[0].pad or 'a signal pad'}"
            wrong = not hosts or hosts[0].supply != text
            print(f"{layer:<8} {text:<6} {where(point):<22} {place}{', wrong' if wrong else ''}")
            if wrong:
                problems.append(f"{text} label on {layer} at {where(point)} {place}")

    for bond in bond_pads:
        if not bond.supply:
            continue
        count = bond.labels.count(bond.supply)
        if count != 1:
            problems.append(f"{bond.supply} bond pad {bond.name} has {count} {bond.supply} labels")

    counts = ", ".join(f"{sum(pad.supply == supply for pad in pads)} {supply}" for supply in SUPPLIES)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        plural = "s" if len(problems) > 1 else ""
        print(f"FAIL supply labels: {len(problems)} problem{plural} with {labels} labels and {len(pads)} supply pads ({counts})")
        return 1
    print(f"PASS supply labels: {labels} labels, one on the bond pad terminal of each of "
          f"{len(pads)} supply pads ({counts})")
    return 0


def main():
    if len(sys.argv) != 2:
        print("FAIL supply labels: cannot run: usage: supply_labels.py GDS")
        return 2
    try:
        return check(sys.argv[1])
    except CannotRun as error:
        print(f"FAIL supply labels: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
