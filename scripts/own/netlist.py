# A flat gate netlist as OpenROAD or Yosys writes it: instances, pins and nets

import re

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    """A net or instance name without Verilog's escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = set(re.findall(r"\bmodule\s+(\S+?)\s*[(#;]", text))
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise ValueError(f"{path} has no module {top}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = []
        for statement in self._statements(body):
            words = statement.split(None, 2)
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    target, _, source = statement[len("assign"):].partition("=")
                    self.aliases.append((plain(target), plain(source)))
                continue
            if len(words) < 3 or "(" not in statement:
                continue
            cell = words[0]
            rest = statement[len(cell):].strip()
            match = re.match(r"(\\\S+|[\w$]+)\s*(.*)", rest, re.S)
            if not match:
                continue
            name, rest = match.group(1), match.group(2)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", rest, re.S):
                pins[pin] = expression
            name = plain(name)
            self.instances[name] = (cell, pins)
            for pin, expression in pins.items():
                if not expression or expression.startswith("{") or "'" in expression:
                    continue
                net = plain(expression)
                side = self.drivers if pin in OUTPUTS else self.loads
                side.setdefault(net, []).append((name, pin))
        inner = [name for name, (cell, _) in self.instances.items() if cell in modules]
        if inner:
            raise ValueError(f"{path} is hierarchical ({inner[0]} is a {self.instances[inner[0]][0]}); give the flat netlist")
        for target, source in self.aliases:
            self.loads.setdefault(source, []).append(("=", target))

    @staticmethod
    def _statements(body):
        statement = []
        for piece in re.split(r"(;)", body):
            if piece == ";":
                yield " ".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        expression = self.instances[name][1].get(pin)
        return plain(expression) if expression else None

    def of_type(self, pattern):
        return [name for name, (cell, _) in self.instances.items() if re.match(pattern, cell)]
