# Pin directions, logic functions and register pins of Liberty cells

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
NAME = re.compile(r"[A-Za-z_]\w*")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if token in ";,":
            continue
        following = tokens[index] if index < len(tokens) else ";"
        if following == ":":
            if index + 1 >= len(tokens):
                raise ValueError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(tokens[index + 1])
            index += 2
        elif following == "(":
            if ")" not in tokens[index:index + 4096]:
                raise ValueError(f"{path}: unclosed parenthesis after {token}")
            close = tokens.index(")", index)
            args = [unquote(arg) for arg in tokens[index + 1:close] if arg != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, args)
        else:
            raise ValueError(f"{path}: cannot read near '{token} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


class Cell:
    """One cell: 'register', 'clock gate', 'logic' or 'other' (macros, pads without a function)."""

    def __init__(self, group):
        self.name = group.args[0]
        self.direction = {}
        self.function = {}
        gate_clock = []
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            for name in pin.args:
                self.direction[name] = direction
                if "function" in pin.attributes:
                    self.function[name] = pin.attributes["function"]
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    gate_clock.append(name)
        storage = group.find("ff") + group.find("latch")
        self.clock_pins = []
        self.async_pins = []
        for register in storage:
            clock = register.attributes.get("clocked_on") or register.attributes.get("enable", "")
            self.clock_pins += self._pins(clock)
            for kind in ("clear", "preset"):
                self.async_pins += [pin for pin in self._pins(register.attributes.get(kind, ""))
                                    if pin not in self.async_pins]
        outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        if storage:
            self.kind = "register"
            if not self.clock_pins:
                raise ValueError(f"register cell {self.name} has no clock pin")
        elif "clock_gating_integrated_cell" in group.attributes:
            self.kind = "clock gate"
            if len(gate_clock) != 1:
                raise ValueError(f"clock gate {self.name} has no single clock pin")
            self.clock_pins = gate_clock
        elif outputs and all(pin in self.function for pin in outputs) and not group.find("statetable"):
            self.kind = "logic"
        else:
            self.kind = "other"

    def _pins(self, expression):
        return [name for name in NAME.findall(expression) if name in self.direction]

    def is_output(self, pin):
        return self.direction.get(pin) == "output"

    def inputs(self, output):
        """The input pins that a logic cell's output follows."""
        return self._pins(self.function.get(output, ""))


def cells(paths):
    found = {}
    for path in paths:
        for library in parse(path).find("library"):
            for group in library.find("cell"):
                found[group.args[0]] = Cell(group)
    if not found:
        raise ValueError(f"no cells in {' '.join(map(str, paths))}")
    return found
