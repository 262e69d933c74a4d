#!/usr/bin/env python3
# Metal-only patch of the final netlist from spare cells

import argparse
import collections
import itertools
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import MASK, WIDTH, Netlist, Simulator, random_word, read_liberty  # noqa: E402
from eco_patch import Formula, boundary_key, gate_of, parse_function, smt_of  # noqa: E402

SPARE = re.compile(r"^spare_i(\d+)_([a-z0-9]+(?:_x\d)?)_(\d+)$")
LOGIC_KINDS = ["inv_x1", "nand2", "nor2", "nand3", "nor3", "aoi21", "oai21", "aoi22", "oai22", "xor2"]
POOL_DEPTH = 6
MAX_SUPPORT = 4
BEAM = 16
MAX_ROUNDS = 60


def fail(message):
    print("FAIL: spare_map cannot run: " + message)
    sys.exit(2)


def popcount(word):
    return bin(word).count("1")


# Places of the base's cells
def read_places(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not (section and units):
        fail(f"{path} is not a placed DEF")
    scale = float(units.group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return places


# Nets with wires or vias above M4
# A change below M5 must not touch them, because rerouting a net removes
# its old wires.
HIGH = re.compile(r"\b(?:M[5-9] |VIA(?:45|56|67|78|89))")


def read_high_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no routed nets")
    high = set()
    for entry in section.group(1).split("\n    - ")[1:]:
        if HIGH.search(entry):
            high.add(entry.split(None, 1)[0].replace("\\", ""))
    return high


# Spare cells by island and kind
class Spares:
    def __init__(self, base, places):
        self.free = collections.defaultdict(list)
        self.centre = {}
        members = collections.defaultdict(list)
        for name, instance in base.instances.items():
            match = SPARE.match(name)
            if not match or match.group(2) == "tie":
                continue
            island, kind = int(match.group(1)), match.group(2)
            self.free[(island, kind)].append(name)
            members[island].append(places[name])
        for island, points in members.items():
            self.centre[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for names in self.free.values():
            names.sort()
        self.masters = {}
        for (island, kind), names in self.free.items():
            self.masters[kind] = base.instances[names[0]].cell

    def holds(self, kinds):
        need = collections.Counter(kinds)
        return any(all(len(self.free[(island, kind)]) >= count for kind, count in need.items()) for island in self.centre)

    def nearest(self, kinds, points):
        need = collections.Counter(kinds)
        best = None
        for island, (x, y) in self.centre.items():
            if any(len(self.free[(island, kind)]) < count for kind, count in need.items()):
                continue
            distance = sum(abs(x - px) + abs(y - py) for px, py in points)
            if best is None or distance < best[0]:
                best = (distance, island)
        if best is None:
            fail("no island holds " + ", ".join(f"{count} {kind}" for kind, count in need.items()))
        return best[1]

    def take(self, island, kind):
        return self.free[(island, kind)].pop(0)

    def free_of(self, kind):
        return [name for (island, each), names in self.free.items() if each == kind for name in names]

    def remove(self, name):
        match = SPARE.match(name)
        self.free[(int(match.group(1)), match.group(2))].remove(name)


def spare_island(name):
    return int(SPARE.match(name).group(1))


def distance(point, points):
    return sum(abs(point[0] - x) + abs(point[1] - y) for x, y in points)


# Truth tables over a few variables
class Tables:
    def __init__(self, count):
        self.count = count
        self.rows = 1 << count
        self.full = (1 << self.rows) - 1
        self.variables = []
        for index in range(count):
            word = 0
            for row in range(self.rows):
                if row >> index & 1:
                    word |= 1 << row
            self.variables.append(word)


def gate_kinds(cells, masters):
    kinds = {}
    for kind in LOGIC_KINDS:
        cell = cells[masters[kind]]
        (pin, function), = cell.outputs.items()
        tree = parse_function(function)
        kinds[kind] = (cell.inputs, pin, tree)
    return kinds


def gate_kinds_single(cells, master):
    (pin, function), = cells[master].outputs.items()
    return pin, parse_function(function)


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate(tree[1], values, full)
    words = [evaluate(term, values, full) for term in tree[1]]
    result = words[0]
    for word in words[1:]:
        result = result & word if kind == "and" else result | word
    return result


# Smallest spare circuit for a truth table
# Circuits of one and two gates are searched in full; larger functions are
# built as a NAND-NAND sum of products with inverters.
def synthesize(tables, on, care, kinds):
    full = tables.full
    signals = [("var", index) for index in range(tables.count)]
    words = list(tables.variables)

    def matches(word):
        return (word ^ on) & care == 0

    for index, word in enumerate(words):
        if matches(word):
            return [], ("var", index)

    def gates_over(pool_words, pool_signals, must=None):
        for kind, (inputs, _, tree) in kinds.items():
            for chosen in itertools.permutations(range(len(pool_words)), len(inputs)):
                if must is not None and must not in chosen:
                    continue
                if len(inputs) > 1 and kind != "xor2" and chosen != tuple(sorted(chosen)) and kind in ("nand2", "nor2", "nand3", "nor3"):
                    continue
                values = {pin: pool_words[position] for pin, position in zip(inputs, chosen)}
                yield kind, [pool_signals[position] for position in chosen], evaluate(tree, values, full)

    level_one = list(gates_over(words, signals))
    for kind, chosen, word in level_one:
        if matches(word):
            return [(kind, chosen)], ("gate", 0)
    for kind, chosen, word in level_one:
        pool_words = words + [word]
        pool_signals = signals + [("gate", 0)]
        for second, inputs, result in gates_over(pool_words, pool_signals, must=len(words)):
            if matches(result):
                return [(kind, chosen), (second, inputs)], ("gate", 1)

    # Sum of products
    gates = []

    def add(kind, inputs):
        gates.append((kind, inputs))
        return ("gate", len(gates) - 1)

    inverted = {}

    def literal(index, polarity):
        if polarity:
            return ("var", index)
        if index not in inverted:
            inverted[index] = add("inv_x1", [("var", index)])
        return inverted[index]

    def nand(signals_in):
        while len(signals_in) > 3:
            head = add("nand3", signals_in[:3])
            signals_in = [add("inv_x1", [head])] + signals_in[3:]
        return add({1: "inv_x1", 2: "nand2", 3: "nand3"}[len(signals_in)], signals_in)

    cubes = prime_cover(tables, on & care, care)
    if not cubes:
        fail("a patch function is constant, which the islands' low ties cannot hold high")
    products = [nand([literal(index, polarity) for index, polarity in cube]) for cube in cubes]
    while len(products) > 3:
        head = nand(products[:3])
        products = [add("inv_x1", [head])] + products[3:]
    output = nand(products) if len(products) > 1 else add("inv_x1", products)
    return gates, output


# Mapping by the synthesis tool
# The function goes to the tool as a sum of products over its support, with
# every cell but the island kinds left out, and the netlist comes back as
# gates over the support.
class Mapper:
    def __init__(self, command, libs, masters):
        self.command = command
        self.libs = [lib for lib in libs if "_LVT_" in lib and "_SEQ_" not in lib]
        self.kind_of = {master: kind for kind, master in masters.items() if kind in LOGIC_KINDS + ["buf_x2"]}
        self.work = tempfile.mkdtemp(prefix="spare_map_")
        self.count = 0

    def map(self, tables, on, care):
        cubes = prime_cover(tables, on & care, care)
        if not cubes:
            fail("a patch function is constant 0, which needs no gate but a low tie")
        terms = []
        for cube in cubes:
            if not cube:
                fail("a patch function is constant 1, which the islands' low ties cannot hold")
            terms.append("(" + " & ".join(("v%d" % index) if polarity else ("~v%d" % index) for index, polarity in cube) + ")")
        self.count += 1
        source = os.path.join(self.work, "patch%d.v" % self.count)
        netlist = os.path.join(self.work, "patch%d_mapped.v" % self.count)
        ports = ", ".join("input v%d" % index for index in range(tables.count))
        with open(source, "w") as handle:
            handle.write("module patch(%s, output y);\n  assign y = %s;\nendmodule\n" % (ports, " | ".join(terms)))
        result = subprocess.run(self.command.split() + ["patch", source, netlist, " ".join(self.kind_of)] + self.libs,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist):
            fail("the mapping of a patch function failed: " + (result.stderr or result.stdout)[-400:])
        return self.read(netlist, tables.count)

    def read(self, path, count):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        drivers = {}
        cells = []
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
            if cell in ("module", "input", "output", "wire"):
                continue
            if cell not in self.kind_of:
                fail(f"the mapping used {cell}, which no island holds")
            pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
            cells.append((self.kind_of[cell], {pin: net.strip() for pin, net in pins.items()}))
        aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
        return cells, aliases


def from_mapped(mapped, kinds, count):
    cells, aliases = mapped
    outputs = {}
    for index, (kind, pins) in enumerate(cells):
        outputs[pins[kinds[kind][1]]] = index
    order = []
    placed = {}

    def signal(net):
        net = aliases.get(net, net)
        match = re.fullmatch(r"v(\d+)", net)
        if match and int(match.group(1)) < count:
            return ("var", int(match.group(1)))
        if net not in outputs:
            fail(f"the mapped patch reads {net}, which nothing drives")
        index = outputs[net]
        if index not in placed:
            kind, pins = cells[index]
            inputs = [signal(pins[pin]) for pin in kinds[kind][0]]
            order.append((kind, inputs))
            placed[index] = len(order) - 1
        return ("gate", placed[index])

    output = signal("y")
    return order, output


def build_function(tables, on, care, kinds, mapper):
    if mapper is None:
        return synthesize(tables, on, care, kinds)
    for index, word in enumerate(tables.variables):
        if (word ^ on) & care == 0:
            return [], ("var", index)
    return from_mapped(mapper.map(tables, on, care), kinds, tables.count)


def prime_cover(tables, on, care):
    """Greedy cover of the on-set by prime cubes, with the off-care set as don't care."""
    count = tables.count
    dont_care = tables.full & ~care
    cubes = []
    remaining = on
    while remaining:
        row = (remaining & -remaining).bit_length() - 1
        cube = [(index, bool(row >> index & 1)) for index in range(count)]
        for index in range(count):
            trial = [literal for literal in cube if literal[0] != index]
            if cube_word(tables, trial) & ~(on | dont_care) & tables.full == 0:
                cube = trial
        cubes.append(cube)
        remaining &= ~cube_word(tables, cube)
    return cubes


def cube_word(tables, cube):
    word = tables.full
    for index, polarity in cube:
        word &= tables.variables[index] if polarity else ~tables.variables[index]
    return word & tables.full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--edits", required=True, help="metal edits for the layout")
    parser.add_argument("--report", required=True, help="used spares and changed registers")
    parser.add_argument("--scope", nargs="+", default=["u_core_regs.", "u_decoder.u_output.", "u_csr."],
                        help="name prefixes of the registers proved one by one")
    parser.add_argument("--held-low", nargs="*", default=["scan_en"])
    parser.add_argument("--mapper", help="command that maps a function onto the island kinds; "
                        "without it the script's own sum of products is used")
    arguments = parser.parse_args()

    for path in [arguments.base, arguments.new, arguments.def_file] + arguments.libs:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    print("spare_map: reading the cells, both netlists and the base placement")
    cells = read_liberty(arguments.libs)
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    for netlist in (base, new):
        unknown = {instance.cell for instance in netlist.instances.values() if instance.cell not in cells}
        if unknown:
            fail("cells without a Liberty view: " + " ".join(sorted(unknown)))
        netlist.connect(cells)
    places = read_places(arguments.def_file)
    missing = [name for name in base.instances if name not in places]
    if missing:
        fail(f"{len(missing)} cells of the netlist are not placed in the DEF, {missing[0]} first")
    spares = Spares(base, places)
    high_nets = read_high_nets(arguments.def_file)
    print(f"spare_map: {len(high_nets)} nets have wires above M4 and are left alone")
    print(f"spare_map: {sum(len(names) for names in spares.free.values())} spares in {len(spares.centre)} islands")
    held = set(arguments.held_low)
    edits = []
    report = []
    net_count = [0]

    def new_net(hint):
        net_count[0] += 1
        name = f"metal_{re.sub(r'[^A-Za-z0-9]+', '_', hint).strip('_')}_{net_count[0]}"
        edits.append(("net", name))
        base.driver.pop(name, None)
        return name

    def move(owner, pin, net):
        old = base.instances[owner].pins.get(pin)
        if old is not None and old in base.loads:
            base.loads[old] = [load for load in base.loads[old] if load != (owner, pin)]
        base.instances[owner].pins[pin] = net
        cell = cells[base.instances[owner].cell]
        if pin in cell.outputs:
            base.driver[net] = (owner, pin)
        else:
            base.loads.setdefault(net, []).append((owner, pin))
        edits.append(("connect", owner, pin, net))

    # Tie swaps
    # A metal revision bit moves from its low tie to the high tie beside it.
    for name, instance in sorted(base.instances.items()):
        if not name.endswith(".u_low") or name not in new.instances:
            continue
        high = name[:-len("u_low")] + "u_high"
        if high not in base.instances or high not in new.instances:
            continue
        low_net = base.instances[name].pins.get("L")
        new_low = new.instances[name].pins.get("L")
        new_high = new.instances[high].pins.get("H")
        if not (low_net and base.loads.get(low_net)) or not new_high or not new.loads.get(new_high) or new.loads.get(new_low):
            continue
        # The high tie's own net, which has no load, takes the bit's loads
        net = base.instances[high].pins.get("H")
        if net is None:
            net = new_net(high + "_H")
            move(high, "H", net)
        for owner, pin in list(base.loads[low_net]):
            move(owner, pin, net)
        report.append(("tie_swap", name, high, net))
        print(f"spare_map: {name} gives way to {high}")

    base_sim = Simulator(base, held)
    new_sim = Simulator(new, held)
    formula = Formula(cells)

    def registers(netlist):
        return {name: instance for name, instance in netlist.instances.items() if cells[instance.cell].kind == "ff"}

    base_registers = registers(base)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(base_registers))
    print(f"spare_map: {len(base_registers)} registers in the base, {len(added)} new: {' '.join(added)}")

    def enable_word(netlist, sim, instance):
        gate = gate_of(netlist, instance)
        return MASK if gate is None else sim.value(gate.pins["ENA"]) | sim.value(gate.pins["SE"])

    def next_word(netlist, sim, instance):
        enable = enable_word(netlist, sim, instance)
        hold = ~sim.value(instance.pins["QN"]) & MASK
        return (enable & sim.value(instance.pins["D"])) | (~enable & hold & MASK)

    def next_formula(tag, netlist, instance):
        gate = gate_of(netlist, instance)
        data = formula.net(tag, netlist, instance.pins["D"], held)
        hold = "(not %s)" % formula.boundary(boundary_key(instance.name, "QN"))
        if gate is None:
            return data
        enable = "(or %s %s)" % (formula.net(tag, netlist, gate.pins["ENA"], held),
                                 formula.net(tag, netlist, gate.pins["SE"], held))
        return "(ite %s %s %s)" % (enable, data, hold)

    # Changed registers
    changed = []
    proved = []
    for name, instance in sorted(new_registers.items()):
        if name not in base_registers:
            continue
        if next_word(new, new_sim, instance) != next_word(base, base_sim, base_registers[name]):
            changed.append(name)
        elif name.startswith(tuple(arguments.scope)):
            proved.append(name)
    print(f"spare_map: {len(changed)} registers differ on random words, {len(proved)} more to prove")
    answers = formula.decide(["(distinct %s %s)" % (next_formula("N", new, new_registers[name]),
                                                    next_formula("F", base, base_registers[name])) for name in proved])
    if "unknown" in answers:
        fail(f"the solver left {answers.count('unknown')} registers undecided")
    changed += [name for name, answer in zip(proved, answers) if answer == "sat"]
    changed.sort()
    for name in changed:
        if (gate_of(new, new_registers[name]) is None) != (gate_of(base, base_registers[name]) is None):
            fail(f"{name} moves between a gated and a free clock")
    print(f"spare_map: {len(changed)} registers change their next state: {' '.join(changed)}")

    # Added registers take spare flip-flops
    # The flop nearest to the registers that feed its data keeps its clock,
    # scan enable and chain place; its output is the chain net.
    flop_of = {}
    for name in added:
        instance = new_registers[name]
        if gate_of(new, instance) is not None:
            fail(f"added register {name} sits behind a clock gate, and spare flops are on the free clock")
        sources = [new.driver[net][0] for net in cone_registers(new, cells, instance.pins["D"])]
        points = [places[owner] for owner in sources if owner in places]
        for candidate in sorted(spares.free_of("flop"), key=lambda spare: distance(places[spare], points)):
            if base.instances[candidate].pins["QN"] not in high_nets:
                flop = candidate
                break
        else:
            fail(f"every free spare flop's output net has wires above M4, so none can take {name}")
        island = spare_island(flop)
        spares.remove(flop)
        flop_of[name] = flop
        report.append(("flop", name, flop, island))
        print(f"spare_map: {name} takes {flop} in island {island}")

    # Patch each register at its data pin
    # A patch is searched on simulation words and then proved. Random words
    # seldom reach a change behind a wide address compare, so each failed
    # proof adds its counterexample to the words, and the search goes on.
    kinds = gate_kinds(cells, spares.masters)
    kinds["buf_x2"] = (cells[spares.masters["buf_x2"]].inputs,) + gate_kinds_single(cells, spares.masters["buf_x2"])
    mapper = Mapper(arguments.mapper, arguments.libs, spares.masters) if arguments.mapper else None
    targets = [(name, base_registers[name]) for name in changed] + [(name, None) for name in added]
    for name, base_instance in targets:
        new_instance = new_registers[name]
        forced = [] if base_instance is None else [("net", base_instance.pins["D"])]
        own = [("flop", added_name) for added_name in added]
        forced += [signal for signal in own if signal[1] == name]
        patterns = Patterns(formula)
        difference = difference_query(formula, base, new, held, new_instance, base_instance)
        for model in formula_models(formula, difference, 8):
            patterns.add(model)
        pool = candidate_pool(base, new, cells, base_sim, new_sim, base_instance, new_instance)
        pool = [signal for signal in pool if signal[1] not in high_nets]
        pool += [signal for signal in own if signal not in forced]
        if base_instance is not None and base_instance.pins["D"] in high_nets:
            fail(f"the data net of {name} has wires above M4")
        copies = NewCones(base, new, cells, base_sim, new_sim, added, high_nets)
        pool += copies.candidates(new_instance.pins["D"], {signal[1] for signal in pool if signal[0] == "net"})
        print(f"spare_map: {name}: {len(pool)} candidate signals")
        found = None
        for round_number in range(1, MAX_ROUNDS + 1):
            base_words = Simulator(base, held, patterns.word)
            new_words = Simulator(new, held, patterns.word)
            target = new_words.value(new_instance.pins["D"])
            care = MASK if base_instance is None else enable_word(base, base_words, base_instance)

            def word_of(signal):
                if signal[0] == "flop":
                    return patterns.word("S:%s:QN" % signal[1])
                if signal[0] == "new":
                    return new_words.value(signal[1])
                return base_words.value(signal[1])

            # Base nets alone first, then copies of the new cone as well
            support = greedy_support([signal for signal in pool if copies.cost(signal) == 0], forced, word_of, target, care,
                                     copies.cost)
            if support is None:
                support = greedy_support(pool, forced, word_of, target, care, copies.cost)
            table = truth_table(support, word_of, target, care) if support else None
            if table is None:
                break
            on, table_care, count = table
            gates, output = build_function(Tables(count), on, table_care, kinds, mapper)
            described = ", ".join(signal_name(signal, flop_of, base) for signal in support)
            model = prove_patch(formula, base, new, held, new_instance, base_instance, support, gates, output, kinds, copies)
            if model is None:
                print(f"spare_map: {name}: round {round_number}, {len(gates)} gates over {described} proved")
                found = (support, gates, output)
                break
            print(f"spare_map: {name}: round {round_number}, {len(gates)} gates over {described} differ, {patterns.count} words")
            patterns.add(model)
        if found is None:
            fail(f"no patch of at most {MAX_SUPPORT} signals beside the old data was found for {name}")
        support, gates, output = found
        described = ", ".join(signal_name(signal, flop_of, base) for signal in support)
        print(f"spare_map: {name} takes {len(gates)} spare gates over {described}")

        # Spares nearest to the pins that the patch joins
        owner = base_instance.name if base_instance is not None else flop_of[name]
        points = [places[owner]]
        for signal in support:
            if signal[0] == "flop":
                points.append(places[flop_of[signal[1]]])
            else:
                driver = base.driver.get(signal[1], ("PORT", None))[0]
                if driver in places:
                    points.append(places[driver])
        def place_gates(gates_here, inputs_here, function, island=None):
            # One island where it holds every kind, else the nearest for each gate
            together = spares.holds([kind for kind, _ in gates_here]) if island is None else True
            if island is None and together:
                island = spares.nearest([kind for kind, _ in gates_here], points)
            nets = {}
            for index, (kind, inputs) in enumerate(gates_here):
                if not together:
                    island = spares.nearest([kind], points)
                spare = spares.take(island, kind)
                pins, pin_out, _ = kinds[kind]
                net = new_net(f"{name}_{kind}")
                joined = [inputs_here[signal[1]] if signal[0] == "var" else nets[signal[1]] for signal in inputs]
                for pin, input_net in zip(pins, joined):
                    move(spare, pin, input_net)
                move(spare, pin_out, net)
                nets[index] = net
                report.append(("gate", name, spare, island, kind, function, " ".join(joined), net))
            return nets

        # Copied cells of the new cone, each rebuilt from island kinds
        def make_gates(cell, pin, inputs, source):
            tables = Tables(len(inputs))
            tree = parse_function(cell.outputs[pin])
            on = evaluate(tree, {name: tables.variables[index] for index, name in enumerate(cell.inputs)}, tables.full)
            cell_gates, cell_output = build_function(tables, on, tables.full, kinds, mapper)
            if not cell_gates:
                return inputs[cell_output[1]]
            nets = place_gates(cell_gates, inputs, f"copy of {source} ({cell.name})")
            return nets[cell_output[1]]

        built = {}
        for signal in support:
            if signal[0] == "new":
                built[signal[1]] = copies.build(signal[1], make_gates, flop_of)
        support_nets = [resolve(("var", index), support, {}, flop_of, base, built) for index in range(len(support))]
        if gates:
            nets = place_gates(gates, support_nets, f"patch of {name}")
            data_net = nets[output[1]] if output[0] == "gate" else support_nets[output[1]]
        else:
            data_net = support_nets[output[1]]
        move(owner, "D", data_net)
        report.append(("data", name, owner, data_net))

    write_edits(arguments.edits, edits, arguments)
    with open(arguments.report, "w") as handle:
        handle.write(f"# Generated by scripts/spare_map.py from {arguments.base} and {arguments.new}\n")
        for row in report:
            handle.write("\t".join(str(field) for field in row) + "\n")
    used = sum(1 for row in report if row[0] in ("gate", "flop"))
    print(f"FIGURE metal_registers_changed {len(changed)}")
    print(f"FIGURE metal_registers_added {len(added)}")
    print(f"FIGURE metal_spares_used {used}")
    print(f"FIGURE metal_tie_swaps {sum(1 for row in report if row[0] == 'tie_swap')}")
    print(f"spare_map: wrote {arguments.edits} and {arguments.report}")


def signal_name(signal, flop_of, base):
    if signal[0] == "flop":
        return f"{flop_of[signal[1]]}/QN ({signal[1]} inverted)"
    return signal[1]


def resolve(signal, support, nets, flop_of, base, built=None):
    if signal[0] == "var":
        chosen = support[signal[1]]
        if chosen[0] == "flop":
            return base.instances[flop_of[chosen[1]]].pins["QN"]
        if chosen[0] == "new":
            return built[chosen[1]]
        return chosen[1]
    return nets[signal[1]]


# Cones of the new netlist, copied onto spares
# A net of the new cone that the base lacks is rebuilt gate by gate down to
# nets whose signatures the base has, registers and ports.
class NewCones:
    LIMIT = 16

    def __init__(self, base, new, cells, base_sim, new_sim, added, high):
        self.high = high
        self.base = base
        self.new = new
        self.cells = cells
        self.added = set(added)
        self.equal = {}
        by_word = collections.defaultdict(list)
        for net in base.driver:
            by_word[base_sim.value(net)].append(net)
        self.by_word = by_word
        self.new_sim = new_sim
        self.costs = {}
        self.built = {}

    def partner(self, net):
        if net not in self.equal:
            owner, pin = self.new.driver.get(net, ("PORT", None))
            found = None
            if owner == "PORT":
                found = ("net", net)
            elif owner in self.added:
                found = ("flop", owner)
            elif self.cells[self.new.instances[owner].cell].kind != "comb":
                if owner in self.base.instances:
                    found = ("net", self.base.instances[owner].pins[pin])
            else:
                word = self.new_sim.value(net)
                if 64 <= popcount(word) <= WIDTH - 64:
                    candidates = self.by_word.get(word, [])
                    if candidates:
                        found = ("net", candidates[0])
            if found is not None and found[0] == "net" and found[1] in self.high:
                found = None
            self.equal[net] = found
        return self.equal[net]

    def cost(self, signal):
        if signal[0] != "new":
            return 0
        return self.cone_cost(signal[1])

    def cone_cost(self, net):
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = self.LIMIT + 1
        if self.partner(net) is not None:
            self.costs[net] = 0
            return 0
        owner, _ = self.new.driver[net]
        if owner == "PORT" or self.cells[self.new.instances[owner].cell].kind != "comb":
            return self.costs[net]
        instance = self.new.instances[owner]
        total = 1
        for pin in self.cells[instance.cell].inputs:
            total += self.cone_cost(instance.pins[pin])
            if total > self.LIMIT:
                break
        self.costs[net] = min(total, self.LIMIT + 1)
        return self.costs[net]

    def candidates(self, root, known):
        found = []
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            owner, _ = self.new.driver.get(net, ("PORT", None))
            if owner == "PORT" or self.cells[self.new.instances[owner].cell].kind != "comb":
                continue
            cost = self.cone_cost(net)
            if 0 < cost <= self.LIMIT:
                found.append(("new", net))
            instance = self.new.instances[owner]
            stack.extend(instance.pins[pin] for pin in self.cells[instance.cell].inputs)
        return found

    def formula(self, formula, held, net):
        partner = self.partner(net)
        if partner is not None:
            if partner[0] == "flop":
                return formula.boundary(boundary_key(partner[1], "QN"))
            return formula.net("F", self.base, partner[1], held)
        owner, pin = self.new.driver[net]
        instance = self.new.instances[owner]
        cell = self.cells[instance.cell]
        tree = parse_function(cell.outputs[pin])
        return smt_of(tree, {name: self.formula(formula, held, instance.pins[name]) for name in cell.inputs})

    def build(self, net, make_gates, flop_of):
        """Return the base-side net of a new net, building its cone with make_gates."""
        if net in self.built:
            return self.built[net]
        partner = self.partner(net)
        if partner is not None:
            if partner[0] == "flop":
                return self.base.instances[flop_of[partner[1]]].pins["QN"]
            return partner[1]
        owner, pin = self.new.driver[net]
        instance = self.new.instances[owner]
        cell = self.cells[instance.cell]
        inputs = [self.build(instance.pins[name], make_gates, flop_of) for name in cell.inputs]
        self.built[net] = make_gates(cell, pin, inputs, owner)
        return self.built[net]


def cone_registers(netlist, cells, net):
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        owner, _ = netlist.driver.get(current, ("PORT", None))
        if owner == "PORT":
            continue
        instance = netlist.instances[owner]
        if cells[instance.cell].kind != "comb":
            found.append(current)
            continue
        stack.extend(instance.pins[pin] for pin in cells[instance.cell].inputs if instance.pins.get(pin))
    return found


# Base nets that a patch may read
# Nets of the old data's cone near the register, the base's equals of the
# new cone's nets, and the registers that either cone reads.
def candidate_pool(base, new, cells, base_sim, new_sim, base_instance, new_instance):
    pool = []
    seen = set()

    def offer(net):
        if net in seen or net is None:
            return
        seen.add(net)
        owner, _ = base.driver.get(net, ("PORT", None))
        if owner != "PORT" and cells[base.instances[owner].cell].kind in ("icg", "macro"):
            return
        word = base_sim.value(net)
        if word in (0, MASK):
            return
        pool.append(("net", net))

    if base_instance is not None:
        frontier = [base_instance.pins["D"]]
        for _ in range(POOL_DEPTH):
            following = []
            for net in frontier:
                offer(net)
                owner, _ = base.driver.get(net, ("PORT", None))
                if owner == "PORT" or cells[base.instances[owner].cell].kind != "comb":
                    continue
                instance = base.instances[owner]
                following += [instance.pins[pin] for pin in cells[instance.cell].inputs if instance.pins.get(pin)]
            frontier = following
        gate = gate_of(base, base_instance)
        if gate is not None:
            offer(gate.pins["ENA"])

    # Base equals of the new cone's nets, by signature
    by_word = collections.defaultdict(list)
    for net in base.driver:
        by_word[base_sim.value(net)].append(net)
    stack = [new_instance.pins["D"]]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for partner in by_word.get(new_sim.value(net), [])[:2]:
            offer(partner)
        owner, _ = new.driver.get(net, ("PORT", None))
        if owner == "PORT" or cells[new.instances[owner].cell].kind != "comb":
            continue
        instance = new.instances[owner]
        stack.extend(instance.pins[pin] for pin in cells[instance.cell].inputs if instance.pins.get(pin))
    return pool


# Support of a patch, by beam search
# Each step adds the signals that split the most pairs of words that agree
# on the support so far but differ in the new data, cheap signals first.
def greedy_support(pool, forced, word_of, target, care, cost):
    words = {signal: word_of(signal) for signal in pool + forced}

    def split(masks, word):
        return [part for mask in masks for part in (mask & word, mask & ~word & MASK) if part]

    def conflicts(masks):
        return sum(popcount(mask & target) * popcount(mask & ~target & MASK) for mask in masks)

    start = [care & MASK]
    for signal in forced:
        start = split(start, words[signal])
    beam = [(conflicts(start), 0, list(forced), start)]
    for _ in range(MAX_SUPPORT + 1):
        done = [entry for entry in beam if entry[0] == 0]
        if done:
            return min(done, key=lambda entry: (len(entry[2]), entry[1]))[2]
        if len(beam[0][2]) >= len(forced) + MAX_SUPPORT:
            break
        following = {}
        for before, spent, support, masks in beam:
            for signal in pool:
                if signal in support:
                    continue
                after_masks = split(masks, words[signal])
                after = conflicts(after_masks)
                if after >= before:
                    continue
                key = tuple(sorted(map(str, support + [signal])))
                score = (after, spent + cost(signal))
                if key not in following or score < following[key][:2]:
                    following[key] = (after, spent + cost(signal), support + [signal], after_masks)
        if not following:
            break
        beam = sorted(following.values(), key=lambda entry: (entry[0] * (1 + entry[1]), entry[1]))[:BEAM]
    return None


def truth_table(support, word_of, target, care):
    words = [word_of(signal) for signal in support]
    count = len(words)
    on = 0
    table_care = 0
    for row in range(1 << count):
        mask = care
        for index, word in enumerate(words):
            mask &= word if row >> index & 1 else ~word
            if not mask:
                break
        mask &= MASK
        if not mask:
            continue
        ones = mask & target
        if ones and ones != mask:
            return None
        table_care |= 1 << row
        if ones:
            on |= 1 << row
    return on, table_care, count


# Proof of a patch against the new netlist
def prove_patch(formula, base, new, held, new_instance, base_instance, support, gates, output, kinds, copies):
    symbols = []
    for signal in support:
        if signal[0] == "flop":
            symbols.append(formula.boundary(boundary_key(signal[1], "QN")))
        elif signal[0] == "new":
            symbols.append(copies.formula(formula, held, signal[1]))
        else:
            symbols.append(formula.net("F", base, signal[1], held))
    results = []

    def value(signal):
        return symbols[signal[1]] if signal[0] == "var" else results[signal[1]]

    for kind, inputs in gates:
        pins, _, tree = kinds[kind]
        results.append(smt_of(tree, {pin: value(signal) for pin, signal in zip(pins, inputs)}))
    patch = value(output)
    target = formula.net("N", new, new_instance.pins["D"], held)
    query = "(distinct %s %s)" % (patch, target)
    enable = enable_formula(formula, base, held, base_instance)
    if enable is not None:
        query = "(and %s %s)" % (enable, query)
    models = formula_models(formula, query, 1)
    return models[0] if models else None


def enable_formula(formula, base, held, base_instance):
    if base_instance is None:
        return None
    gate = gate_of(base, base_instance)
    if gate is None:
        return None
    return "(or %s %s)" % (formula.net("F", base, gate.pins["ENA"], held), formula.net("F", base, gate.pins["SE"], held))


def difference_query(formula, base, new, held, new_instance, base_instance):
    target = formula.net("N", new, new_instance.pins["D"], held)
    if base_instance is None:
        return "(distinct %s %s)" % (target, formula.boundary(boundary_key(new_instance.name, "QN")))
    query = "(distinct %s %s)" % (target, formula.net("F", base, base_instance.pins["D"], held))
    enable = enable_formula(formula, base, held, base_instance)
    return query if enable is None else "(and %s %s)" % (enable, query)


# Models of a query, each with every boundary value
def formula_models(formula, query, count):
    boundaries = {symbol: key for key, symbol in formula.symbols.items()
                  if isinstance(key, str) and re.fullmatch(r"b\d+", symbol)}
    names = " ".join(sorted(boundaries))
    models = []
    handle = tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False)
    with handle:
        handle.write("(set-option :timeout 60000)\n" + "\n".join(formula.lines) + "\n(assert %s)\n" % query)
    path = handle.name
    try:
        for _ in range(count):
            # Later models must differ from the earlier ones
            blocking = "".join("(assert (not (and %s)))\n" % " ".join(
                symbol if value else "(not %s)" % symbol for symbol, value in model.items()) for model in models)
            with open(path + ".run", "w") as run:
                run.write(open(path).read() + blocking + "(check-sat)\n(get-value (%s))\n" % names)
            output = subprocess.run(["z3", "-smt2", path + ".run"], capture_output=True, text=True, timeout=3600)
            verdict = output.stdout.split("\n", 1)[0].strip()
            if verdict == "unsat":
                break
            if verdict != "sat":
                fail("the solver gave '%s' on a patch query: %s" % (verdict, output.stderr[-300:] or output.stdout[-300:]))
            model = {symbol: value == "true" for symbol, value in re.findall(r"\((b\d+) (true|false)\)", output.stdout)}
            models.append(model)
    except FileNotFoundError:
        fail("z3 is not installed")
    finally:
        for name in (path, path + ".run"):
            if os.path.exists(name):
                os.unlink(name)
    return [{boundaries[symbol]: value for symbol, value in model.items()} for model in models]


# Simulation words with solver models in their low bits
class Patterns:
    def __init__(self, formula):
        self.models = []
        self.cache = {}

    @property
    def count(self):
        return len(self.models)

    def add(self, model):
        self.models.append(model)
        self.cache = {}

    def word(self, key):
        match = re.fullmatch(r"S:(.*):\('(\w+)', (\d+)\)", key)
        if match:
            key = "S:%s:%s.%s" % match.groups()
        if key not in self.cache:
            word = random_word(key) & ~((1 << len(self.models)) - 1)
            for index, model in enumerate(self.models):
                if model.get(key, False):
                    word |= 1 << index
            self.cache[key] = word & MASK
        return self.cache[key]


def write_edits(path, edits, arguments):
    quote = lambda text: "{%s}" % text
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/spare_map.py from {arguments.base} and {arguments.new}\n")
        for edit in edits:
            if edit[0] == "net":
                handle.write(f"metal_net {quote(edit[1])}\n")
            else:
                handle.write(f"metal_connect {quote(edit[1])} {edit[2]} {quote(edit[3])}\n")


if __name__ == "__main__":
    main()
