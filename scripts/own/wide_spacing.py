# Spacing beside wide lines on the chip GDS, as the kit's rules state it
#
#   python3 scripts/own/wide_spacing.py photinia.gds   (Python with the klayout module)
#
# The kit's rules M1.e, M1.f, Mn.e and Mn.f (Metal2 to Metal5) and the
# recommended TM2.bR each ask for a minimum space beside a line wider than a
# given width, along a parallel run of more than a given length. The kit's
# deck measures them with KLayout's shielding on, under which the coincident
# edges of a line and of its own wide part hide each other: two TopMetal2
# lines 12 um wide and 3 um apart over 100 um give it no TM2.bR marker
# (tests/cases/own/wide_spacing_bad.gds). This check derives the wide parts
# as the deck does (the layer opened by half the width) and measures the
# same spaces with shielding off. Each gap is counted once: the edge pairs
# of both directions are merged into regions. Any gap fails.
#
# The rule values are read from the kit's rule file; a missing value, a GDS
# that cannot be read or a GDS without its top cell fails the check.

import json
import os
import sys

import klayout.db as db

TOP = "photinia"
# rule, layer (GDS layer, datatype), keys of space, width and run in the kit's rule file
RULES = (
    ("M1.e", "Metal1", (8, 0), "M1_e"),
    ("M1.f", "Metal1", (8, 0), "M1_f"),
    ("M2.e", "Metal2", (10, 0), "Mn_e"),
    ("M2.f", "Metal2", (10, 0), "Mn_f"),
    ("M3.e", "Metal3", (30, 0), "Mn_e"),
    ("M3.f", "Metal3", (30, 0), "Mn_f"),
    ("M4.e", "Metal4", (50, 0), "Mn_e"),
    ("M4.f", "Metal4", (50, 0), "Mn_f"),
    ("M5.e", "Metal5", (67, 0), "Mn_e"),
    ("M5.f", "Metal5", (67, 0), "Mn_f"),
    ("TM2.bR", "TopMetal2", (134, 0), "TM2_bR"),
)
INDUCTOR = (27, 0)   # left out of TopMetal2, as the deck does for TM2.bR


class CannotRun(Exception):
    pass


def rule_values():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "sg13g2_tech_default.json")
    try:
        rules = json.load(open(path))["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read the kit's rule values from {path}: {error}")
    values = {}
    for name, _, _, key in RULES:
        try:
            values[name] = tuple(float(rules[key + suffix]) for suffix in ("", "_w", "_cr"))
        except (KeyError, ValueError) as error:
            raise CannotRun(f"{path} has no value {error} for {name}")
    return values


def check(gds, values):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    top = layout.cell(TOP)
    if top is None:
        raise CannotRun(f"{gds} has no cell {TOP}")
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = 1
    layers, shapes, found = {}, 0, {}
    for name, layer_name, layer, _ in RULES:
        if layer not in layers:
            index = layout.find_layer(*layer)
            region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
            if layer == (134, 0):
                inductor = layout.find_layer(*INDUCTOR)
                if inductor is not None:
                    region -= db.Region(top.begin_shapes_rec(inductor), store)
            layers[layer] = region
            shapes += region.count()
        region = layers[layer]
        space, width, run = values[name]
        half = round(width / 2 / dbu)
        wide = region.sized(-half).sized(half)
        pairs = region.separation_check(wide, round(space / dbu), False, db.Region.Euclidian, None,
                                        round(run / dbu) + 1, None, False)
        gaps = pairs.polygons().merged()
        found[name] = [polygon.bbox() for polygon in gaps.each()]
    if shapes == 0:
        raise CannotRun(f"{gds} has no shape on any of the checked layers")
    return found, shapes, dbu


def main():
    if len(sys.argv) != 2:
        print("usage: wide_spacing.py GDS", file=sys.stderr)
        return 2
    gds = sys.argv[1]
    try:
        values = rule_values()
        found, shapes, dbu = check(gds, values)
    except CannotRun as error:
        print(f"FAIL wide-spacing: cannot run: {error}")
        return 1
    total = 0
    for name, _, _, _ in RULES:
        space, width, run = values[name]
        boxes = found[name]
        total += len(boxes)
        places = ", ".join(f"({b.center().x * dbu:.2f}, {b.center().y * dbu:.2f}) {b.width() * dbu:.2f} x "
                           f"{b.height() * dbu:.2f} um" for b in boxes[:3])
        print(f"  {name}: {space} um beside lines wider than {width} um over more than {run} um: "
              f"{len(boxes)} gaps{', at ' + places if boxes else ''}")
    rules = ", ".join(name for name, _, _, _ in RULES)
    if total:
        bad = ", ".join(f"{name} {len(found[name])}" for name, _, _, _ in RULES if found[name])
        print(f"FAIL wide-spacing: {total} gaps without shielding ({bad}) in {gds}")
        return 1
    print(f"PASS wide-spacing: no gap without shielding under {rules} ({shapes} shapes on Metal1 to Metal5 "
          f"and TopMetal2, {gds})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
