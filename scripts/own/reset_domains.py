# Reset domains: in the core_clk domain only the chip reset reaches an asynchronous pin
#
#   python3 scripts/own/reset_domains.py NETLIST LIBERTY... [--list FILE] [--spares CLUSTERS]

import argparse
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty
from netlist import Netlist, plain

TOP = "photinia"
JUDGED = "core_clk"
CLOCKS = ("core_clk", "adc_clk", "host_clk")
ALLOWED_PORTS = {"rst_n", "test_mode"}
CORE_RESET = "core.test_control.core_reset."
SYNCHRONIZER_STAGE = re.compile(r"\.(meta|stable)(\$\S*)?$")

# The ADC FIFO spans adc_clk and core_clk, so both its sides keep one
# combined asynchronous reset, which the rx clear drives through a reset
# synchronizer on each side; the registers it feeds are cleared
# synchronously in the same cycle.
EXCEPTED = ("core.capture.sample_fifo.", "core.capture.running_sync.", "core.test_control.rx_fifo_reset.")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fA-FxXzZ]+$|^[01]$")
EXAMPLES = 5

# Each spare cluster of the build's list holds these cells, named after it,
# each with every input on the net of a tie of its own, named after the cell,
# and every output open (on no net, or on a net that nothing reads)
GATES = {"nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "nor2_0": "sg13g2_nor2_1",
         "nor2_1": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
         "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1", "xor2": "sg13g2_xor2_1",
         "buf4": "sg13g2_buf_4", "dff": "sg13g2_dfrbp_1"}
SPARE_CELLS = dict(GATES, **{f"{cell}_tie": "sg13g2_tielo" for cell in GATES})


class CannotRun(Exception):
    pass


def read_netlist(path):
    """The netlist without Yosys attributes, which netlist.py does not read."""
    text = Path(path).read_text()
    if "(*" not in text:
        return Netlist(path, TOP), text
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
        copy.write(text)
        copy.flush()
        return Netlist(copy.name, TOP), text


def input_ports(text):
    start = re.search(r"\bmodule\s+" + TOP + r"\b", text)
    body = text[start.end():text.find("endmodule", start.end())]
    ports = set()
    for names in re.findall(r"\binput\b(?:\s+wire)?(?:\s*\[[^\]]*\])?([^;]*);", body):
        ports.update(plain(name) for name in names.split(","))
    return ports


def bits(expression):
    """The single-bit nets of a pin or assign expression, in order."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits(part)]
    match = re.match(r"^(\S+?)(\s*)\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = plain(match.group(1)), int(match.group(3)), int(match.group(4))
        space = " " if match.group(2) else ""
        step = -1 if high >= low else 1
        return [f"{name}{space}[{index}]" for index in range(high, low + step, step)]
    return [plain(expression)] if expression else []


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


class Design:
    def __init__(self, netlist_path, liberty_paths):
        self.cells = liberty.cells(liberty_paths)
        self.netlist, text = read_netlist(netlist_path)
        self.ports = input_ports(text)
        self.drivers = {}
        self.unknown = Counter()
        for name, (cell, pins) in self.netlist.instances.items():
            if cell.startswith("("):
                continue
            model = self.cells.get(cell)
            if model is None:
                self.unknown[cell] += 1
            for pin, expression in pins.items():
                if model is None or model.is_output(pin):
                    for net in bits(expression):
                        if model is not None or not (net in self.drivers or self.is_port(net)):
                            self.drivers[net] = (name, pin)
        self.aliases = {}
        for target, source in self.netlist.aliases:
            targets, sources = bits(target), bits(source)
            if len(targets) == len(sources):
                self.aliases.update(zip(targets, sources))
        self.clock_of = {}

    def is_port(self, net):
        return re.sub(r"\s*\[\d+\]$", "", net) in self.ports

    def model(self, name):
        return self.cells.get(self.netlist.cell(name))

    def pin_net(self, name, pin):
        expression = self.netlist.instances[name][1].get(pin)
        return plain(expression) if expression else None

    def driver(self, net):
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def clock(self, net):
        """The clock port behind a clock net, through buffers, inverters, pads and clock gates."""
        path = []
        while net not in self.clock_of:
            path.append(net)
            net, found = self.driver(net)
            if self.is_port(net) and found is None:
                result = net
                break
            if found is None or len(path) > 256:
                result = f"undriven net {net}"
                break
            name, pin = found
            model = self.model(name)
            if model and model.kind == "logic" and len(model.inputs(pin)) == 1:
                net = self.pin_net(name, model.inputs(pin)[0])
            elif model and model.kind == "clock gate":
                net = self.pin_net(name, model.clock_pins[0])
            else:
                result = f"{self.netlist.cell(name)} {name}"
                break
            if net is None:
                result = f"unconnected input of {name}"
                break
        else:
            result = self.clock_of[net]
        for step in path:
            self.clock_of[step] = result
        return result

    def sources(self, net):
        """What can drive a net through combinational cells: ports, registers, constants, other cells."""
        found = set()
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net is None:
                found.add("unconnected")
                continue
            if CONSTANT.match(net):
                found.add("constant")
                continue
            net, driver = self.driver(net)
            if driver is None:
                found.add(f"port {net}" if self.is_port(net) else f"undriven {net}")
                continue
            name, pin = driver
            model = self.model(name)
            if model and model.kind == "logic":
                inputs = model.inputs(pin)
                if not inputs:
                    found.add("constant")
                todo.extend(self.pin_net(name, source) for source in inputs)
            elif model and model.kind == "register":
                found.add(f"register {name}")
            else:
                found.add(f"{self.netlist.cell(name)} {name}")
        return found


def allowed(source, design=None, memo=None, depth=0):
    """A chip reset source: rst_n, test_mode, the core reset synchronizer, or a
    reset synchronizer stage whose own asynchronous pins are on the chip reset."""
    if source == "constant":
        return True
    kind, _, name = source.partition(" ")
    if kind == "port":
        return name in ALLOWED_PORTS
    if kind != "register":
        return False
    if name.startswith(CORE_RESET):
        return True
    if design is None or depth > 8 or not SYNCHRONIZER_STAGE.search(name):
        return False
    for pin in design.model(name).async_pins:
        net = design.pin_net(name, pin)
        if net not in memo:
            memo[net] = design.sources(net)
        if not all(allowed(other, design, memo, depth + 1) for other in memo[net]):
            return False
    return True


def spare_clusters(path):
    """The cluster names of a spare list: lines 'spare_NN X Y', with comments."""
    clusters = []
    for line in Path(path).read_text().splitlines():
        if re.match(r"^\s*(#|$)", line):
            continue
        match = re.match(r"^(spare_\d+)\s+[0-9.]+\s+[0-9.]+$", line)
        if not match or match.group(1) in clusters:
            raise CannotRun(f"spare list {path}: cannot read '{line}'")
        clusters.append(match.group(1))
    if not clusters:
        raise CannotRun(f"spare list {path} names no cluster")
    return clusters


def spares(design, clusters):
    """The flip-flops of the whole spare clusters, and every fault of the spare cells."""
    faults = []
    found = {}
    for name, (cell, _) in design.netlist.instances.items():
        if not name.startswith("spare_"):
            continue
        match = re.match(r"^(spare_\d+)_(\w+)$", name)
        if not match or match.group(1) not in clusters or match.group(2) not in SPARE_CELLS:
            faults.append(f"{name} is in no listed cluster")
        elif cell != SPARE_CELLS[match.group(2)]:
            faults.append(f"{name} is a {cell}, not a {SPARE_CELLS[match.group(2)]}")
        else:
            found[name] = cell

    # nets that something reads: an input pin, an assignment or a port
    read = set()
    for _, (cell, pins) in design.netlist.instances.items():
        model = design.cells.get(cell)
        for pin, expression in pins.items():
            if model is None or not model.is_output(pin):
                read.update(bits(expression))
    for target, source in design.netlist.aliases:
        read.update(bits(target))
        read.update(bits(source))

    flops = []
    for cluster in clusters:
        whole = True
        for cell in SPARE_CELLS:
            name = f"{cluster}_{cell}"
            if name not in found:
                if name not in design.netlist.instances:
                    faults.append(f"{name} is missing")
                whole = False
        for cell in GATES:
            name, tie = f"{cluster}_{cell}", f"{cluster}_{cell}_tie"
            if name not in found or tie not in found:
                continue
            low = design.pin_net(tie, "L_LO")
            if low is None:
                faults.append(f"{tie} drives no net")
                whole = False
                continue
            model = design.cells.get(found[name])
            if model is None:
                raise CannotRun(f"no Liberty for the spare cell {found[name]}")
            for pin, direction in model.direction.items():
                expression = design.netlist.instances[name][1].get(pin)
                if direction == "output" and expression:
                    loads = [net for net in bits(expression) if net in read or design.is_port(net)]
                    if loads:
                        faults.append(f"{name} pin {pin} drives {loads[0]}")
                        whole = False
                if direction == "input" and design.pin_net(name, pin) != low:
                    faults.append(f"{name} pin {pin} is on {design.pin_net(name, pin) or 'no net'}, not on {low}")
                    whole = False
        if whole:
            flops.append(f"{cluster}_dff")
    return flops, faults


def module_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else "(no hierarchy)"


def check(netlist_path, liberty_paths, listing, spare_list=None):
    design = Design(netlist_path, liberty_paths)
    if design.unknown:
        print("note: cells without Liberty, taken as macros: "
              + ", ".join(f"{cell} ({count})" for cell, count in sorted(design.unknown.items())))

    # spare clusters, their flip-flops held in reset with a tied clock
    clusters = spare_clusters(spare_list) if spare_list else []
    spare_flops, spare_faults = spares(design, clusters)
    if clusters:
        print(f"spares: {len(spare_flops)} of the {len(clusters)} clusters in {spare_list} whole, "
              f"{len(spare_flops) * len(SPARE_CELLS)} cells, their {len(spare_flops)} flip-flops listed apart "
              f"and not judged")
    else:
        print("spares: none expected")
    for fault in spare_faults[:EXAMPLES]:
        print(f"  spare fault: {fault}")
    if len(spare_faults) > EXAMPLES:
        print(f"  and {len(spare_faults) - EXAMPLES} more spare faults")
    spare_flops = set(spare_flops)

    # registers by clock
    by_clock = defaultdict(list)
    for name, (cell, _) in design.netlist.instances.items():
        model = design.cells.get(cell)
        if model is None or model.kind != "register" or name in spare_flops:
            continue
        clocks = {design.clock(design.pin_net(name, pin)) for pin in model.clock_pins}
        by_clock[clocks.pop() if len(clocks) == 1 else "several clocks"].append(name)
    if not by_clock.get(JUDGED):
        raise CannotRun(f"no {JUDGED} registers in {netlist_path}")

    # sources of every asynchronous pin
    memo = {}
    offenders = {}
    tied = Counter()
    for clock, names in by_clock.items():
        for name in names:
            model = design.model(name)
            bad = {}
            for pin in model.async_pins:
                net = design.pin_net(name, pin)
                if net not in memo:
                    memo[net] = design.sources(net)
                wrong = sorted(source for source in memo[net] if not allowed(source, design, memo))
                if wrong:
                    bad[pin] = wrong
            if bad:
                offenders[name] = bad
            elif all(memo[design.pin_net(name, pin)] == {"constant"} for pin in model.async_pins):
                tied[clock] += 1

    for clock in CLOCKS[1:]:
        names = by_clock.get(clock, [])
        sources = Counter(source for name in names for pin in design.model(name).async_pins
                          for source in memo[design.pin_net(name, pin)])
        common = ", ".join(f"{source} ({count})" for source, count in sources.most_common(3))
        print(f"{clock}: {len(names)} registers, not judged, asynchronous pins reached from {common or 'nothing'}")
    untraced = [(clock, names) for clock, names in by_clock.items() if clock not in CLOCKS]
    for clock, names in untraced:
        print(f"untraced clock: {len(names)} registers reach {clock}, for example {names[0]}")

    judged = by_clock[JUDGED]
    excepted = [name for name in judged if name in offenders and name.startswith(EXCEPTED)]
    failing = [name for name in judged if name in offenders and not name.startswith(EXCEPTED)]
    if excepted:
        print(f"{JUDGED}: {len(excepted)} registers of the ADC FIFO and its running flag keep the FIFO's "
              f"combined asynchronous reset, by rule")
    print(f"{JUDGED}: {len(judged)} registers, "
          f"{len(judged) - tied[JUDGED] - len(failing) - len(excepted)} on the chip reset, "
          f"{tied[JUDGED]} with their asynchronous pins tied, {len(failing)} on other sources")
    if failing:
        counts = Counter(module_of(name) for name in failing)
        width = max(len(module) for module in counts)
        for module, count in counts.most_common():
            sources = Counter(source for name in failing if module_of(name) == module
                              for wrong in offenders[name].values() for source in wrong)
            print(f"  {module:<{width}} {count:6d}  {', '.join(source for source, _ in sources.most_common(2))}"
                  + (f" and {len(sources) - 2} more" if len(sources) > 2 else ""))
        first = {}
        for name in failing:
            first.setdefault(module_of(name), name)
        examples = [first[module] for module, _ in counts.most_common() if module != "(no hierarchy)"]
        for name in (examples or list(first.values()))[:EXAMPLES]:
            pins = "; ".join(f"{pin} from {', '.join(wrong)}" for pin, wrong in offenders[name].items())
            print(f"  e.g. {name}: {pins}")
    if listing:
        with open(listing, "w") as out:
            for name in failing:
                for pin, wrong in offenders[name].items():
                    out.write(f"{name} {pin} {' '.join(source.replace(' ', ':', 1) for source in wrong)}\n")
        print(f"every failing register is listed in {listing}")

    spare_note = f", and {len(spare_faults)} spare cell faults" if spare_faults else ""
    if untraced:
        print(f"FAIL reset-domains: {sum(len(names) for _, names in untraced)} registers with no clock traced "
              f"to {', '.join(CLOCKS)}" + (f", and {len(failing)} {JUDGED} registers on other resets" if failing else "")
              + spare_note)
        return 1
    if failing:
        print(f"FAIL reset-domains: {len(failing)} of {len(judged)} {JUDGED} registers can be cleared or set "
              f"by other than rst_n, test_mode and {CORE_RESET.rstrip('.')}" + spare_note)
        return 1
    if spare_faults:
        print(f"FAIL reset-domains: {len(spare_faults)} spare cell faults against "
              f"{spare_list or 'no spare list'}, such as {spare_faults[0]}")
        return 1
    print(f"PASS reset-domains: all {len(judged)} {JUDGED} registers cleared or set only by rst_n, test_mode, "
          f"{CORE_RESET.rstrip('.')} and reset synchronizers on those"
          + (f", but for the {len(excepted)} of the ADC FIFO" if excepted else "")
          + (f"; {len(spare_flops)} spare flip-flops apart" if spare_flops else ""))
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--list")
    parser.add_argument("--spares", help="the build's spare cluster list; without it no spare cell may exist")
    arguments = parser.parse_args()
    try:
        status = check(arguments.netlist, arguments.liberty, arguments.list, arguments.spares)
    except (CannotRun, ValueError, OSError, KeyError, AttributeError) as error:
        print(f"FAIL reset-domains: cannot run: {error}")
        status = 1
    sys.exit(status)
