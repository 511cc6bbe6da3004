# Generates the spare cell cases in spares/ here
#
#   python3 tests/cases/own/make_spare_cases.py

import os
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
FOLDER = HERE / "spares"
CLUSTERS = ["spare_00", "spare_01"]
DBU = 1000
SITE = (480, 3780)

# cell, master and input pins of a spare cluster, as flow/place_compact.tcl makes it
CLUSTER = [
    ("nand2_0", "sg13g2_nand2_1", "A B"), ("nand2_1", "sg13g2_nand2_1", "A B"),
    ("nor2_0", "sg13g2_nor2_1", "A B"), ("nor2_1", "sg13g2_nor2_1", "A B"),
    ("inv_0", "sg13g2_inv_1", "A"), ("inv_1", "sg13g2_inv_1", "A"),
    ("mux2", "sg13g2_mux2_1", "A0 A1 S"), ("a21oi", "sg13g2_a21oi_1", "A1 A2 B1"),
    ("xor2", "sg13g2_xor2_1", "A B"), ("buf4", "sg13g2_buf_4", "A"),
    ("dff", "sg13g2_dfrbp_1", "D CLK RESET_B"),
]


def tied_cells(prefix, cells):
    """The cells of one tied group: (name, master, {pin: net}), each cell followed by its own tie."""
    group = []
    for cell, master, pins in cells:
        low = f"{prefix}_{cell}_low"
        group.append((f"{prefix}_{cell}", master, {pin: low for pin in pins.split()}))
        group.append((f"{prefix}_{cell}_tie", "sg13g2_tielo", {"L_LO": low}))
    return group


USED = False


def spares():
    cells = [cell for cluster in CLUSTERS for cell in tied_cells(cluster, CLUSTER)]
    if USED:
        # one spare NAND2 whose output drives logic while its inputs are still tied
        cells = [(name, master, dict(pins, Y="spare_01_nand2_0_y") if name == "spare_01_nand2_0" else pins)
                 for name, master, pins in cells]
        cells.append(("core.spare_user", "sg13g2_inv_1", {"A": "spare_01_nand2_0_y"}))
    return cells


def stray():
    """A flip-flop in the spares' form, tied low in reset, but without their prefix."""
    return tied_cells("eco_00", [("dff", "sg13g2_dfrbp_1", "D CLK RESET_B")])


def verilog_name(name):
    return f"\\{name} " if "." in name or "[" in name else name


# reset domains: the small chip of reset_domains_good.v with the spares
def reset_domains(extra):
    good = (HERE / "reset_domains_good.v").read_text()
    body, end = good.split("\n", 1)[1].rsplit("endmodule", 1)
    cells = spares() + extra
    nets = sorted({net for _, _, pins in cells for net in pins.values()})
    lines = [f"    wire {net};" for net in nets] + [""]
    for name, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"    {master} {verilog_name(name)} ({connections});")
    return body.rstrip() + "\n\n" + "\n".join(lines) + "\n\nendmodule" + end


# DEF of a small chip, its cells in rows from the core's corner
def layout(name, die, core, cells, pads=(), ports=(), nets=None, supplies=False):
    rows = []
    x0, y0, x1, y1 = core
    sites = (x1 - x0) // SITE[0]
    for index in range((y1 - y0) // SITE[1]):
        rows.append(f"ROW row_{index} CoreSite {x0} {y0 + index * SITE[1]} N DO {sites} BY 1 STEP {SITE[0]} 0 ;")

    placed = []
    x, row = x0, 0
    for cell, master, _ in cells:
        if x + WIDTHS[master] > x1:
            x, row = x0, row + 1
        placed.append(f"    - {cell} {master} + PLACED ( {x} {y0 + row * SITE[1]} ) N ;")
        x += WIDTHS[master]
    for pad, master, position in pads:
        placed.append(f"    - {pad} {master} + FIXED ( {position[0]} {position[1]} ) N ;")

    connections = nets or {}
    for cell, _, pins in cells:
        for pin, net in pins.items():
            connections.setdefault(net, []).append(f"( {cell} {pin} )")

    text = [f"VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die} {die} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(placed)} ;"] + placed + ["END COMPONENTS"]
    # each supply a Metal5 strap above the core, with a pin on it
    grid = (("VDD", "POWER", y1 + 10 * DBU), ("VSS", "GROUND", y1 + 20 * DBU)) if supplies else ()
    text += [f"PINS {len(ports) + len(grid)} ;"]
    text += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;" for port, direction in ports]
    text += [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use} + LAYER Metal5 ( -1000 -1000 ) "
             f"( 1000 1000 ) + FIXED ( {x0} {y} ) N ;" for net, use, y in grid]
    text += ["END PINS"]
    if grid:
        text += ["SPECIALNETS 2 ;"]
        for net, use, y in grid:
            members = " ".join(f"( {cell} {net} )" for cell, _, _ in cells)
            text += [f"    - {net} {members} + ROUTED Metal5 2000 + SHAPE STRIPE ( {x0} {y} ) ( {x1} * ) "
                     f"+ USE {use} ;"]
        text += ["END SPECIALNETS"]
    text += [f"NETS {len(connections)} ;"]
    text += [f"    - {net} {' '.join(members)} ;" for net, members in sorted(connections.items())]
    text += ["END NETS", "END DESIGN", ""]
    return "\n".join(text)


# cell widths from the kit's LEF
LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
WIDTHS = {master: round(float(width) * DBU)
          for master, width in re.findall(r"^MACRO (\S+)\n(?:(?!^END).*\n)*?\s+SIZE ([0-9.]+) BY", LEF.read_text(), re.M)}


# floorplan and scan: a 1 mm die with the pad table's supply pads, the
# three chains through one scan flop each and a lockup latch on chain 0
def floorplan(extra):
    die = 1000 * DBU
    pads = []
    supplies = {"west": "1 1 1 1", "north": "2 2 1 1", "east": "2 2 1 1", "south": "1 1 1 1"}
    kinds = ("vdd", "sg13g2_IOPadVdd"), ("vss", "sg13g2_IOPadVss"), ("iovdd", "sg13g2_IOPadIOVdd"), \
        ("iovss", "sg13g2_IOPadIOVss")
    for side, counts in supplies.items():
        names = [(f"pad_{side}_{kind}_{index}", master) for (kind, master), count in zip(kinds, counts.split())
                 for index in range(int(count))]
        for slot, (pad, master) in enumerate(names):
            step = 150 * DBU * slot
            position = {"west": (0, 200 * DBU + step), "east": (920 * DBU, 200 * DBU + step // 2),
                        "north": (120 * DBU + step * 2 // 3, 820 * DBU), "south": (100 * DBU + step // 2, 0)}[side]
            pads.append((pad, master, position))
    ports = []
    nets = {}
    cells = []
    for chain in range(3):
        for kind, master, pin, core_pin, x in (("in", "sg13g2_IOPadIn", "p2c", "SCD", 500),
                                               ("out", "sg13g2_IOPadOut16mA", "c2p", None, 600)):
            pad = f"pad_south_scan_{kind}_{chain}"
            port = f"scan_{kind}[{chain}]"
            pads.append((pad, master, ((x + 30 * chain * 3 + 30 * (kind == "out")) * DBU // 1, 0)))
            ports.append((port, "INPUT" if kind == "in" else "OUTPUT"))
            nets[port] = [f"( PIN {port} )", f"( {pad} pad )"]
            nets[f"scan_{kind}_core_{chain}"] = [f"( {pad} {pin} )"]
        flop = f"core.registers.cfg_bit{chain}"
        cells.append((flop, "sg13g2_sdfrbpq_1", {"SCD": f"scan_in_core_{chain}",
                                                 "Q": f"chain{chain}_q" if chain == 0 else f"scan_out_core_{chain}"}))
    cells.append(("core.test_control.lockup", "sg13g2_dllrq_1", {"D": "chain0_q", "Q": "scan_out_core_0"}))
    cells += spares() + extra
    return layout("photinia", die, (300 * DBU, 300 * DBU, 684 * DBU, 300 * DBU + 20 * SITE[1]), cells, pads, ports,
                  nets)


# setup check: one flip-flop on core_clk and the spares, every supply pin joined
def setup(extra):
    cells = [("core.tie_high", "sg13g2_tiehi", {"L_HI": "high"}),
             ("core.toggle", "sg13g2_dfrbp_1", {"CLK": "core_clk", "D": "toggle_n", "RESET_B": "high",
                                                  "Q_N": "toggle_n"})]
    cells += spares() + extra
    return layout("photinia", 200 * DBU, (20 * DBU, 20 * DBU, 164 * DBU, 20 * DBU + 10 * SITE[1]), cells,
                  ports=[("core_clk", "INPUT")], nets={"core_clk": ["( PIN core_clk )"]}, supplies=True)


FOLDER.mkdir(exist_ok=True)
(FOLDER / "clusters.txt").write_text("# Spare clusters of the small cases: centre x and y in um\n"
                                     + "".join(f"{cluster} {100 + 60 * index}.00 100.00\n"
                                               for index, cluster in enumerate(CLUSTERS)))
for label, extra in (("good", []), ("bad", stray())):
    (FOLDER / f"reset_domains_{label}.v").write_text(
        f"// reset_domains_good.v with two spare clusters{' and a tied flip-flop outside them' if extra else ''}\n"
        + reset_domains(extra))
    (FOLDER / f"floorplan_{label}.def").write_text(floorplan(extra))
    (FOLDER / f"setup_{label}.def").write_text(setup(extra))
USED = True
(FOLDER / "reset_domains_used.v").write_text(
    "// reset_domains_good.v with two spare clusters, one spare's output driving an inverter\n" + reset_domains([]))
(FOLDER / "floorplan_used.def").write_text(floorplan([]))
(FOLDER / "setup_used.def").write_text(setup([]))
(FOLDER / "setup.sdc").write_text("create_clock -name core_clk -period 8.333 [get_ports core_clk]\n")
