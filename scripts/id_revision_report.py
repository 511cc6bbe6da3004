"""ID revision ties of photinia-compact in a routed DEF: places, and the wires and vias at each pair.

    python3 scripts/id_revision_report.py 6_final.def [--margin UM]

For each revision bit it prints the driving tie and the tie of the other
value beside it, and every wire and via of the bit's net within the margin
of the pair. Swapping the bit by metal alone cuts the net from the driver's
output at those shapes and joins it to the other tie's output.
"""

import argparse
import re
import sys
from pathlib import Path

BITS = range(4)


def fail(message):
    print(f"FAIL id revision report: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return int(units.group(1)), components.group(1), nets.group(1)


def component(section, name):
    match = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                      section, re.M)
    if not match:
        fail(f"component {name} not found")
    master, status, x, y, orient = match.groups()
    return master, status, int(x), int(y), orient


def net_with_pin(section, instance, pin):
    for entry in section.split(";\n"):
        if re.search(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)", entry):
            return entry
    return None


def shapes(entry):
    """Wire segments and vias of a net's ROUTED statements, in DEF units."""
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        position = 1
        while position < len(tokens):
            if tokens[position] == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                position += 4
            elif tokens[position] == "RECT":
                break
            elif re.match(r"^[A-Za-z]\w*$", tokens[position]) and tokens[position] not in ("MASK",):
                via = tokens[position]
                position += 1
            else:
                position += 1
        if via:
            found.append(("via", via, points[-1], points[-1]))
        elif len(points) >= 2:
            found.append(("wire", layer, points[0], points[-1]))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--margin", type=float, default=6.0)
arguments = parser.parse_args()

dbu, components, nets = read_def(arguments.def_file)
margin = arguments.margin * dbu
print("| Bit | Value | Driver (tie, place um) | Other value (tie, place um) | Net | Shapes of the net at the pair |")
print("|---|---|---|---|---|---|")
for bit in BITS:
    driver = f"core.id_revision_bit{bit}"
    other = f"{driver}_other"
    driver_master, driver_status, dx, dy, dorient = component(components, driver)
    other_master, other_status, ox, oy, oorient = component(components, other)
    if driver_status not in ("FIXED", "PLACED") or abs(dx - ox) > 20 * dbu or dy != oy:
        fail(f"bit {bit}: {driver} at {dx},{dy} and {other} at {ox},{oy} are not side by side in one row")
    output = "L_HI" if driver_master == "sg13g2_tiehi" else "L_LO"
    entry = net_with_pin(nets, driver, output)
    if entry is None:
        fail(f"bit {bit}: no net on {driver} {output}")
    net_name = entry.strip().split()[1] if entry.strip().startswith("-") else entry.split()[1]
    other_output = "L_HI" if other_master == "sg13g2_tiehi" else "L_LO"
    if net_with_pin(nets, other, other_output) is not None:
        fail(f"bit {bit}: {other} {other_output} drives a net")
    low_x, high_x = min(dx, ox) - margin, max(dx, ox) + 4 * dbu + margin
    low_y, high_y = dy - margin, dy + 4 * dbu + margin
    near = [shape for shape in shapes(entry)
            if any(low_x <= x <= high_x and low_y <= y <= high_y for x, y in (shape[2], shape[3]))]
    if not near:
        fail(f"bit {bit}: net {net_name} has no routed shape at its tie")
    text = "; ".join(
        f"{kind} {name} ({a[0] / dbu:.2f} {a[1] / dbu:.2f})" + ("" if a == b else f"-({b[0] / dbu:.2f} {b[1] / dbu:.2f})")
        for kind, name, a, b in near)
    value = 1 if driver_master == "sg13g2_tiehi" else 0
    print(f"| {bit} | {value} | {driver} {driver_master} ({dx / dbu:.2f} {dy / dbu:.2f}) | "
          f"{other} {other_master} ({ox / dbu:.2f} {oy / dbu:.2f}) | {net_name} | {text} |")
