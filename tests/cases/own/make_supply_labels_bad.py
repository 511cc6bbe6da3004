# Generates supply_labels_good.gds, supply_labels_ring.gds and supply_labels_unlabelled.gds here
#
#   python3 tests/cases/own/make_supply_labels_bad.py   (Python with the klayout module)

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
BOUNDARY = (189, 4)
PASSIVATION = (9, 0)
TOP_METAL2 = (134, 0)
TOP_METAL2_PIN = (134, 2)
TOP_METAL2_LABEL = (134, 25)


def build(labels):
    """Three pads on the south side of a 520 um die, with their bond pads and a VDD ring."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("photinia")

    def box(cell, layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    bond_pad = layout.create_cell("bondpad_70x70")
    box(bond_pad, BOUNDARY, 0, 0, 70, 70)
    box(bond_pad, PASSIVATION, 2.135, 2.135, 67.865, 67.865)

    box(top, BOUNDARY, 0, 0, 520, 520)
    pads = [("sg13g2_IOPadIn", "pad_south_core_clk"), ("sg13g2_IOPadVdd", "pad_south_vdd_0"),
            ("sg13g2_IOPadVss", "pad_south_vss_0")]
    for index, (master, name) in enumerate(pads):
        pad = layout.cell(master) or layout.create_cell(master)
        box(pad, BOUNDARY, 0, 0, 80, 180)
        x = 140 + 80 * index
        # instance names as the flow's GDS carries them
        top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DVector(x, 140)))).set_property(1, name)
        bond = top.insert(db.DCellInstArray(bond_pad.cell_index(), db.DTrans(db.DVector(x + 5, 70))))
        bond.set_property(1, f"IO_BOND_{name}")
        box(top, TOP_METAL2, x + 5, 70, x + 75, 140)
        box(top, TOP_METAL2_PIN, x + 5, 70, x + 75, 140)

    # core ring, 6 um above the pads
    box(top, TOP_METAL2, 140, 326, 380, 338)

    for text, x, y in labels:
        top.shapes(layout.layer(*TOP_METAL2_LABEL)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))
    return layout


build([("VDD", 260, 105), ("VSS", 340, 105)]).write(str(HERE / "supply_labels_good.gds"))
build([("VDD", 260, 332), ("VSS", 340, 105)]).write(str(HERE / "supply_labels_ring.gds"))
build([("VDD", 260, 105)]).write(str(HERE / "supply_labels_unlabelled.gds"))
