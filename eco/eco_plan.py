#!/usr/bin/env python3
# Functional ECO plan

"""Compares the patched top's synthesis with release 1.1's and writes the
edits that carry the change into the routed database: new cells and nets,
reconnected register and clock-gate inputs, and the gates that the change
leaves dead. Registers whose next state differs in random simulation are
taken as changed; the equivalence proof of the ECO netlist settles the rest."""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Solver

from netlist import Netlist, read_lef_directions

PATTERNS = 8192
BIASES = (0, 3, -3, 6, -6)
MASK = (1 << PATTERNS) - 1


def cell_function(cell):
    base = cell.split("_ASAP7")[0]
    match = re.match(r"^(.*?)(x\d|xp)", base)
    return match.group(1) if match else base


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell == "zrop_tile" or cell.startswith("fakeram")


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?Q", expression) or not expression.strip():
                        continue
                    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", expression)
                    expression = re.sub(r"!\s*\(", "MASK ^ (", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b(?!MASK\b)([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def biased_word(bias):
    """Random bits, mostly ones for a positive bias and mostly zeros for a
    negative one, so that wide AND and OR terms open too."""
    word = random.getrandbits(PATTERNS)
    for _ in range(abs(bias)):
        if bias > 0:
            word |= random.getrandbits(PATTERNS)
        else:
            word &= random.getrandbits(PATTERNS)
    return word


class Simulator:
    """Bit-parallel random simulation of one netlist's combinational logic,
    with register outputs, macro outputs and inputs as shared random words."""

    def __init__(self, netlist, functions, words):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.values = {}

    def boundary(self, key):
        if key not in self.words:
            self.words[key] = biased_word(self.words["bias"])
        return self.words[key]

    def net(self, name):
        stack = [name]
        netlist = self.netlist
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in netlist.inputs:
                self.values[net] = self.boundary(("in", net))
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                self.values[net] = 0
                stack.pop()
                continue
            if net in ("1'b1", "1'h1"):
                self.values[net] = MASK
                stack.pop()
                continue
            if net not in netlist.driver:
                raise ValueError(f"net {net} has no driver")
            inst, pin = netlist.driver[net]
            cell = netlist.cells[inst]
            if is_flop(cell):
                self.values[net] = self.boundary(("reg", inst, pin))
                stack.pop()
                continue
            if is_macro(cell):
                self.values[net] = self.boundary(("macro", inst, pin))
                stack.pop()
                continue
            if is_gate(cell):
                raise ValueError(f"clock gate {inst} drives data net {net}")
            inputs = {p: n for p, n in netlist.pins[inst].items() if not netlist.is_output(inst, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            if cell_function(cell) == "TIELO":
                result = 0
            elif cell_function(cell) == "TIEHI":
                result = MASK
            else:
                result = eval(self.functions[(cell, pin)], {"MASK": MASK}, {"v": values}) & MASK
            self.values[net] = result
            stack.pop()
        return self.values[name]


class Encoder:
    """Clauses of one netlist's combinational logic for the SAT solver, with
    register outputs, macro outputs and inputs as shared variables."""

    def __init__(self, netlist, functions, solver, shared, counter):
        self.netlist = netlist
        self.functions = functions
        self.solver = solver
        self.shared = shared
        self.counter = counter
        self.literals = {}
        self.tables = {}

    def variable(self):
        self.counter[0] += 1
        return self.counter[0]

    def boundary(self, key):
        if key not in self.shared:
            self.shared[key] = self.variable()
        return self.shared[key]

    def table(self, cell, pin, inputs):
        key = (cell, pin)
        if key not in self.tables:
            rows = 1 << len(inputs)
            mask = (1 << rows) - 1
            values = {}
            for index, name in enumerate(inputs):
                word = 0
                for row in range(rows):
                    if (row >> index) & 1:
                        word |= 1 << row
                values[name] = word
            self.tables[key] = eval(self.functions[key], {"MASK": mask}, {"v": values}) & mask
        return self.tables[key]

    def literal(self, name):
        stack = [name]
        netlist = self.netlist
        while stack:
            net = stack[-1]
            if net in self.literals:
                stack.pop()
                continue
            if net in netlist.inputs:
                self.literals[net] = self.boundary(("in", net))
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                true = self.boundary(("const",))
                self.solver.add_clause([true])
                self.literals[net] = true if net == "1'b1" else -true
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            cell = netlist.cells[inst]
            if is_flop(cell) or is_macro(cell):
                self.literals[net] = self.boundary(("reg" if is_flop(cell) else "macro", inst, pin))
                stack.pop()
                continue
            function = cell_function(cell)
            if function in ("TIELO", "TIEHI"):
                true = self.boundary(("const",))
                self.solver.add_clause([true])
                self.literals[net] = true if function == "TIEHI" else -true
                stack.pop()
                continue
            inputs = sorted(p for p in netlist.pins[inst] if not netlist.is_output(inst, p))
            missing = [netlist.pins[inst][p] for p in inputs if netlist.pins[inst][p] not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            table = self.table(cell, pin, inputs)
            output = self.variable()
            literals = [self.literals[netlist.pins[inst][p]] for p in inputs]
            for row in range(1 << len(inputs)):
                clause = [-lit if (row >> index) & 1 else lit for index, lit in enumerate(literals)]
                clause.append(output if (table >> row) & 1 else -output)
                self.solver.add_clause(clause)
            self.literals[net] = output
            stack.pop()
        return self.literals[name]

    def mux(self, select, one, zero):
        output = self.variable()
        for clause in ([-select, -one, output], [-select, one, -output],
                       [select, -zero, output], [select, zero, -output]):
            self.solver.add_clause(clause)
        return output


def gated_registers(netlist, gate):
    """Registers that a clock gate drives, through clock buffers."""
    registers = set()
    nets = [netlist.pins[gate]["GCLK"]]
    while nets:
        net = nets.pop()
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if is_flop(cell) and pin == "CLK":
                registers.add(inst)
            elif cell_function(cell) in ("BUF", "CKINVDC", "INV") and pin == "A":
                nets.append(netlist.pins[inst]["Y"])
    return registers


def clock_gate_of(netlist, register):
    """The clock gate above a register, through clock buffers, or None."""
    net = netlist.pins[register]["CLK"]
    while net in netlist.driver:
        inst, pin = netlist.driver[net]
        cell = netlist.cells[inst]
        if is_gate(cell):
            return inst
        net = netlist.pins[inst].get("A")
    return None


def cone(netlist, net, stop):
    """Combinational cells in the fan-in of a net, up to registers, macros,
    clock gates, inputs and the nets in stop."""
    cells = []
    seen = set()
    nets = [net]
    while nets:
        current = nets.pop()
        if current in stop or current in netlist.inputs or current not in netlist.driver:
            continue
        inst, pin = netlist.driver[current]
        cell = netlist.cells[inst]
        if inst in seen or is_flop(cell) or is_macro(cell) or is_gate(cell):
            continue
        seen.add(inst)
        cells.append(inst)
        for p, n in netlist.pins[inst].items():
            if not netlist.is_output(inst, p):
                nets.append(n)
    return cells


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the patched top's synthesis")
    parser.add_argument("--old", required=True, help="release 1.1's synthesis")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="+", required=True, help="FLOP SCAN pairs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    print("eco_plan: reading netlists", flush=True)
    outputs = read_lef_directions(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    start = Netlist(args.start, outputs)
    functions = read_functions(args.lib)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))

    # Sort the registers
    new_flops = {name for name, cell in new.cells.items() if is_flop(cell)}
    old_flops = {name for name, cell in old.cells.items() if is_flop(cell)}
    start_flops = {name for name, cell in start.cells.items() if is_flop(cell)}
    added = sorted(new_flops - old_flops)
    if old_flops - new_flops:
        sys.exit(f"eco_plan: registers dropped by the patch: {sorted(old_flops - new_flops)[:5]}")
    if old_flops - start_flops:
        sys.exit(f"eco_plan: start database lacks registers: {sorted(old_flops - start_flops)[:5]}")

    # Simulate both syntheses on the same random register states, unbiased
    # and biased both ways
    print(f"eco_plan: simulating {PATTERNS} random states in {len(BIASES)} rounds", flush=True)
    rounds = []
    for bias in BIASES:
        words = {"bias": bias}
        rounds.append((Simulator(new, functions, words), Simulator(old, functions, words)))
    new_sim, old_sim = rounds[0]

    # Compare next states, with a gate's enable as a hold of the register
    def next_state(simulator, netlist, register):
        value = simulator.net(netlist.pins[register]["D"])
        gate = clock_gate_of(netlist, register)
        if gate:
            enable = simulator.net(netlist.pins[gate]["ENA"])
            held = MASK ^ simulator.boundary(("reg", register, "QN"))
            value = (enable & value) | ((MASK ^ enable) & held)
        return value

    changed = []
    equal = []
    for name in sorted(new_flops & old_flops):
        if any(next_state(n, new, name) != next_state(o, old, name) for n, o in rounds):
            changed.append(name)
        else:
            equal.append(name)

    # Prove the rest equal, since wide terms hide from random states
    print(f"eco_plan: proving {len(equal)} registers unchanged", flush=True)
    solver = Solver(name="cadical153")
    shared = {}
    counter = [0]
    new_encoder = Encoder(new, functions, solver, shared, counter)
    old_encoder = Encoder(old, functions, solver, shared, counter)

    def next_literal(encoder, netlist, register):
        data = encoder.literal(netlist.pins[register]["D"])
        gate = clock_gate_of(netlist, register)
        if not gate:
            return data
        held = -encoder.boundary(("reg", register, "QN"))
        return encoder.mux(encoder.literal(netlist.pins[gate]["ENA"]), data, held)

    def differ(first, second):
        if first == second:
            return False
        miter = new_encoder.variable()
        for clause in ([-miter, first, second], [-miter, -first, -second]):
            solver.add_clause(clause)
        return solver.solve(assumptions=[miter])

    for name in equal:
        if differ(next_literal(new_encoder, new, name), next_literal(old_encoder, old, name)):
            changed.append(name)
    changed.sort()

    def enables_differ(gate, partner):
        return differ(new_encoder.literal(new.pins[gate]["ENA"]), old_encoder.literal(old.pins[partner]["ENA"]))

    # Match the clock gates by the registers behind them
    new_gates = {g: gated_registers(new, g) for g, c in new.cells.items() if is_gate(c)}
    old_gates = {g: gated_registers(old, g) for g, c in old.cells.items() if is_gate(c)}
    old_gate_of = {r: g for g, regs in old_gates.items() for r in regs}
    gate_pairs = {}
    new_only_gates = []
    changed_enables = []
    shared_gates = {}
    changed_set = set(changed)
    for gate, registers in sorted(new_gates.items()):
        kept = registers & old_flops
        if not kept:
            new_only_gates.append(gate)
            continue
        if not (registers - kept) and not (kept & changed_set):
            continue
        partners = {old_gate_of.get(r) for r in kept}
        if len(partners) != 1 or None in partners:
            sys.exit(f"eco_plan: gate {gate} of added or changed registers regroups registers: "
                     f"{sorted(partners, key=str)}")
        partner = partners.pop()
        gate_pairs[gate] = partner
        if registers - kept:
            shared_gates[gate] = sorted(registers - kept)
        if enables_differ(gate, partner):
            if old_gates[partner] - registers:
                sys.exit(f"eco_plan: gate {gate} changes the enable of {partner}, which also holds other registers")
            changed_enables.append(gate)

    # Find each old gate in the start database
    start_gate_of = {}
    for gate, partner in gate_pairs.items():
        holders = {clock_gate_of(start, r) for r in old_gates[partner]}
        if len(holders) != 1 or None in holders:
            sys.exit(f"eco_plan: gate {partner} has no single holder in the start: {holders}")
        start_gate_of[gate] = holders.pop()

    print(f"eco_plan: {len(added)} registers added, {len(changed)} changed, "
          f"{len(new_only_gates)} gates added, {len(shared_gates)} gates shared with added registers, "
          f"{len(changed_enables)} gate enables changed", flush=True)

    # Copy the cones
    targets = [(r, "D") for r in added + changed]
    targets += [(g, "ENA") for g in new_only_gates + changed_enables]
    copied = []
    seen = set()
    for inst, pin in targets:
        for cell in cone(new, new.pins[inst][pin], set()):
            if cell not in seen:
                seen.add(cell)
                copied.append(cell)

    # Name the new nets and map the boundary onto the start
    def new_net_name(net):
        return "eco_net" + re.sub(r"[^\w]", "_", net)

    def new_inst_name(inst):
        return "eco_cell" + re.sub(r"[^\w]", "_", inst)

    start_port_net = {}
    for port in start.inputs:
        net = port
        loads = start.loads.get(net, [])
        if len(loads) == 1 and cell_function(start.cells[loads[0][0]]) == "BUF":
            net = start.pins[loads[0][0]]["Y"]
        start_port_net[port] = net

    added_set = set(added)
    copied_set = set(copied)
    net_map = {}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net in new.inputs:
            mapped = start_port_net[net]
        elif net in ("1'b0", "1'b1"):
            raise ValueError(f"constant {net} in a copied cone")
        else:
            inst, pin = new.driver[net]
            cell = new.cells[inst]
            if inst in copied_set or inst in added_set:
                mapped = new_net_name(net)
            elif is_flop(cell) or is_macro(cell):
                mapped = start.pins[inst][pin]
            else:
                raise ValueError(f"net {net} from {inst} ({cell}) lies outside the copied cones")
        net_map[net] = mapped
        return mapped

    lines = ["# Generated by eco/eco_plan.py from the patched and the released synthesis", ""]
    created_nets = set()

    def make_net(name):
        if name.startswith("eco_net") and name not in created_nets:
            created_nets.add(name)
            lines.append(f"eco_make_net {tcl_name(name)}")

    # Create the copied gates
    lines.append("# Copied gates")
    for inst in copied:
        cell = new.cells[inst]
        lines.append(f"eco_make_inst {tcl_name(new_inst_name(inst))} {cell}")
        for pin, net in sorted(new.pins[inst].items()):
            mapped = map_net(net)
            make_net(mapped)
            lines.append(f"eco_connect {tcl_name(new_inst_name(inst))} {pin} {tcl_name(mapped)}")

    # Create the new registers as scan flops
    lines.append("# Added registers")
    for inst in added:
        cell = new.cells[inst]
        function, vt = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", cell).groups()
        scan_cell = f"{scan_map[function]}_ASAP7_75t_{vt}"
        lines.append(f"eco_make_inst {tcl_name(inst)} {scan_cell}")
        for pin in ("D", "QN"):
            mapped = map_net(new.pins[inst][pin])
            make_net(mapped)
            lines.append(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(mapped)}")
        gate = clock_gate_of(new, inst)
        lines.append(f"eco_clock {tcl_name(inst)} {tcl_name(gate or '')}")

    # Reconnect changed registers and gate enables
    lines.append("# Changed registers")
    for inst in changed:
        mapped = map_net(new.pins[inst]["D"])
        make_net(mapped)
        lines.append(f"eco_reconnect {tcl_name(inst)} D {tcl_name(mapped)}")
    lines.append("# Clock gates")
    for gate in new_only_gates:
        mapped = map_net(new.pins[gate]["ENA"])
        make_net(mapped)
        lines.append(f"eco_new_gate {tcl_name(gate)} {new.cells[gate]} {tcl_name(mapped)}")
    for gate in changed_enables:
        mapped = map_net(new.pins[gate]["ENA"])
        make_net(mapped)
        lines.append(f"eco_reconnect {tcl_name(start_gate_of[gate])} ENA {tcl_name(mapped)}")
    for gate, registers in shared_gates.items():
        lines.append(f"eco_clone_gate {tcl_name(start_gate_of[gate])} {tcl_name(gate)}")

    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    # Report
    with open(args.report, "w") as report:
        report.write("# Generated by eco/eco_plan.py\n")
        report.write(f"registers_added {len(added)}\nregisters_changed {len(changed)}\n")
        report.write(f"gates_added {len(new_only_gates)}\ngate_enables_changed {len(changed_enables)}\n")
        report.write(f"gates_shared {len(shared_gates)}\ncopied_cells {len(copied)}\n")
        for name in added:
            report.write(f"added {name} gate {clock_gate_of(new, name) or '-'}\n")
        for name in changed:
            report.write(f"changed {name}\n")
        for gate in new_only_gates:
            report.write(f"new_gate {gate} registers {len(new_gates[gate])}\n")
        for gate in changed_enables:
            report.write(f"changed_enable {gate} start {start_gate_of[gate]}\n")
        for gate, registers in shared_gates.items():
            report.write(f"shared_gate {gate} start {start_gate_of[gate]} added {' '.join(registers)}\n")
    print(f"eco_plan: {len(copied)} gates copied; plan in {args.tcl}", flush=True)


if __name__ == "__main__":
    main()
