# Generates the wide-spacing cases here, in a top cell photinia:
#   wide_spacing_bad.gds: two TopMetal2 lines 12 um wide and 100 um long,
#     3 um apart, which break the kit's recommended rule TM2.bR (5.0 um beside
#     a line wider than 5.0 um over a run of more than 50.0 um), and on Metal2
#     two lines 0.5 um wide and a line 0.5 um wide beside one 0.2 um wide, each
#     pair 0.22 um apart over 2 um, which break Mn.e (0.24 um beside a line
#     wider than 0.39 um over more than 1 um);
#   wide_spacing_good.gds: the same pairs 5 um and 0.24 um apart, two
#     TopMetal2 lines 4 um wide 2 um apart, two TopMetal2 lines 12 um wide and
#     40 um long 3 um apart, and two Metal2 lines 0.3 um wide 0.22 um apart,
#     none of which breaks them.
#
#   python3 tests/cases/own/make_wide_spacing_cases.py   (Python with the klayout module)

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
TOPMETAL2 = (134, 0)
METAL2 = (10, 0)


def write(path, pairs):
    """pairs: (layer, x, y, length, lower width, space, upper width), two horizontal lines."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("photinia")
    for layer, x, y, length, lower, space, upper in pairs:
        shapes = top.shapes(layout.layer(*layer))
        shapes.insert(db.DBox(x, y, x + length, y + lower))
        shapes.insert(db.DBox(x, y + lower + space, x + length, y + lower + space + upper))
    layout.write(str(path))


def main():
    write(HERE / "wide_spacing_bad.gds", [(TOPMETAL2, 0.0, 0.0, 100.0, 12.0, 3.0, 12.0),
                                          (METAL2, 0.0, 50.0, 2.0, 0.5, 0.22, 0.5),
                                          (METAL2, 0.0, 60.0, 2.0, 0.5, 0.22, 0.2)])
    write(HERE / "wide_spacing_good.gds", [(TOPMETAL2, 0.0, 0.0, 100.0, 12.0, 5.0, 12.0),
                                           (TOPMETAL2, 0.0, 100.0, 100.0, 4.0, 2.0, 4.0),
                                           (TOPMETAL2, 0.0, 200.0, 40.0, 12.0, 3.0, 12.0),
                                           (METAL2, 0.0, 50.0, 2.0, 0.5, 0.24, 0.2),
                                           (METAL2, 0.0, 60.0, 2.0, 0.3, 0.22, 0.3)])


if __name__ == "__main__":
    main()
