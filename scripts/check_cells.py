#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.dont_write_bytecode = True
from cell_list import MACROS, KitError, parse_liberty, liberty_cells

FILL = "sg13g2_fill_*"
WIDE_CELLS = ["sg13g2_buf_16", "sg13g2_inv_16"]
CLOCK_PORTS = ["test_clk", "apb_pclk"]


class NetlistError(Exception):
    pass


# liberty pins

class CellPins:
    def __init__(self, cell):
        self.direction = {}
        self.clock = set()
        self.buses = set()
        self.through = {}
        for pin in cell.children("pin"):
            for name in pin.args:
                self.direction[name] = pin.attribute("direction", "").strip('"')
                if pin.attribute("clock", "false").strip('"') == "true":
                    self.clock.add(name)
        for bus in cell.children("bus"):
            self.buses.add(bus.args[0])

        # clock passes through buffers, inverters and the clock gate's CLK to GCLK
        inputs = [name for name, direction in self.direction.items() if direction == "input"]
        outputs = [pin for pin in cell.children("pin") if pin.attribute("direction", "").strip('"') == "output"]
        if "clock_gating_integrated_cell" in cell.attributes:
            source = [pin.args[0] for pin in cell.children("pin") if pin.attribute("clock_gate_clock_pin") == "true"]
            target = [pin.args[0] for pin in cell.children("pin") if pin.attribute("clock_gate_out_pin") == "true"]
            if len(source) == 1 and len(target) == 1:
                self.through[source[0]] = target[0]
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", outputs[0].attribute("function", "").strip('"'))
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                self.through[inputs[0]] = outputs[0].args[0]

    def output(self):
        names = [name for name, direction in self.direction.items() if direction == "output"]
        return names[0] if len(names) == 1 else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            library = parse_liberty(Path(path).read_text(), path)
        except (KitError, OSError) as error:
            raise NetlistError(str(error))
        for name, cell in liberty_cells(library).items():
            cells[name] = CellPins(cell)
    return cells


# verilog netlist

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "signed"}


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"{path}:{line}: cannot parse {text[position:position + 20]!r}")
        kind = found.lastgroup
        if kind in ("string", "escaped", "number", "name", "punct"):
            tokens.append((kind, found.group(), line))
        line += found.group().count("\n")
        position = found.end()
    return tokens


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression, path, line):
        kind = expression[0]
        if kind == "const":
            return [None] * expression[1]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item, path, line)]
        if kind == "repeat":
            return self.bits(expression[2], path, line) * expression[1]
        _, name, high, low = expression
        if high is None:
            if name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [(path, name, None)]
        elif name not in self.ranges:
            raise NetlistError(f"{self.source}:{line}: {name} is selected but not declared as a bus")
        step = -1 if high >= low else 1
        return [(path, name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = verilog_tokens(text, path)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind) or token[0] == "end":
            wanted = value or " or ".join(kind or ["more text"])
            raise NetlistError(f"{self.path}:{token[2]}: cannot parse, expected {wanted} before {token[1]!r}")
        self.position += 1
        return token

    def integer(self):
        return int(self.take(kind=["number"])[1])

    def select(self):
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return high, low

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                item = self.expression()
                self.take("}")
                self.take("}")
                return ("repeat", count, item)
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                items.append(self.expression())
            self.take("}")
            return ("concat", items)
        if kind == "number":
            self.take()
            size = value.split("'")[0] if "'" in value else ""
            return ("const", int(size) if size else 1)
        if kind in ("name", "escaped") and value not in KEYWORDS:
            self.take()
            if self.peek()[1] == "[":
                high, low = self.select()
                return ("ref", value, high, low)
            return ("ref", value, None, None)
        raise NetlistError(f"{self.path}:{line}: cannot parse expression at {value!r}")

    def names(self):
        found = [self.take(kind=["name", "escaped"])[1]]
        while self.peek()[1] == ",":
            self.take(",")
            found.append(self.take(kind=["name", "escaped"])[1])
        return found

    def declaration(self, module):
        self.take()
        while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        bus = self.select() if self.peek()[1] == "[" else None
        for name in self.names():
            if bus:
                module.ranges[name] = bus
        self.take(";")

    def instance(self, module):
        _, cell, line = self.take(kind=["name", "escaped"])
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        while True:
            _, name, line = self.take(kind=["name", "escaped"])
            if self.peek()[1] == "[":
                raise NetlistError(f"{self.path}:{line}: cannot parse the instance array {name}")
            self.take("(")
            connections = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise NetlistError(f"{self.path}:{line}: {name} connects by position, which cannot be checked")
                self.take(".")
                pin = self.take(kind=["name", "escaped"])[1]
                self.take("(")
                connections[pin] = self.expression() if self.peek()[1] != ")" else ("concat", [])
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, connections, line))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def module(self):
        _, _, line = self.take("module")
        module = Module(self.take(kind=["name", "escaped"])[1], line)
        module.source = self.path
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: cannot parse the parameters of module {module.name}")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.take()
                    while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
                        self.take()
                    bus = self.select() if self.peek()[1] == "[" else None
                    name = self.take(kind=["name", "escaped"])[1]
                    if bus:
                        module.ranges[name] = bus
                else:
                    name = self.take(kind=["name", "escaped"])[1]
                module.ports.append(name)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"{self.path}:{line}: module {module.name} has no endmodule")
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right, line))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{line}: cannot parse statement at {value!r}")

    def netlist(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: cannot parse {self.peek()[1]!r} outside a module")
            module = self.module()
            if module.name in modules:
                raise NetlistError(f"{self.path}:{module.line}: module {module.name} is defined twice")
            modules[module.name] = module
        return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        if first is not None and second is not None:
            self.parent[self.find(first)] = self.find(second)


def flatten(modules, top, cells):
    nets = Nets()
    leaves = []

    def walk(module, path, stack):
        for cell, name, connections, line in module.instances:
            if cell in modules and cell not in cells:
                child = modules[cell]
                if cell in stack:
                    raise NetlistError(f"{module.source}:{line}: module {cell} instantiates itself")
                inner = f"{path}{name}/"
                for pin, expression in connections.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{module.source}:{line}: {name} connects {pin}, which {cell} has not")
                    outside = module.bits(expression, path, line)
                    inside = child.bits(("ref", pin, None, None), inner, line)
                    if outside and len(outside) != len(inside):
                        raise NetlistError(f"{module.source}:{line}: {name}.{pin} has {len(outside)} bits for {len(inside)}")
                    for first, second in zip(outside, inside):
                        nets.join(first, second)
                walk(child, inner, stack | {cell})
            else:
                pins = {pin: module.bits(expression, path, line) for pin, expression in connections.items()}
                leaves.append((cell, path + name, pins, module.source, line))
        for left, right, line in module.assigns:
            left_bits = module.bits(left, path, line)
            right_bits = module.bits(right, path, line)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.source}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                nets.join(first, second)

    walk(modules[top], "", {top})
    return nets, leaves


def net_name(bit):
    path, name, index = bit
    return path + name + ("" if index is None else f"[{index}]")


def clock_nets(top, nets, leaves, cells, ports):
    loads = defaultdict(list)
    for cell, name, pins, _, _ in leaves:
        info = cells.get(cell)
        if not info:
            continue
        for pin, bits in pins.items():
            if pin in info.buses:
                continue
            if len(bits) > 1:
                raise NetlistError(f"{name}.{pin} of {cell} is one bit wide but gets {len(bits)}")
            if bits and bits[0] is not None and info.direction.get(pin) == "input":
                loads[nets.find(bits[0])].append((info, pin, pins))

    # forward from the clock ports through buffers, inverters and clock gates
    reached = set()
    queue = deque()
    for port in ports:
        if port not in top.ports:
            raise NetlistError(f"the top module {top.name} has no clock port {port}")
        root = nets.find(("", port, None))
        reached.add(root)
        queue.append(root)
    children = defaultdict(set)
    sinks = set()
    while queue:
        net = queue.popleft()
        for info, pin, pins in loads[net]:
            if pin in info.clock:
                sinks.add(net)
            target = info.through.get(pin)
            if target and pins.get(target) and pins[target][0] is not None:
                child = nets.find(pins[target][0])
                children[net].add(child)
                if child not in reached:
                    reached.add(child)
                    queue.append(child)

    # keep the nets that lead on to a clock pin
    parents = defaultdict(set)
    for net, targets in children.items():
        for child in targets:
            parents[child].add(net)
    clocked = set(sinks)
    queue = deque(sinks)
    while queue:
        for parent in parents[queue.popleft()]:
            if parent not in clocked:
                clocked.add(parent)
                queue.append(parent)
    return clocked, len(sinks)


def check(netlist, approved, cells, top_name, ports):
    modules = Parser(Path(netlist).read_text(), netlist).netlist()
    if not modules:
        raise NetlistError(f"{netlist}: no module")
    used = {cell for module in modules.values() for cell, _, _, _ in module.instances}
    if top_name:
        if top_name not in modules:
            raise NetlistError(f"{netlist}: no module {top_name}")
        top = top_name
    else:
        candidates = [name for name in modules if name not in used and name not in cells]
        if len(candidates) != 1:
            raise NetlistError(f"{netlist}: cannot tell the top module among {' '.join(sorted(candidates)) or 'none'}")
        top = candidates[0]
    nets, leaves = flatten(modules, top, cells)
    if not leaves:
        raise NetlistError(f"{netlist}: no cell instance at all")
    for cell in WIDE_CELLS:
        if cell not in cells or not cells[cell].output():
            raise NetlistError(f"no Liberty pins for {cell}")

    offences = []
    for cell, name, _, source, line in leaves:
        if cell in approved or cell in MACROS or fnmatch.fnmatchcase(cell, FILL):
            continue
        offences.append(f"{source}:{line}: {name} ({cell}) is not on the approved list")

    clocked, sinks = clock_nets(modules[top], nets, leaves, cells, ports)
    wide = 0
    for cell, name, pins, source, line in leaves:
        if cell not in WIDE_CELLS:
            continue
        wide += 1
        bits = pins.get(cells[cell].output()) or [None]
        if bits[0] is None:
            offences.append(f"{source}:{line}: {name} ({cell}) drives no net")
        elif nets.find(bits[0]) not in clocked:
            offences.append(f"{source}:{line}: {name} ({cell}) drives {net_name(bits[0])}, which is not a clock net")
    return offences, len(leaves), wide, sinks


def read_approved(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    if not names:
        raise NetlistError(f"{path}: the approved list is empty")
    return names


def main():
    parser = argparse.ArgumentParser(description="Hold a gate-level netlist to the approved cell list.")
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("approved", help="approved list, one cell a line (build/kit/approved_cells.txt)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty for pin directions (default: the *typ_1p20V_25C.lib views beside the approved list)")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--clock-port", action="append", dest="ports", help="clock port (default: test_clk, apb_pclk)")
    arguments = parser.parse_args()
    try:
        approved = read_approved(arguments.approved)
        liberty = arguments.liberty or sorted(str(path) for path in (Path(arguments.approved).parent / "lib").glob("*typ_1p20V_25C.lib"))
        if not liberty:
            raise NetlistError(f"no Liberty view beside {arguments.approved}")
        cells = read_liberty(liberty)
        offences, instances, wide, sinks = check(arguments.netlist, approved, cells, arguments.top, arguments.ports or CLOCK_PORTS)
    except (NetlistError, OSError) as error:
        print(f"check_cells: error: {error}", file=sys.stderr)
        return 2
    for offence in offences:
        print(offence)
    if offences:
        print(f"check_cells: FAIL, {len(offences)} offences in {instances} instances", file=sys.stderr)
        return 1
    print(f"check_cells: PASS, {instances} instances on the approved list, {wide} 16x cells all on clock nets "
          f"({sinks} nets feed clock pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
