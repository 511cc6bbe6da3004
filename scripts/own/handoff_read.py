# Hand-off views read back as the chip's integrator reads them
#
#   python3 scripts/own/handoff_read.py VIEWS --def ROUTED.def --liberty KIT.lib...

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import liberty

TOP = "photinia"
CLOCKS = ("core_clk", "adc_clk", "host_clk")
SUPPLIES = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
BOND_LAYER = "TopMetal2"
CORNERS = {"slow": (1.08, 125.0, 1.12), "typ": (1.20, 25.0, 1.00), "fast": (1.32, -40.0, 0.88)}
CAP_TOLERANCE = 0.01
MODES = ("func", "bist", "shift")

# Liberty arcs by port, as Hand-off views in the integration notes states them
NO_ARCS = {"scan_en", "test_mode"}
SETUP_ONLY = {"rst_n", "bist_start", "scan_in"}

SDC_SCRIPT = Path(__file__).resolve().parent / "handoff_sdc.tcl"
STA_MESSAGE = re.compile(r"^\s*(Warning|Error)\b")
SHOWN = 6


class CannotRun(Exception):
    pass


def base(name):
    return name.split("[", 1)[0]


def listed(names, count=SHOWN):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+" + TOP + r"\b", text)
        if not start:
            raise CannotRun(f"{path} has no module {TOP}")
        end = re.compile(r"\bendmodule\b").search(text, start.end())
        if not end:
            raise CannotRun(f"{path}: module {TOP} has no endmodule")
        statements = text[start.start():end.start()].split(";")
        self.ranges = {}
        self.directions = {}
        self.instances = []
        order = [token for token in VERILOG_TOKEN.findall(statements[0])[2:] if token not in "(),"]
        for statement in statements[1:]:
            tokens = VERILOG_TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self._declare(tokens, path)
            elif tokens[0] == "assign":
                raise CannotRun(f"{path}: assign statements are not read ({statement.strip()[:60]})")
            else:
                self._instance(tokens, path)
        missing = [name for name in order if self._plain(name) not in self.directions]
        if missing or not order:
            raise CannotRun(f"{path}: ports of {TOP} without a direction: {listed(missing) or 'no ports'}")
        self.ports = {}
        for name in order:
            name = self._plain(name)
            for bit in self._bits(name, None):
                self.ports[bit] = self.directions[name]

    @staticmethod
    def _plain(token):
        return token[1:] if token.startswith("\\") else token

    def _declare(self, tokens, path):
        kind = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] in ("wire", "reg"):
            index += 1
        width = None
        if index < len(tokens) and tokens[index] == "[":
            try:
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: cannot read the range in '{' '.join(tokens)[:60]}'")
            index += 5
        for token in tokens[index:]:
            if token == ",":
                continue
            name = self._plain(token)
            if width:
                self.ranges[name] = width
            if kind != "wire":
                self.directions[name] = kind

    def _bits(self, name, select):
        if select is not None:
            first, last = select
        elif name in self.ranges:
            first, last = self.ranges[name]
        else:
            return [name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def _expression(self, tokens, path):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if "'" in token or token.isdigit():
                nets.append(None)
                continue
            select = None
            if index < len(tokens) and tokens[index] == "[":
                try:
                    close = tokens.index("]", index)
                    numbers = [int(value) for value in tokens[index + 1:close] if value != ":"]
                    select = (numbers[0], numbers[-1])
                except (ValueError, IndexError):
                    raise CannotRun(f"{path}: cannot read the bit select of {token}")
                index = close + 1
            nets += self._bits(self._plain(token), select)
        return nets

    def _instance(self, tokens, path):
        if len(tokens) < 3 or tokens[2] != "(":
            raise CannotRun(f"{path}: cannot read '{' '.join(tokens)[:60]}'")
        cell, name = tokens[0], self._plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise CannotRun(f"{path}: cannot read pin {pin} of {name}")
            depth, close = 1, index + 3
            while depth:
                if close >= len(tokens):
                    raise CannotRun(f"{path}: pin {pin} of {name} is not closed")
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                close += 1
            pins[pin] = self._expression(tokens[index + 3:close - 1], path)
            index = close
            if index < len(tokens) and tokens[index] == ",":
                index += 1
        if tokens[index:] != [")"]:
            raise CannotRun(f"{path}: cannot read the connections of {name}")
        self.instances.append((name, cell, pins))

    def nets(self):
        found = set(self.ports)
        for _, _, pins in self.instances:
            found.update(net for nets in pins.values() for net in nets if net)
        return found

    def loaded_nets(self, directions):
        """Nets with an input or inout cell pin, or an output port, on them."""
        loaded = {port for port, direction in self.ports.items() if direction == "output"}
        unknown = {}
        for name, cell, pins in self.instances:
            if cell not in directions:
                unknown.setdefault(cell, []).append(name)
                continue
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CannotRun(f"cell {cell} of {name} has no Liberty pin {pin}")
                if direction in ("input", "inout"):
                    loaded.update(net for net in nets if net)
        if unknown:
            raise CannotRun(f"{sum(map(len, unknown.values()))} instances of cells without Liberty: "
                            f"{listed(unknown)}")
        return loaded


def pin_directions(paths):
    directions = {}
    for path in paths:
        try:
            root = liberty.parse(path)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for library in root.find("library"):
            for cell in library.find("cell"):
                pins = directions.setdefault(cell.args[0], {})
                for group in cell.find("pin") + cell.find("bus"):
                    for name in group.args:
                        pins[name] = group.attributes.get("direction")
    return directions


# LEF and the routed terminals

def def_terminals(path):
    """Die box and every pin's shapes, in database units, from the DEF's PINS section."""
    dbu = die = None
    pins = {}
    section = []
    in_pins = False
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[:2] == ["END", "PINS"]:
                    break
                elif in_pins:
                    section.append(line)
            else:
                raise CannotRun(f"{path} has no complete PINS section")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except (ValueError, IndexError):
        raise CannotRun(f"{path}: cannot read its UNITS or DIEAREA")
    if not dbu or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA before PINS")

    for statement in " ".join(section).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CannotRun(f"{path}: cannot read '{statement.strip()[:60]}' in PINS")
        name = unescape(tokens[1])
        ports = []
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "at": None}
                ports.append(port)
            if keyword == "LAYER":
                try:
                    open_at = tokens.index("(", index + 3)
                    corners = tokens[open_at:open_at + 8]
                    if corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                        raise ValueError
                    box = [int(value) for value in corners[1:3] + corners[5:7]]
                except ValueError:
                    raise CannotRun(f"{path}: cannot read the LAYER shape of pin {name}")
                port["shapes"].append((tokens[index + 2], box))
                index = open_at + 8
                continue
            if keyword in ("POLYGON", "VIA"):
                raise CannotRun(f"{path}: pin {name} has a {keyword}, which this check does not compare")
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    port["at"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}: cannot read the place of pin {name}")
            index += 2
        shapes = pins.setdefault(name, [])
        for port in ports:
            if port["shapes"] and port["at"] is None:
                raise CannotRun(f"{path}: pin {name} has shapes but no place")
            for layer, box in port["shapes"]:
                shapes.append((layer, placed(box, port["at"])))
    return dbu, die, pins


def placed(box, at):
    x, y, orient = at
    corners = [(box[0], box[1]), (box[2], box[3])]
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
            "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orient]
    points = [turn(u, v) for u, v in corners]
    xs, ys = [point[0] + x for point in points], [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def lef_macros(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    tokens = text.split()
    macros = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index >= len(tokens):
            raise CannotRun(f"{path}: statement '{' '.join(tokens[start:start + 4])}' has no ';'")
        index += 1
        return tokens[start:index - 1]

    def number(word, where):
        try:
            return float(word)
        except ValueError:
            raise CannotRun(f"{path}: '{word}' in {where} is not a number")

    while index < len(tokens):
        if tokens[index:index + 1] == ["PROPERTYDEFINITIONS"]:
            while index < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        macros[name] = macro
        while True:
            if index >= len(tokens):
                raise CannotRun(f"{path}: MACRO {name} has no END")
            word = tokens[index]
            if word == "END":
                index += 2
                break
            if word == "PIN":
                pin_name = tokens[index + 1]
                index += 2
                pin = {"direction": None, "use": None, "shapes": [], "other": []}
                macro["pins"][pin_name] = pin
                while True:
                    if index >= len(tokens):
                        raise CannotRun(f"{path}: PIN {pin_name} has no END")
                    word = tokens[index]
                    if word == "END":
                        index += 2
                        break
                    if word == "PORT":
                        index += 1
                        layer = None
                        while tokens[index] != "END":
                            words = statement()
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] == "RECT":
                                values = [word for word in words[1:] if word != "MASK"]
                                if words[1] == "MASK":
                                    values = values[1:]
                                if len(values) != 4 or layer is None:
                                    raise CannotRun(f"{path}: cannot read a RECT of pin {pin_name}")
                                box = [number(value, f"pin {pin_name}") for value in values]
                                pin["shapes"].append((layer, box))
                            elif words[0] in ("POLYGON", "PATH", "VIA"):
                                pin["other"].append(f"{words[0]} on {layer}")
                        index += 1
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                continue
            if word == "OBS":
                index += 1
                while tokens[index] != "END":
                    statement()
                index += 1
                continue
            words = statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CannotRun(f"{path}: cannot read SIZE of {name}")
                macro["size"] = (number(words[1], "SIZE"), number(words[3], "SIZE"))
            elif words[0] == "ORIGIN":
                macro["origin"] = (number(words[1], "ORIGIN"), number(words[2], "ORIGIN"))
    return macros


def check_lef(views, netlist, def_path):
    problems = []
    try:
        macros = lef_macros(views / "photinia.lef")
    except IndexError:
        raise CannotRun(f"{views / 'photinia.lef'} ends inside a MACRO")
    dbu, die, terminals = def_terminals(def_path)
    if list(macros) != [TOP]:
        problems.append(f"macros {listed(macros) or 'none'}, expected exactly one, {TOP}")
    macro = macros.get(TOP)
    if macro is None:
        return problems, f"no macro {TOP}"

    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    if size is None or (round(size[0] * dbu), round(size[1] * dbu)) != (width, height):
        drawn = f"{size[0]:g} BY {size[1]:g}" if size else "missing"
        problems.append(f"SIZE {drawn}, the die is {width / dbu:g} BY {height / dbu:g}")

    def routed(box):
        shift = macro["origin"]
        return tuple(round((value + shift[index % 2]) * dbu) + die[index % 2] for index, value in enumerate(box))

    pins = macro["pins"]
    supplies_needed = set(SUPPLIES)
    pads = {}
    for _, cell, _ in netlist.instances:
        if cell in SUPPLY_PADS:
            pads[SUPPLY_PADS[cell]] = pads.get(SUPPLY_PADS[cell], 0) + 1
    expected = set(netlist.ports) | supplies_needed
    missing = expected - set(pins)
    extra = set(pins) - expected
    if missing:
        problems.append(f"no pin for {listed(missing)}")
    if extra:
        problems.append(f"pins that are neither ports of {TOP} nor supplies: {listed(extra)}")

    for name in sorted(set(pins) & expected):
        pin = pins[name]
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                problems.append(f"supply pin {name} has USE {pin['use']}, expected {SUPPLIES[name]}")
        else:
            if pin["use"] not in (None, "SIGNAL", "CLOCK"):
                problems.append(f"signal pin {name} has USE {pin['use']}")
            if (pin["direction"] or "").lower() != netlist.ports[name]:
                problems.append(f"pin {name} has DIRECTION {pin['direction']}, the netlist {netlist.ports[name]}")
        if pin["other"]:
            problems.append(f"pin {name} has shapes this check does not compare: {', '.join(pin['other'])}")

        terminal = terminals.get(name)
        if not terminal:
            problems.append(f"pin {name} has no terminal in the routed database")
            continue
        top = sorted(routed(box) for layer, box in pin["shapes"] if layer == BOND_LAYER)
        if not top:
            layers = sorted({layer for layer, _ in pin["shapes"]})
            problems.append(f"pin {name} has no {BOND_LAYER} shape (layers {', '.join(layers) or 'none'})")
        elif top != sorted(box for _, box in terminal):
            problems.append(f"pin {name}: {BOND_LAYER} {boxes(top, dbu)} is not its terminal "
                            f"{boxes(sorted(box for _, box in terminal), dbu)}")
        for layer, box in pin["shapes"]:
            if layer != BOND_LAYER and (layer, routed(box)) not in terminal:
                problems.append(f"pin {name}: {layer} {boxes([routed(box)], dbu)} is not on its terminal")
        if name in pads and len(top) != pads[name]:
            problems.append(f"supply pin {name} has {len(top)} {BOND_LAYER} shapes for {pads[name]} pads")

    signals = len(set(pins) & set(netlist.ports))
    supplies = len(set(pins) & supplies_needed)
    shapes = sum(len([s for s in pin["shapes"] if s[0] == BOND_LAYER]) for pin in pins.values())
    return problems, (f"macro {TOP} {width / dbu:g} x {height / dbu:g} um, {signals} signal and {supplies} "
                      f"supply pins, {shapes} {BOND_LAYER} shapes")


def boxes(found, dbu):
    return " ".join(f"({box[0] / dbu:g} {box[1] / dbu:g} {box[2] / dbu:g} {box[3] / dbu:g})" for box in found)


# Liberty

def liberty_pins(cell):
    """Every pin bit of the cell with its direction, clock flag and timing groups."""
    pins = {}
    for group in cell.find("pin"):
        for name in group.args:
            pins[name] = {"direction": group.attributes.get("direction"),
                          "clock": group.attributes.get("clock") == "true",
                          "timing": group.find("timing")}
    return pins


def liberty_view(path):
    root = liberty.parse(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path} has {len(libraries)} library groups")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise CannotRun(f"{path} has no single cell {TOP}")
    cell = cells[0]
    pins = liberty_pins(cell)
    types = {group.args[0]: group for group in library.find("type")}
    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise CannotRun(f"{path}: bus {name} has no type")
        try:
            first, last = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: cannot read the bits of bus type {kind.args[0]}")
        step = -1 if first > last else 1
        inner = liberty_pins(bus)
        for bit in range(first, last + step, step):
            bit_name = f"{name}[{bit}]"
            own = inner.get(bit_name) or inner.get(str(bit)) or {"direction": None, "clock": False, "timing": []}
            pins[bit_name] = {"direction": own["direction"] or bus.attributes.get("direction"),
                              "clock": own["clock"] or bus.attributes.get("clock") == "true",
                              "timing": own["timing"] + bus.find("timing")}
    return library, pins


def arcs(pin, kinds):
    found = []
    for timing in pin["timing"]:
        if timing.attributes.get("timing_type") not in kinds:
            continue
        related = timing.attributes.get("related_pin", "").split()
        if any(clock in CLOCKS for clock in related):
            found.append(timing)
    return found


def check_liberty(views, netlist, corner):
    path = views / f"photinia_{corner}.lib"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    problems = []
    try:
        library, pins = liberty_view(path)
    except ValueError as error:
        raise CannotRun(str(error))

    voltage, temperature, _ = CORNERS[corner]
    for attribute, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = library.attributes.get(attribute)
        try:
            if abs(float(value) - expected) > 1e-6:
                problems.append(f"{attribute} {value}, the {corner} corner is {expected:g}")
        except (TypeError, ValueError):
            problems.append(f"{attribute} '{value}' cannot be read")

    missing = [port for port in netlist.ports if port not in pins]
    if missing:
        problems.append(f"no pin for {listed(missing)}")
    extra = set(pins) - set(netlist.ports) - set(SUPPLIES)
    if extra:
        problems.append(f"pins that are neither ports nor supplies: {listed(extra)}")

    counts = {"clock": 0, "output": 0, "setup and hold": 0, "setup": 0, "no arcs": 0}
    for port, direction in sorted(netlist.ports.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        if pin["direction"] != direction:
            problems.append(f"pin {port} is {pin['direction']}, the netlist {direction}")
        if base(port) in CLOCKS:
            counts["clock"] += 1
            if not pin["clock"]:
                problems.append(f"clock pin {port} is not marked clock")
            continue
        if direction == "output":
            counts["output"] += 1
            delays = [timing for timing in arcs(pin, ("rising_edge", "falling_edge"))
                      if timing.find("cell_rise") and timing.find("cell_fall")]
            if not delays:
                problems.append(f"output {port} has no clock to output arc with rise and fall delays")
            continue
        if base(port) in NO_ARCS:
            counts["no arcs"] += 1
            continue
        needed = ["setup"] if base(port) in SETUP_ONLY else ["setup", "hold"]
        counts[" and ".join(needed)] += 1
        for check in needed:
            if not arcs(pin, (f"{check}_rising", f"{check}_falling")):
                problems.append(f"input {port} has no {check} arc against a clock")
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    return problems, f"{voltage:g} V {temperature:g} C, {len(pins)} pins ({summary})"


def sta_reads_liberty(views, corner, sta, work, timeout):
    """Problems of the corner's Liberty as OpenSTA reads it, in a session of its own."""
    script = work / f"handoff_liberty_{corner}.tcl"
    script.write_text(f"read_liberty {{{views / f'photinia_{corner}.lib'}}}\n"
                      f"puts \"handoff_liberty: done\"\n")
    output, status = run_sta(sta, script, {}, 1, timeout, work / f"handoff_liberty_{corner}.log")
    problems = [f"OpenSTA: {line.strip()}" for line in output.splitlines() if STA_MESSAGE.match(line)]
    if status != 0 or "handoff_liberty: done" not in output.splitlines():
        problems.append(f"OpenSTA did not finish reading it ({status_text(status)})")
    return problems


# SPEF

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def read_spef(path):
    header = {}
    names = {}
    nets = set()
    total = 0.0
    scale = None
    bus = "[]"
    try:
        lines = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) < 3:
                    raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
                try:
                    total += float(words[2])
                except ValueError:
                    raise CannotRun(f"{path} line {number}: capacitance '{words[2]}' is not a number")
                nets.add(words[1])
            elif keyword[1:].isdigit():
                if len(words) != 2:
                    raise CannotRun(f"{path} line {number}: cannot read name map entry '{line.strip()}'")
                names[keyword] = words[1]
            elif keyword == "*C_UNIT":
                try:
                    scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                except (IndexError, KeyError, ValueError):
                    raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            elif keyword == "*BUS_DELIMITER":
                bus = "".join(words[1:])
            elif keyword in ("*DESIGN", "*SPEF"):
                header[keyword] = line.split(None, 1)[1].strip().strip('"') if len(words) > 1 else ""
    if "*SPEF" not in header:
        raise CannotRun(f"{path} has no *SPEF header line")
    if scale is None:
        raise CannotRun(f"{path} has no *C_UNIT")
    if not nets:
        raise CannotRun(f"{path} has no *D_NET")
    resolved = set()
    for net in nets:
        name = names.get(net, net) if net.startswith("*") else net
        if name.startswith("*"):
            raise CannotRun(f"{path}: net {net} is not in the name map")
        name = unescape(name)
        if bus != "[]" and len(bus) == 2:
            name = name.replace(bus[0], "[").replace(bus[1], "]")
        resolved.add(name)
    return header.get("*DESIGN"), resolved, total * scale


def check_spef(views, netlist, loaded, corners):
    problems = {corner: [] for corner in corners}
    totals = {}
    notes = {}
    nets = netlist.nets()
    for corner in corners:
        path = views / f"photinia_{corner}.spef"
        try:
            design, found, total = read_spef(path)
        except CannotRun as error:
            problems[corner].append(f"cannot run: {error}")
            continue
        totals[corner] = total
        if design != TOP:
            problems[corner].append(f"*DESIGN is '{design}', not {TOP}")
        absent = loaded - found
        if absent:
            ports = len(absent & set(netlist.ports))
            problems[corner].append(f"{len(absent)} nets with a load have no *D_NET, {ports} of them port nets: "
                                    f"{listed(absent)}")
        unknown = found - nets
        if unknown:
            problems[corner].append(f"{len(unknown)} *D_NET nets are not in the netlist: {listed(unknown)}")
        notes[corner] = f"{len(found)} nets, {total:.1f} pF"

    typical = totals.get("typ")
    for corner in corners:
        expected = CORNERS[corner][2]
        if corner == "typ" or corner not in totals:
            continue
        if typical is None:
            problems[corner].append("cannot run: no typical SPEF to compare the capacitance with")
            continue
        ratio = totals[corner] / typical
        notes[corner] += f", {ratio:.4f} of typical"
        if abs(ratio / expected - 1) > CAP_TOLERANCE:
            problems[corner].append(f"total capacitance {totals[corner]:.1f} pF is {ratio:.4f} of typical "
                                    f"({typical:.1f} pF), the {corner} corner is {expected:g} within 1%")
    return problems, notes


# SDC

def run_sta(sta, script, environment, threads, timeout, log):
    command = [sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout"
    except OSError as error:
        output, status = "", f"cannot start {sta}: {error.strerror}"
    log.write_text(output)
    return output, status


def status_text(status):
    if status == "timeout":
        return "timed out"
    if isinstance(status, str):
        return status
    return f"exit status {status}" if status >= 0 else f"killed by signal {-status}"


def check_sdc(views, mode, kit_liberty, sta, work, threads, timeout):
    problems = []
    for name in ("photinia.v", f"photinia_{mode}.sdc", "photinia_slow.spef"):
        if not (views / name).is_file():
            raise CannotRun(f"{views / name} is missing")
    log = work / f"handoff_sdc_{mode}.log"
    environment = {"HANDOFF_VIEWS": str(views), "HANDOFF_MODE": mode, "HANDOFF_LIBERTY": " ".join(kit_liberty)}
    output, status = run_sta(sta, SDC_SCRIPT, environment, threads, timeout, log)
    step = "reading the kit's Liberty"
    slack = {}
    messages = []
    for line in output.splitlines():
        marker = re.match(r"handoff_sdc: (\w+) (.*)$", line)
        if marker:
            if marker.group(1) == "step":
                step = marker.group(2)
            else:
                slack[marker.group(1)] = marker.group(2)
        elif STA_MESSAGE.match(line):
            messages.append(f"{step}: {line.strip()}")
    for message in messages[:SHOWN]:
        problems.append(message)
    if len(messages) > SHOWN:
        problems.append(f"{len(messages) - SHOWN} more warnings or errors, see {log.name}")
    if status != 0 or "done" not in slack:
        tail = " | ".join(output.strip().splitlines()[-2:])
        problems.append(f"OpenSTA stopped while {step} ({status_text(status)})" + (f": {tail}" if tail else ""))
        return problems, ""
    figures = []
    for check in ("setup", "hold"):
        try:
            value = float(slack[check])
        except (KeyError, ValueError):
            problems.append(f"cannot read the worst {check} slack '{slack.get(check)}'")
            continue
        if value > 1e20:
            problems.append(f"no {check} path is timed")
            continue
        figures.append(f"{check} {value:.3f} ns")
        if value < 0:
            problems.append(f"worst {check} slack {value:.3f} ns is negative")
    clocks = slack.get("clocks", "?")
    return problems, f"{clocks} clocks, worst slack {', '.join(figures) or 'none'} with the slow SPEF"


# verdicts

def verdict(name, problems, summary):
    if not problems:
        print(f"PASS handoff {name}: {summary}")
        return True
    for problem in problems[1:]:
        print(f"  {problem}")
    more = f" (and {len(problems) - 1} more above)" if len(problems) > 1 else ""
    figures = f" ({summary})" if summary else ""
    print(f"FAIL handoff {name}: {problems[0]}{more}{figures}")
    return False


def attempt(name, work):
    try:
        problems, summary = work()
    except CannotRun as error:
        return verdict(name, [f"cannot run: {error}"], "")
    return verdict(name, problems, summary)


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as the chip's integrator does.")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", type=Path, required=True,
                        help="DEF of the routed database the views were written from")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="the kit's Liberty at the slow corner: cells, pads and SRAMs")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenSTA session")
    parser.add_argument("--work", type=Path, help="folder for the OpenSTA logs (default: a temporary one)")
    args = parser.parse_args()

    started = time.monotonic()
    views = args.views.resolve()
    work = args.work or Path(tempfile.mkdtemp(prefix="handoff_read_"))
    work.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        netlist = Netlist(views / "photinia.v")
        print(f"netlist: {len(netlist.ports)} port bits, {len(netlist.instances)} instances")
    except CannotRun as error:
        netlist = None
        results.append(verdict("netlist", [f"cannot run: {error}"], "nothing else checked"))

    gds = views / "photinia.gds"
    header = b""
    if gds.is_file():
        with open(gds, "rb") as stream:
            header = stream.read(4)
    results.append(verdict("GDS", [] if header == b"\x00\x06\x00\x02" else [f"{gds} is missing or not GDSII"],
                           "present, with a GDSII header" if header == b"\x00\x06\x00\x02" else ""))

    if netlist:
        results.append(attempt("LEF", lambda: check_lef(views, netlist, args.def_path)))

        for corner in args.corners:
            def one_liberty(corner=corner):
                problems, summary = check_liberty(views, netlist, corner)
                return problems + sta_reads_liberty(views, corner, args.sta, work, args.timeout), summary
            results.append(attempt(f"Liberty {corner}", one_liberty))

        try:
            loaded = netlist.loaded_nets(pin_directions(args.liberty))
            problems, notes = check_spef(views, netlist, loaded, args.corners)
            for corner in args.corners:
                results.append(verdict(f"SPEF {corner}", problems[corner],
                                       f"{notes.get(corner, 'not read')}, {len(loaded)} nets with a load"))
        except CannotRun as error:
            results.append(verdict("SPEF", [f"cannot run: {error}"], ""))

        for mode in args.modes:
            results.append(attempt(f"SDC {mode}", lambda mode=mode: check_sdc(
                views, mode, args.liberty, args.sta, work, args.threads, args.timeout)))

    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    failed = results.count(False)
    seconds = time.monotonic() - started
    if failed:
        print(f"FAIL handoff views: {failed} of {len(results)} checks failed in {views} ({seconds:.0f} s)")
        return 1
    print(f"PASS handoff views: {len(results)} checks in {views} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
