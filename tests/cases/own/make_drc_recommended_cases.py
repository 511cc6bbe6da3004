# Generates the drc-recommended cases here, in a top cell photinia on
# TopMetal2 drawing:
#   drc_recommended_bad.gds: two lines 12 um wide and 100 um long, 3 um
#     apart, which break the kit's recommended rule TM2.bR (5.0 um beside a
#     line wider than 5.0 um over a run of more than 50.0 um);
#   drc_recommended_good.gds: the same two lines 5 um apart, two lines 4 um
#     wide and 100 um long 2 um apart, and two lines 12 um wide and 40 um long
#     3 um apart, none of which breaks it.
#
#   python3 tests/cases/own/make_drc_recommended_cases.py   (Python with the klayout module)

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
TOPMETAL2 = (134, 0)


def write(path, pairs):
    """pairs: (x, y, width, length, space) of two horizontal lines, one above the other."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("photinia")
    layer = layout.layer(*TOPMETAL2)
    for x, y, width, length, space in pairs:
        top.shapes(layer).insert(db.DBox(x, y, x + length, y + width))
        top.shapes(layer).insert(db.DBox(x, y + width + space, x + length, y + 2 * width + space))
    layout.write(str(path))


def main():
    write(HERE / "drc_recommended_bad.gds", [(0.0, 0.0, 12.0, 100.0, 3.0)])
    write(HERE / "drc_recommended_good.gds", [(0.0, 0.0, 12.0, 100.0, 5.0), (0.0, 100.0, 4.0, 100.0, 2.0),
                                              (0.0, 200.0, 12.0, 40.0, 3.0)])


if __name__ == "__main__":
    main()
