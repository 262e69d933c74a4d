# Gate-level netlists for the functional ECO

import gzip
import hashlib
import random
import re
import sys

sys.setrecursionlimit(1000000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if name in cells:
                continue
            cell = Cell(name)
            area = re.search(r"\n\s*area\s*:\s*([\d.]+)", chunk)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\n\s*ff\s*\(", chunk):
                cell.kind = "ff"
            elif "clock_gating_integrated_cell" in chunk:
                cell.kind = "icg"
            elif re.search(r"\n\s*latch\s*\(", chunk):
                cell.kind = "latch"
            elif re.search(r"\n\s*bus\s*\(", chunk) or "memory" in chunk[:2000]:
                cell.kind = "macro"
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                    cell.outputs[pin] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin)
            for bus, body in re.findall(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus] = None
                elif direction:
                    cell.inputs.append(bus)
            if cell.kind == "comb" and (not cell.outputs or any(f is None for f in cell.outputs.values())):
                cell.kind = "macro"
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhH][0-9a-fA-F]+|[.(){},:\[\]]|\d+")


def clean(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output"):
                body = statement.split(None, 1)[1]
                bus = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", body)
                names = []
                if bus:
                    high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for base in rest.split(","):
                        base = clean(base.strip())
                        step = -1 if high >= low else 1
                        names += ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
                else:
                    names = [clean(name.strip()) for name in body.split(",")]
                (self.inputs if head == "input" else self.outputs).extend(names)
                continue
            tokens = TOKEN.findall(statement)
            cell, name = tokens[0], clean(tokens[1])
            instance = Instance(name, cell)
            position = 3
            while position < len(tokens):
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(clean(token))
                    position += 1
                instance.pins[pin] = nets[0] if len(nets) == 1 else (nets or None)
                position += 1
            self.instances[name] = instance

    def connect(self, cells):
        self.cells = cells
        for name in self.inputs:
            self.driver[name] = ("PORT", name)
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            for pin, nets in instance.pins.items():
                bits = nets if isinstance(nets, list) else [nets]
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    key = pin if not isinstance(nets, list) else (pin, index)
                    if cell is not None and pin in cell.outputs:
                        self.driver[net] = (instance.name, key)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, key))


# Signatures

def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, held_low=("scan_en",), boundary=random_word):
        self.netlist = netlist
        self.values = {}
        self.functions = {}
        self.held_low = set(held_low)
        self.boundary = boundary

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            cell = self.netlist.cells[cell_name]
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def value(self, net):
        known = self.values.get(net)
        if known is not None:
            return known
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            owner, pin = driver
            if owner == "PORT":
                self.values[current] = 0 if pin in self.held_low else self.boundary("P:" + pin)
                stack.pop()
                continue
            instance = self.netlist.instances[owner]
            cell = self.netlist.cells[instance.cell]
            if cell.kind != "comb":
                self.values[current] = self.boundary("S:%s:%s" % (owner, pin))
                stack.pop()
                continue
            missing = [instance.pins[name] for name in cell.inputs
                       if instance.pins.get(name) is not None and instance.pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values.get(instance.pins.get(name), 0) for name in cell.inputs}
            self.values[current] = self.function(instance.cell, pin)(inputs)
            stack.pop()
        return self.values[net]
