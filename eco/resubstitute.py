"""Smaller cones for an ECO: AND terms from the routed design, and inputs
that the routed design already carries where they matter.

Two rewrites are tried on each gate of a changed cone before it is copied.
A net that is an AND of leaf literals (a cube) is built from the cubes that
the routed design already has, plus the literals left over. An input of a
gate is replaced by a routed net that carries the same values wherever the
input decides the gate's output. Both are chosen on random values, so the
whole edit is proved afterwards.
"""

import collections
import re

INVERTING_FIRST = ("nand", "nor", "inv")
# cells the builder may use, all of drive 1
BUILDER_CELLS = re.compile(r"^sky130_fd_sc_hd__(n?and[234]b{0,2}|n?or[234]b{0,2}|inv)_1$")


def read_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


class GateKinds:
    """Cells whose single output is an AND of input literals, or its inverse."""

    def __init__(self, functions, lef_pins):
        self.kinds = {}
        for master, outputs in functions.items():
            if master not in lef_pins or len(outputs) != 1:
                continue
            pins = sorted(p for p, d in lef_pins[master].items() if d != "OUTPUT")
            if not pins or len(pins) > 4:
                continue
            (output, code), = outputs.items()
            true_rows = []
            false_rows = []
            try:
                for bits in range(1 << len(pins)):
                    values = {p: (bits >> i) & 1 for i, p in enumerate(pins)}
                    row = tuple(values[p] for p in pins)
                    (true_rows if eval(code, {"v": values}) & 1 else false_rows).append(row)
            except KeyError:
                # a state variable, as in latches and flops
                continue
            if len(true_rows) == 1:
                self.kinds[master] = ("and", output, dict(zip(pins, true_rows[0])))
            elif len(false_rows) == 1:
                self.kinds[master] = ("nand", output, dict(zip(pins, false_rows[0])))

    def of(self, master):
        return self.kinds.get(master)


class Cubes:
    """A net as (p, literals): AND of (leaf == value) if p is 1, its inverse if 0."""

    LIMIT = 160

    def __init__(self, simulation, kinds):
        self.simulation = simulation
        self.kinds = kinds
        self.memo = {}

    def leaf_literal(self, net):
        leaf = self.simulation.leaf(net)
        if leaf is None:
            return None
        kind = leaf[0]
        if kind == "register_n":
            return (("register", leaf[1], "Q"), 0)
        if kind in ("register", "macro"):
            return (leaf, 1)
        if kind == "port" and net not in ("scan_en", "test_mode"):
            return (leaf, 1)
        return False

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        result = self.compute(net)
        self.memo[net] = result
        return result

    def compute(self, net):
        literal = self.leaf_literal(net)
        if literal is False:
            return None
        if literal is not None:
            return (1, frozenset([literal]))
        netlist = self.simulation.netlist
        _, instance, pin = netlist.driver[net]
        master, connections = netlist.instances[instance]
        kind = self.kinds.of(master)
        if kind is None or kind[1] != pin:
            return None
        gate_type, _, pattern = kind
        literals = set()
        for input_pin, value in pattern.items():
            if input_pin not in connections:
                return None
            part = self.term(connections[input_pin], value)
            if part is None:
                return None
            literals |= part
        keys = [key for key, _ in literals]
        if len(keys) != len(set(keys)) or len(literals) > self.LIMIT:
            return None
        return (1 if gate_type == "and" else 0, frozenset(literals))

    def term(self, net, value):
        """Literals whose AND is (net == value), or None."""
        cube = self.of(net)
        if cube is None:
            return None
        polarity, literals = cube
        if value == polarity:
            return set(literals)
        if len(literals) == 1:
            (key, level), = literals
            return {(key, 1 - level)}
        return None


class Builder:
    """AND trees of terms (net, value) from the library's AND-type cells."""

    def __init__(self, kinds, areas):
        self.table = collections.defaultdict(list)
        for master, (gate_type, output, pattern) in kinds.kinds.items():
            if not BUILDER_CELLS.match(master):
                continue
            zeros = sum(1 for value in pattern.values() if value == 0)
            short = master.split("__")[1]
            rank = (0 if short.startswith(INVERTING_FIRST) else 1, areas.get(master, 99.0), master)
            self.table[(gate_type, len(pattern), zeros)].append((rank, master, output, pattern))
        for entries in self.table.values():
            entries.sort()

    def cell(self, gate_type, terms):
        zeros = sum(1 for _, value in terms if value == 0)
        entries = self.table.get((gate_type, len(terms), zeros))
        return entries[0][1:] if entries else None

    def gate(self, gate_type, terms, new_net, gates):
        master, output, pattern = self.cell(gate_type, terms)
        free = {0: sorted(p for p, v in pattern.items() if v == 0),
                1: sorted(p for p, v in pattern.items() if v == 1)}
        pins = {}
        for signal, value in terms:
            pins[free[value].pop(0)] = signal
        out = new_net()
        pins[output] = out
        gates.append((master, pins))
        return out

    def build(self, terms, want, new_net, gates):
        """A signal that is AND(terms) if want is 1, else its inverse."""
        terms = sorted(terms, key=lambda term: (term[1], str(term[0])))
        while len(terms) > 4:
            groups = [terms[i:i + 4] for i in range(0, len(terms), 4)]
            if len(groups[-1]) == 1:
                groups[-1] = groups[-2][-1:] + groups[-1]
                groups[-2] = groups[-2][:-1]
            level = []
            for group in groups:
                out = self.gate("nand", group, new_net, gates)
                level.append((out, 0))
            terms = sorted(level, key=lambda term: (term[1], str(term[0])))
        if len(terms) == 1:
            signal, value = terms[0]
            if value == want:
                return signal
            return self.gate("and", [(signal, 0)], new_net, gates)
        return self.gate("and" if want else "nand", terms, new_net, gates)

    def cost(self, count):
        gates = 0
        while count > 4:
            groups = (count + 3) // 4
            gates += groups
            count = groups
        return gates + (1 if count > 1 else 0)


def forward_pool(netlist, lef_pins, start_nets, accept, depth, limit, stop_cell):
    """Nets reached from start_nets through combinational cells while accept(net) holds."""
    pool = []
    seen = set(start_nets)
    frontier = list(start_nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            for load in netlist.loads.get(net, []):
                if load[0] != "pin":
                    continue
                master, connections = netlist.instances[load[1]]
                if stop_cell(master):
                    continue
                for pin, out in connections.items():
                    if lef_pins[master].get(pin) != "OUTPUT" or out in seen:
                        continue
                    seen.add(out)
                    if accept(out):
                        pool.append(out)
                        following.append(out)
                        if len(pool) >= limit:
                            return pool
        frontier = following
    return pool
