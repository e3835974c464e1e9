import re
from collections import defaultdict, deque
from pathlib import Path

GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\s*direction\s*:\s*"?(input|output|inout)')
FUNCTION = re.compile(r'\s*function\s*:\s*"([^"]*)"')
CONNECTION = re.compile(r'\.\s*(\w+)\s*\(([^()]*)\)')
DECLARATION = re.compile(r'(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', re.S)


class Cell:
    def __init__(self):
        self.pins = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def inverting(self, pin):
        return self.functions.get(pin, "").replace("(", "").startswith("!")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = port = None
        depth = cell_depth = port_depth = 0
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell())
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell and port is None:
                    port = name.split("[")[0]
                    port_depth = depth
                elif kind in ("ff", "latch", "statetable", "memory") and cell:
                    cell.sequential = True
            elif cell and "clock_gating_integrated_cell" in line:
                cell.sequential = True
            elif cell and port:
                direction = DIRECTION.match(line)
                if direction:
                    cell.pins[port] = direction.group(1)
                function = FUNCTION.match(line)
                if function:
                    cell.functions[port] = function.group(1)
            depth += line.count("{") - line.count("}")
            if port and depth <= port_depth:
                port = None
            if cell and depth <= cell_depth:
                cell = None
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            return [bit for item in split_items(text[1:-1]) for bit in self.expand(item)]
        if re.match(r"\d*'[bhd]", text) or re.match(r"^\d+$", text):
            return [None]
        name = net_name(text)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.fullmatch(statement)
            if declaration:
                kind, bus, high, low, names = declaration.groups()
                for name in split_items(names):
                    name = net_name(name)
                    if bus:
                        self.buses[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in self.expand(name):
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                for lhs, rhs in zip(self.expand(target), self.expand(source)):
                    self.add(f"assign {lhs}", "buffer", {"A": [rhs], "X": [lhs]})
                continue
            header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not header:
                raise ValueError(f"cannot read: {statement[:80]}")
            cell, name, pins = header.groups()
            if cell not in self.cells:
                raise ValueError(f"no library cell {cell} for {name}")
            self.add(net_name(name), cell, {pin: self.expand(net) for pin, net in CONNECTION.findall(pins)})
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def add(self, name, cell, pins):
        if cell == "buffer":
            library = Cell()
            library.pins = {"A": "input", "X": "output"}
            library.functions = {"X": "A"}
            self.cells.setdefault("buffer", library)
        self.instances[name] = (cell, pins)
        directions = self.cells[cell].pins
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def sequential(self, instance):
        return instance != "port" and self.cell_of(instance).sequential

    def outputs(self, instance):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if self.cells[cell].pins.get(pin) == "output" for net in nets if net]

    def inputs(self, instance, only=None):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if self.cells[cell].pins.get(pin) == "input"
                and (only is None or pin in only) for net in nets if net]

    def fanout(self, nets):
        """sequential pins and ports reached from nets through logic"""
        reached = set()
        seen = set(nets)
        queue = deque(nets)
        while queue:
            for instance, pin in self.loads.get(queue.popleft(), []):
                if instance == "port" or self.sequential(instance):
                    reached.add((instance, pin))
                    continue
                for net in self.outputs(instance):
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
        return reached

    def fanin(self, nets):
        """sequential instances and ports that reach nets through logic"""
        reached = set()
        seen = set(nets)
        queue = deque(nets)
        while queue:
            driver = self.drivers.get(queue.popleft())
            if driver is None:
                continue
            instance, pin = driver
            if instance == "port" or self.sequential(instance):
                reached.add(driver)
                continue
            for net in self.inputs(instance):
                if net not in seen:
                    seen.add(net)
                    queue.append(net)
        return reached


def split_items(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        items.append(current)
    return [item.strip() for item in items]
