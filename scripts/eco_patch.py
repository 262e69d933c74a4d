#!/usr/bin/env python3
# Functional patch of the final netlist

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import MASK, WIDTH, Netlist, Simulator, read_liberty  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


def fail(message):
    print("FAIL: eco_patch cannot run: " + message)
    sys.exit(2)


# Liberty functions as expression trees

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = disjunction()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def conjunction():
        terms = [factor()]
        while peek() == "*":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return disjunction()


def smt_of(tree, arguments):
    kind = tree[0]
    if kind == "var":
        return arguments[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_of(tree[1], arguments)
    return "(%s %s)" % (kind, " ".join(smt_of(term, arguments) for term in tree[1]))


# Both netlists as one formula

class Formula:
    def __init__(self, cells):
        self.cells = cells
        self.lines = []
        self.symbols = {}
        self.trees = {}
        self.count = 0

    def boundary(self, key):
        if key not in self.symbols:
            self.count += 1
            symbol = "b%d" % self.count
            self.lines.append("(declare-const %s Bool)" % symbol)
            self.symbols[key] = symbol
        return self.symbols[key]

    def net(self, tag, netlist, net, held_low):
        key = (tag, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.symbols[(tag, current)] = "false"
                stack.pop()
                continue
            owner, pin = driver
            if owner == "PORT":
                self.symbols[(tag, current)] = "false" if pin in held_low else self.boundary("P:" + pin)
                stack.pop()
                continue
            instance = netlist.instances[owner]
            cell = self.cells[instance.cell]
            if cell.kind != "comb":
                self.symbols[(tag, current)] = self.boundary(boundary_key(owner, pin))
                stack.pop()
                continue
            missing = [instance.pins[name] for name in cell.inputs
                       if instance.pins.get(name) is not None and (tag, instance.pins[name]) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            function = (instance.cell, pin)
            if function not in self.trees:
                self.trees[function] = parse_function(cell.outputs[pin])
            arguments = {name: self.symbols.get((tag, instance.pins.get(name)), "false") for name in cell.inputs}
            self.count += 1
            symbol = "n%d" % self.count
            self.lines.append("(define-fun %s () Bool %s)" % (symbol, smt_of(self.trees[function], arguments)))
            self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[key]

    def decide(self, queries):
        """Return 'sat' (differ), 'unsat' (equal) or 'unknown' for each query."""
        if not queries:
            return []
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("(set-option :timeout 20000)\n")
            handle.write("\n".join(self.lines) + "\n")
            for query in queries:
                handle.write("(push)\n(assert %s)\n(check-sat)\n(pop)\n" % query)
            path = handle.name
        try:
            output = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        except FileNotFoundError:
            fail("z3 is not installed")
        finally:
            os.unlink(path)
        answers = [line.strip() for line in output.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(queries):
            fail("the solver answered %d of %d queries: %s" % (len(answers), len(queries), output.stderr[-400:]))
        return answers


def boundary_key(owner, pin):
    if isinstance(pin, tuple):
        pin = "%s.%d" % pin
    return "S:%s:%s" % (owner, pin)


# Clock gate of a register

def gate_of(netlist, instance):
    net = instance.pins["CLK"]
    while True:
        owner, pin = netlist.driver[net]
        if owner == "PORT":
            return None
        driver = netlist.instances[owner]
        cell = netlist.cells[driver.cell]
        if cell.kind == "icg":
            return driver
        inputs = [driver.pins[name] for name in cell.inputs if driver.pins.get(name)]
        if len(inputs) != 1:
            fail("clock of %s passes %s, which is no buffer" % (instance.name, driver.name))
        net = inputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--scope", nargs="+", default=["u_tracker.", "u_core_regs."],
                        help="name prefixes of the registers proved one by one")
    parser.add_argument("--tcl", required=True, help="edit script for the layout")
    parser.add_argument("--report", required=True, help="list of changed registers and cells")
    parser.add_argument("--held-low", nargs="*", default=["scan_en"])
    arguments = parser.parse_args()

    for path in [arguments.base, arguments.new] + arguments.libs:
        if not os.path.exists(path):
            fail("%s is missing" % path)
    print("eco_patch: reading the cells and both netlists")
    cells = read_liberty(arguments.libs)
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    for netlist in (base, new):
        unknown = {instance.cell for instance in netlist.instances.values() if instance.cell not in cells}
        if unknown:
            fail("cells without a Liberty view: %s" % " ".join(sorted(unknown)))
        netlist.connect(cells)
    held = set(arguments.held_low)
    base_sim = Simulator(base, held)
    new_sim = Simulator(new, held)
    formula = Formula(cells)

    def registers(netlist):
        return {name: instance for name, instance in netlist.instances.items() if cells[instance.cell].kind == "ff"}

    base_registers = registers(base)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    # Registers that synthesis of the patched RTL dropped as unread stay in
    # the layout, because nothing reads them either way
    for name in removed:
        print("eco_patch: %s is not in the new netlist and stays as it is" % name)
    print("eco_patch: %d registers in the base, %d new: %s" % (len(base_registers), len(added), " ".join(added)))

    # Next state of a register in either netlist
    def enable_net(netlist, instance):
        gate = gate_of(netlist, instance)
        return gate

    def next_word(netlist, sim, instance):
        gate = gate_of(netlist, instance)
        enable = MASK if gate is None else sim.value(gate.pins["ENA"]) | sim.value(gate.pins["SE"])
        hold = ~sim.value(instance.pins["QN"]) & MASK
        return (enable & sim.value(instance.pins["D"])) | (~enable & hold & MASK)

    def next_formula(tag, netlist, instance):
        gate = gate_of(netlist, instance)
        data = formula.net(tag, netlist, instance.pins["D"], held)
        hold = "(not %s)" % formula.boundary(boundary_key(instance.name, "QN"))
        if gate is None:
            return data, "true"
        enable = "(or %s %s)" % (formula.net(tag, netlist, gate.pins["ENA"], held),
                                 formula.net(tag, netlist, gate.pins["SE"], held))
        return "(ite %s %s %s)" % (enable, data, hold), enable

    # Find the changed registers
    # Random words find most differences at once. The rest of the registers
    # in the changed units are proved one by one, because an enable such as
    # one entry's commit is true in under one word in a thousand.
    changed = []
    proved = []
    for name, instance in sorted(new_registers.items()):
        if name not in base_registers:
            continue
        if next_word(new, new_sim, instance) != next_word(base, base_sim, base_registers[name]):
            changed.append(name)
        elif name.startswith(tuple(arguments.scope)):
            proved.append(name)
    print("eco_patch: %d registers differ on random words, %d more to prove" % (len(changed), len(proved)))
    queries = []
    for name in proved:
        new_next, _ = next_formula("N", new, new_registers[name])
        base_next, _ = next_formula("F", base, base_registers[name])
        queries.append("(distinct %s %s)" % (new_next, base_next))
    answers = formula.decide(queries)
    if "unknown" in answers:
        fail("the solver left %d registers undecided" % answers.count("unknown"))
    changed += [name for name, answer in zip(proved, answers) if answer == "sat"]
    changed.sort()
    print("eco_patch: %d registers change their next state" % len(changed))

    # Split each change into its clock gate's enable and its data
    gate_changes = collections.OrderedDict()
    data_changes = []
    queries = []
    for name in changed:
        new_gate = gate_of(new, new_registers[name])
        base_gate = gate_of(base, base_registers[name])
        if (new_gate is None) != (base_gate is None):
            fail("%s moves between a gated and a free clock" % name)
        if new_gate is None:
            data_changes.append(name)
            continue
        _, new_enable = next_formula("N", new, new_registers[name])
        _, base_enable = next_formula("F", base, base_registers[name])
        new_data = formula.net("N", new, new_registers[name].pins["D"], held)
        base_data = formula.net("F", base, base_registers[name].pins["D"], held)
        queries.append(("enable", name, "(distinct %s %s)" % (new_enable, base_enable)))
        queries.append(("data", name, "(and %s (distinct %s %s))" % (new_enable, new_data, base_data)))
    answers = formula.decide([query for _, _, query in queries])
    if "unknown" in answers:
        fail("the solver left %d enables or data undecided" % answers.count("unknown"))
    for (what, name, _), answer in zip(queries, answers):
        if answer != "sat":
            continue
        if what == "data":
            data_changes.append(name)
        else:
            gate = gate_of(base, base_registers[name])
            gate_changes.setdefault(gate.name, []).append(name)

    # Every register behind a rewired gate must take the same new enable
    enable_of_gate = {}
    queries = []
    members_of_gate = collections.defaultdict(list)
    for name, instance in base_registers.items():
        gate = gate_of(base, instance)
        if gate is not None:
            members_of_gate[gate.name].append(name)
    for gate_name in gate_changes:
        members = members_of_gate[gate_name]
        nets = {}
        for name in members:
            new_gate = gate_of(new, new_registers[name])
            nets[name] = (new_gate.pins["ENA"], new_gate.pins["SE"])
        first = members[0]
        enable_of_gate[gate_name] = nets[first]
        reference = formula.net("N", new, nets[first][0], held)
        for name in members[1:]:
            if nets[name] != nets[first]:
                queries.append((gate_name, name, "(distinct %s %s)" % (reference, formula.net("N", new, nets[name][0], held))))
    answers = formula.decide([query for _, _, query in queries])
    for (gate_name, name, _), answer in zip(queries, answers):
        if answer != "unsat":
            fail("registers behind %s take different enables (%s)" % (gate_name, name))
    print("eco_patch: %d clock gates get a new enable, %d registers new data, %d registers are added"
          % (len(gate_changes), len(data_changes), len(added)))

    # Signatures of the base nets that a copy may reuse
    # A reuse is proved before it is taken, and nets that hold one value in
    # nearly every word say too little to be looked up.
    base_nets = collections.defaultdict(list)
    for net, (owner, pin) in base.driver.items():
        if owner != "PORT":
            kind = cells[base.instances[owner].cell].kind
            if kind in ("icg",):
                continue
        value = base_sim.value(net)
        if 64 <= bin(value).count("1") <= WIDTH - 64:
            base_nets[value].append(net)

    # Prove every possible reuse in the cones at once
    targets = [enable for enable, _ in enable_of_gate.values()]
    targets += [new_registers[name].pins["D"] for name in data_changes + added]
    cone = set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        owner, pin = new.driver[net]
        if owner == "PORT" or cells[new.instances[owner].cell].kind != "comb":
            continue
        instance = new.instances[owner]
        stack.extend(instance.pins[name] for name in cells[instance.cell].inputs)
    pairs = []
    for net in sorted(cone):
        owner, _ = new.driver[net]
        if owner == "PORT" or cells[new.instances[owner].cell].kind != "comb":
            continue
        for candidate in base_nets.get(new_sim.value(net), [])[:2]:
            pairs.append((net, candidate))
    answers = formula.decide(["(distinct %s %s)" % (formula.net("N", new, net, held), formula.net("F", base, candidate, held))
                              for net, candidate in pairs])
    equal = {}
    for (net, candidate), answer in zip(pairs, answers):
        if answer == "unsat" and net not in equal:
            equal[net] = candidate
    print("eco_patch: %d nets in the cones, %d reuses tried, %d proved" % (len(cone), len(pairs), len(equal)))

    edits = Edits()
    copies = {}
    reuse_queries = 0

    def copy(net):
        nonlocal reuse_queries
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            owner, pin = new.driver[current]
            if owner == "PORT":
                copies[current] = current
                stack.pop()
                continue
            instance = new.instances[owner]
            cell = cells[instance.cell]
            if cell.kind != "comb":
                if owner in added:
                    copies[current] = edits.register_output(owner)
                elif owner in base.instances:
                    base_pins = base.instances[owner].pins
                    copies[current] = base_pins[pin] if not isinstance(pin, tuple) else base_pins[pin[0]][pin[1]]
                else:
                    fail("%s has no partner in the base" % owner)
                stack.pop()
                continue

            # Reuse a proved equal net of the base
            if current in equal:
                copies[current] = equal[current]
                reuse_queries += 1
                stack.pop()
                continue

            missing = [instance.pins[name] for name in cell.inputs if instance.pins[name] not in copies]
            if missing:
                stack.extend(missing)
                continue
            copies[current] = edits.add_gate(instance.cell, {name: copies[instance.pins[name]] for name in cell.inputs},
                                             pin, instance.name)
            stack.pop()
        return copies[net]

    # Added registers, each a scan flop on a free clock leaf
    chain_after = None
    for name in added:
        instance = new_registers[name]
        if gate_of(new, instance) is not None:
            fail("added register %s sits behind a clock gate" % name)
        edits.add_register(name)
    for name in added:
        data = copy(new_registers[name].pins["D"])
        neighbours = [owner for owner, _ in (new.driver[net] for net in cone_boundary(new, cells, new_registers[name].pins["D"]))
                      if owner in base_registers and gate_of(base, base_registers[owner]) is None]
        if not neighbours:
            fail("no free-running register near %s" % name)
        neighbour = base_registers[sorted(neighbours)[0]]
        chain_after = chain_after or neighbour
        edits.place_register(name, data, neighbour.pins["CLK"], neighbour.pins["SE"])

    # Stitch the added registers after one chain element
    if added:
        scan_out = chain_after.pins["QN"]
        followers = [(owner, pin) for owner, pin in base.loads.get(scan_out, []) if pin == "SI"]
        previous = scan_out
        for name in added:
            edits.connect(name, "SI", previous)
            previous = edits.register_output(name)
        for owner, pin in followers:
            edits.rewire(owner, pin, previous, scan_out)
        if scan_out in base.outputs:
            fail("the chain element %s drives a scan output" % chain_after.name)

    # Copy the cones into the base
    for gate_name, (enable, test_enable) in enable_of_gate.items():
        edits.rewire(gate_name, "ENA", copy(enable), base.instances[gate_name].pins["ENA"])
    for name in data_changes:
        edits.rewire(name, "D", copy(new_registers[name].pins["D"]), base.instances[name].pins["D"])

    # Sweep the gates that drive nothing now
    loads = {net: list(pins) for net, pins in base.loads.items()}
    for owner, pin, old in edits.disconnected:
        if old in loads:
            loads[old] = [load for load in loads[old] if load != (owner, pin)]
    for net in edits.reused_nets():
        loads.setdefault(net, []).append(("eco", "new"))
    outputs = set(base.outputs)
    dead = []
    work = [old for _, _, old in edits.disconnected]
    while work:
        net = work.pop()
        if loads.get(net) or net in outputs:
            continue
        owner, pin = base.driver.get(net, ("PORT", None))
        if owner == "PORT" or owner in dead:
            continue
        instance = base.instances[owner]
        if cells[instance.cell].kind != "comb":
            continue
        dead.append(owner)
        for name in cells[instance.cell].inputs:
            source = instance.pins.get(name)
            if source is None:
                continue
            loads[source] = [load for load in loads.get(source, []) if load != (owner, name)]
            work.append(source)
    print("eco_patch: %d cells added, %d swept, %d proved reuses taken"
          % (len(edits.gates) + len(added), len(dead), reuse_queries))

    edits.write_tcl(arguments.tcl, dead)
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (arguments.base, arguments.new))
        for name in added:
            handle.write("added_register\t%s\n" % name)
        data_set = set(data_changes)
        for name in changed:
            gate = gate_of(base, base_registers[name])
            what = []
            if gate is not None and name in gate_changes.get(gate.name, []):
                what.append("enable of " + gate.name)
            if name in data_set:
                what.append("data")
            handle.write("changed\t%s\t%s\n" % (name, " and ".join(what) or "behind a rewired gate"))
        for gate_name in gate_changes:
            handle.write("rewired_gate\t%s\n" % gate_name)
        for instance_name, cell in edits.gates:
            handle.write("added_cell\t%s\t%s\n" % (instance_name, cell))
        for name in dead:
            handle.write("swept_cell\t%s\t%s\n" % (name, base.instances[name].cell))
    print("FIGURE eco_registers_changed %d" % len(changed))
    print("FIGURE eco_gates_rewired %d" % len(gate_changes))
    print("FIGURE eco_cells_added %d" % (len(edits.gates) + len(added)))
    print("FIGURE eco_cells_swept %d" % len(dead))
    print("eco_patch: wrote %s and %s" % (arguments.tcl, arguments.report))


def cone_boundary(netlist, cells, net):
    seen = set()
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        owner, pin = netlist.driver.get(current, ("PORT", None))
        if owner == "PORT":
            continue
        instance = netlist.instances[owner]
        if cells[instance.cell].kind != "comb":
            found.append(current)
            continue
        stack.extend(instance.pins[name] for name in cells[instance.cell].inputs if instance.pins.get(name))
    return found


# Edits in the layout database

class Edits:
    def __init__(self):
        self.gates = []
        self.nets = []
        self.connections = []
        self.disconnected = []
        self.registers = []
        self.count = 0
        self.base_nets_used = set()

    def new_net(self):
        self.count += 1
        name = "eco_net_%d" % self.count
        self.nets.append(name)
        return name

    def add_gate(self, cell, inputs, output_pin, source):
        self.count += 1
        name = "eco_cell_%d" % self.count
        output = self.new_net()
        self.gates.append((name, cell))
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
            if not net.startswith("eco_net_"):
                self.base_nets_used.add(net)
        self.connections.append((name, output_pin, output))
        return output

    def add_register(self, name):
        output = "eco_net_%s" % re.sub(r"\W", "_", name)
        self.nets.append(output)
        self.registers.append(name)
        self.connections.append((name, "QN", output))

    def register_output(self, name):
        return "eco_net_%s" % re.sub(r"\W", "_", name)

    def place_register(self, name, data, clock, scan_enable):
        for pin, net in (("D", data), ("CLK", clock), ("SE", scan_enable)):
            self.connections.append((name, pin, net))

    def connect(self, owner, pin, net):
        self.connections.append((owner, pin, net))

    def rewire(self, owner, pin, net, old=None):
        self.disconnected.append((owner, pin, old))
        self.connections.append((owner, pin, net))

    def reused_nets(self):
        return self.base_nets_used | {net for _, _, net in self.connections if not net.startswith("eco_net_")}

    def write_tcl(self, path, dead):
        quote = lambda text: "{%s}" % text
        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py\n")
            handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
            for net in self.nets:
                handle.write("odb::dbNet_create $block %s\n" % quote(net))
            for name in self.registers:
                handle.write("eco_add_cell %s %s\n" % (quote(name), SCAN_FLOP))
            for name, cell in self.gates:
                handle.write("eco_add_cell %s %s\n" % (quote(name), cell))
            for owner, pin, net in self.connections:
                handle.write("eco_connect %s %s %s\n" % (quote(owner), pin, quote(net)))
            for name in dead:
                handle.write("eco_remove_cell %s\n" % quote(name))


if __name__ == "__main__":
    main()
