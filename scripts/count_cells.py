#!/usr/bin/env python3
"""Counts logic cells and their area in a Yosys stat report.

Logic cells are standard cells other than buffers, delay cells and ties.
Pads and SRAM macros are counted apart. Usage: count_cells.py synth_stat.txt
"""
import re
import sys

SRAM_AREA = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 784.48 * 191.34,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 702.83 * 136.97,
}


def count(path):
    logic = logic_area = other = other_area = 0
    macros = {}
    pads = 0
    seen = False
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.E+-]+|-)\s+(\S+)\s*$", line)
        if not match:
            continue
        number, area, cell = int(match.group(1)), match.group(2), match.group(3)
        if cell in SRAM_AREA:
            macros[cell] = number
            seen = True
        elif cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or cell.startswith("sg13g2_Filler"):
            pads += number
        elif cell.startswith("sg13g2_"):
            seen = True
            if re.match(r"sg13g2_(buf|dlygate|tie)", cell):
                other += number
                other_area += float(area)
            else:
                logic += number
                logic_area += float(area)
    if not seen:
        raise SystemExit(f"{path}: no cell table found")
    macro_area = sum(SRAM_AREA[name] * number for name, number in macros.items())
    return logic, logic_area, other, other_area, macros, macro_area, pads


if __name__ == "__main__":
    logic, logic_area, other, other_area, macros, macro_area, pads = count(sys.argv[1])
    print(f"logic_cells {logic}")
    print(f"logic_area_um2 {logic_area:.0f}")
    print(f"buffers_and_ties {other} ({other_area:.0f} um2)")
    print(f"srams {sum(macros.values())} ({macro_area:.0f} um2)")
    print(f"pads {pads}")
    print(f"mean_cell_area_um2 {logic_area / logic:.2f}")
