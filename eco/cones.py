#!/usr/bin/env python3
"""Logic that a change of the RTL alters, as an edit of the routed design.

The frozen and the changed RTL are synthesized flat. Every input pin of a
register, clock gate or macro and every output port is an end point. All
three netlists (frozen, changed, routed) are simulated on the same random
values at their leaves, which are register and macro outputs, clock gate
outputs, ports and constants, with scan_en and test_mode at 0. An end point
whose values differ between the frozen and the changed netlist takes the
changed netlist's cone. Where a net of the routed design carries the same
values as a net of that cone, with the two mode inputs at 0 and also with
them free, the routed net is used and the cone stops there. The edit is written as a Tcl script for the layout tool and proved
afterwards by the equivalence check.

With --resubstitute, wide AND terms and single gate inputs are taken from
the routed design where they serve (eco/resubstitute.py), and the edited
routed netlist is proved equal to the changed netlist at every end point
that the edit drives before the script is written.
"""

import argparse
import collections
import random
import re
import sys

import resubstitute

sys.setrecursionlimit(400000)

WORDS = 4096
MASK = (1 << WORDS) - 1
LEAF_CELL = re.compile(r"^sky130_fd_sc_hd__(s?df|sedf|edf|dlx|dlr|s?dlclkp)|^sky130_sram_")
SCAN_TWIN = re.compile(r"^sky130_fd_sc_hd__(df(xtp|rtp|stp|rtn))_(\d)$")
HELD_LOW = ("scan_en", "test_mode")
# scan outputs are tied low in the RTL and take the chains in the layout
INSERTED_OUTPUT = re.compile(r"^scan_out\[")


def read_liberty(path):
    """Boolean function of every output pin of the library's combinational cells."""
    functions = collections.defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def read_lef_pins(paths):
    """Pin directions of every cell and macro, buses as NAME[INDEX]."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.groups()
            table = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                table[pin.group(1)] = direction.group(1).upper() if direction else "INPUT"
            pins[name] = table
    return pins


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [net_name(part) for part in inner.split(",") if part.strip()]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = text.index(";", text.index("module")) + 1
        body = text[start:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("wire", "reg"):
                continue
            if head in ("input", "output", "inout"):
                self.read_port(head, statement)
                continue
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
            self.read_instance(statement, lef_pins)
        for name, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))

    def read_port(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        for name in (net_name(name) for name in match.group(4).split(",")):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction.upper()
            else:
                self.ports[name] = direction.upper()

    def read_instance(self, statement, lef_pins):
        master, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            end = rest.index(" ")
            name, rest = rest[1:end], rest[end:]
        else:
            end = rest.index("(")
            name, rest = rest[:end].strip(), rest[end:]
        if master not in lef_pins:
            raise SystemExit(f"{self.path}: {name} is a {master}, which no LEF describes")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", rest):
            if not expression.strip():
                continue
            nets = split_nets(expression)
            if len(nets) == 1 and pin in lef_pins[master]:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.instances[name] = (master, connections)
        for pin, net in connections.items():
            direction = lef_pins[master].get(pin)
            if direction is None:
                raise SystemExit(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = ("pin", name, pin)
            else:
                self.loads[net].append(("pin", name, pin))


class Simulation:
    """Values of every net for random values at the leaves."""

    def __init__(self, netlist, lef_pins, functions, seed, biased=False, forced=None, hold_modes=True):
        self.netlist = netlist
        self.hold_modes = hold_modes
        self.lef_pins = lef_pins
        self.functions = functions
        self.seed = seed
        self.biased = biased
        self.forced = forced or {}
        self.values = {}

    def leaf_value(self, key):
        if key in self.forced:
            return self.forced[key]
        generator = random.Random(f"{self.seed}:{key}")
        if not self.biased:
            return generator.getrandbits(WORDS)
        # A third of the values are even, a third 1 with odds 7/8 and a
        # third with 31/32, so that wide AND terms are seen true too.
        draws = [generator.getrandbits(WORDS) for _ in range(5)]
        third = WORDS // 3
        low = (1 << third) - 1
        middle = ((1 << (2 * third)) - 1) ^ low
        high = MASK ^ low ^ middle
        return ((draws[0] & low) | ((draws[0] | draws[1] | draws[2]) & middle)
                | ((draws[0] | draws[1] | draws[2] | draws[3] | draws[4]) & high))

    def leaf(self, net):
        """Key of the leaf that drives a net, or None behind logic."""
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        _, instance, pin = source
        master = self.netlist.instances[instance][0]
        if LEAF_CELL.match(master) or pin not in self.functions.get(master, {}):
            if pin == "Q_N":
                return ("register_n", instance)
            if pin in ("Q", "GCLK") or not master.startswith("sky130_sram_"):
                return ("register", instance, pin)
            return ("macro", instance, pin)
        if not [p for p, d in self.lef_pins[master].items() if d != "OUTPUT"]:
            return ("tie", master, pin)
        return None

    def of(self, net):
        value = self.values.get(net)
        if value is not None:
            return value
        leaf = self.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "port" and net in HELD_LOW and self.hold_modes:
                value = 0
            elif kind == "undriven":
                value = 0
            elif kind == "tie":
                value = MASK if eval(self.functions[leaf[1]][leaf[2]], {"v": {}}) else 0
            elif kind == "register_n":
                value = self.leaf_value(("register", leaf[1], "Q")) ^ MASK
            else:
                value = self.leaf_value(leaf)
        else:
            _, instance, pin = self.netlist.driver[net]
            master, connections = self.netlist.instances[instance]
            inputs = {}
            for input_pin, direction in self.lef_pins[master].items():
                if direction != "OUTPUT":
                    inputs[input_pin] = self.of(connections[input_pin]) if input_pin in connections else 0
            value = eval(self.functions[master][pin], {"v": inputs}) & MASK
        self.values[net] = value
        return value


def read_def_places(path):
    """Center of every placed component, by its name without escapes."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def blif_name(text):
    return re.sub(r"[\s#=\\]", "_", text)


def write_blif(simulation, roots, path):
    """The logic of the given nets down to the leaves, one output a root."""
    netlist = simulation.netlist
    lines = []
    inputs = set()
    done = set()

    def name_of(net):
        leaf = simulation.leaf(net)
        if leaf is None:
            return blif_name("n:" + net)
        kind = leaf[0]
        if kind == "register_n":
            return blif_name("inv:" + leaf[1])
        if kind in ("undriven", "tie") or (kind == "port" and net in HELD_LOW and simulation.hold_modes):
            return blif_name("const:" + net)
        return blif_name("leaf:" + repr(leaf))

    def emit(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in done:
                continue
            done.add(current)
            leaf = simulation.leaf(current)
            if leaf is not None:
                kind = leaf[0]
                if kind == "register_n":
                    source = blif_name("leaf:" + repr(("register", leaf[1], "Q")))
                    inputs.add(source)
                    lines.append(f".names {source} {name_of(current)}\n0 1")
                elif kind in ("undriven", "tie") or (kind == "port" and current in HELD_LOW
                                                      and simulation.hold_modes):
                    value = simulation.of(current)
                    lines.append(f".names {name_of(current)}" + ("\n1" if value else ""))
                else:
                    inputs.add(name_of(current))
                continue
            _, instance, pin = netlist.driver[current]
            master, connections = netlist.instances[instance]
            pins = [p for p, d in simulation.lef_pins[master].items() if d != "OUTPUT"]
            rows = []
            for bits in range(1 << len(pins)):
                values = {p: (bits >> index) & 1 for index, p in enumerate(pins)}
                if eval(simulation.functions[master][pin], {"v": values}) & 1:
                    rows.append("".join(str(values[p]) for p in pins) + " 1")
            names = []
            for p in pins:
                if p in connections:
                    names.append(name_of(connections[p]))
                    stack.append(connections[p])
                else:
                    names.append(blif_name("const:open"))
            lines.append(f".names {' '.join(names)} {name_of(current)}\n" + "\n".join(rows))
        return name_of(net)

    outputs = []
    for output, net in roots.items():
        source = emit(net)
        outputs.append(blif_name("po:" + output))
        lines.append(f".names {source} {outputs[-1]}\n1 1")
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names const:open\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return sorted(inputs)


def prove(first, first_roots, second, second_roots, work, label):
    """Names of the roots whose logic differs, by ABC's equivalence check."""
    import subprocess
    failing = set()
    names = sorted(set(first_roots) & set(second_roots))
    for attempt in range(200):
        kept = [name for name in names if name not in failing]
        if not kept:
            return failing
        first_inputs = write_blif(first, {name: first_roots[name] for name in kept}, f"{work}/{label}_a.blif")
        second_inputs = write_blif(second, {name: second_roots[name] for name in kept}, f"{work}/{label}_b.blif")
        # both networks must read the same inputs
        for path, own, other in ((f"{work}/{label}_a.blif", first_inputs, second_inputs),
                                 (f"{work}/{label}_b.blif", second_inputs, first_inputs)):
            missing = sorted(set(other) - set(own))
            if missing:
                text = open(path).read().split("\n")
                text[1] = text[1] + " " + " ".join(missing)
                open(path, "w").write("\n".join(text))
        result = subprocess.run(["yosys-abc", "-c", f"cec {work}/{label}_a.blif {work}/{label}_b.blif"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout
        if "Networks are equivalent" in text:
            return failing
        match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
        if not match:
            raise SystemExit(f"{label}: the equivalence check neither passed nor named an output:\n{text[-2000:]}")
        found = {name for name in kept if blif_name("po:" + name) in match.group(1).split()}
        if not found:
            raise SystemExit(f"{label}: failing outputs not understood: {match.group(1)[:200]}")
        failing |= found
    raise SystemExit(f"{label}: more than 200 rounds of the equivalence check")


def end_points(netlist, lef_pins):
    points = {}
    for name, (master, connections) in netlist.instances.items():
        if not LEAF_CELL.match(master):
            continue
        for pin, net in connections.items():
            if lef_pins[master].get(pin) != "OUTPUT":
                points[("pin", name, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "OUTPUT" and not INSERTED_OUTPUT.match(name):
            points[("port", name)] = name
    return points


def quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the equivalence checks' files")
    parser.add_argument("--prove-end-points", action="store_true",
                        help="also prove the end points that simulate alike")
    parser.add_argument("--resubstitute", action="store_true",
                        help="build AND terms and gate inputs from routed nets where they serve, "
                             "on biased random values, and prove the whole edit")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty(args.liberty)
    frozen = Netlist(args.frozen, lef_pins)
    changed = Netlist(args.changed, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    old = Simulation(frozen, lef_pins, functions, args.seed, args.resubstitute)
    new = Simulation(changed, lef_pins, functions, args.seed, args.resubstitute)
    routed = Simulation(layout, lef_pins, functions, args.seed, args.resubstitute)

    old_points = end_points(frozen, lef_pins)
    new_points = end_points(changed, lef_pins)
    layout_points = end_points(layout, lef_pins)

    # The routed design must compute what the frozen netlist does, or its
    # nets can't be matched. Scan pins are held by scan_en.
    mismatches = [point for point, net in old_points.items()
                  if point in layout_points and routed.of(layout_points[point]) != old.of(net)]
    missing = [point for point in old_points if point not in layout_points]
    if mismatches or missing:
        for point in (mismatches + missing)[:20]:
            print("routed design differs from the frozen netlist at", "/".join(point[1:]), file=sys.stderr)
        raise SystemExit(f"{len(mismatches)} end points differ and {len(missing)} are missing in the routed design")

    differing = {point for point, net in new_points.items()
                 if point not in old_points or old.of(old_points[point]) != new.of(net)}
    # Random values can miss a difference that needs rare inputs, so the
    # end points that look unchanged are proved so.
    alike = {"/".join(point[1:]): point for point in new_points if point not in differing}
    proved_different = set()
    if args.prove_end_points:
        proved_different = prove(old, {key: old_points[point] for key, point in alike.items()},
                                 new, {key: new_points[point] for key, point in alike.items()},
                                 args.work, "end_points")
    differing |= {alike[key] for key in proved_different}
    differing = sorted(differing)
    removed_registers = sorted(name for name, (master, _) in frozen.instances.items()
                               if LEAF_CELL.match(master) and name not in changed.instances)
    added_registers = sorted(name for name, (master, _) in changed.instances.items()
                             if LEAF_CELL.match(master) and name not in frozen.instances)
    for name in added_registers + removed_registers:
        master = (changed.instances.get(name) or frozen.instances[name])[0]
        if not SCAN_TWIN.match(master):
            raise SystemExit(f"the change adds or removes {name} ({master}), which the edit can't make")

    # routed nets by their values, and where their drivers stand
    places = read_def_places(args.def_file)
    by_value = collections.defaultdict(list)
    for net, source in layout.driver.items():
        if source[0] == "pin" and source[1] in places:
            by_value[routed.of(net)].append((net, places[source[1]]))
        elif source[0] == "port":
            by_value[routed.of(net)].append((net, None))

    # Nets match with scan_en and test_mode at 0, as in the equivalence
    # check. A routed net that matches only so, such as the core reset ahead
    # of its test-mode gate, would change the test mode, so it is refused.
    new_free = Simulation(changed, lef_pins, functions, args.seed, args.resubstitute, hold_modes=False)
    routed_free = Simulation(layout, lef_pins, functions, args.seed, args.resubstitute, hold_modes=False)
    refused = {}
    alike_free = {}

    def candidates_of(net, value):
        if net not in alike_free:
            found = by_value.get(value, [])
            wanted = new_free.of(net) if found else None
            alike_free[net] = [entry for entry in found if routed_free.of(entry[0]) == wanted]
            if len(alike_free[net]) < len(found):
                refused[net] = sorted(entry[0] for entry in found if routed_free.of(entry[0]) != wanted)
        return alike_free[net]

    def nearest(net, value, target):
        if net in banned:
            return None
        candidates = candidates_of(net, value)
        if not candidates:
            return None
        if target is None:
            return candidates[0][0]
        placed = [(abs(x - target[0]) + abs(y - target[1]), net)
                  for net, place in candidates if place is not None for x, y in [place]]
        return min(placed)[1] if placed else candidates[0][0]

    banned = set()
    needed = {}
    mapped = {}

    def source_of(net, target=None):
        if net in mapped:
            return mapped[net]
        leaf = new.leaf(net)
        value = new.of(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in added_registers:
            result = ("added", leaf[1], leaf[2])
        elif nearest(net, value, target) is not None:
            result = ("net", nearest(net, value, target))
        elif leaf is not None and leaf[0] == "tie":
            result = ("tie", "HI" if value else "LO")
        elif leaf is not None:
            raise SystemExit(f"leaf {leaf} of the changed netlist has no counterpart in the routed design")
        elif args.resubstitute and cover_cube(net):
            result = ("new", net)
        else:
            _, instance, pin = changed.driver[net]
            master, connections = changed.instances[instance]
            needed[instance] = master
            mapped[net] = ("new", net)
            # One input at most is taken from the routed design, since the
            # care set of each was found with the other inputs as they are.
            relieved = None
            if args.resubstitute:
                best = 0
                for input_pin in sorted(connections):
                    if lef_pins[master].get(input_pin) == "OUTPUT":
                        continue
                    candidate = relieve_input(instance, input_pin)
                    saved = changed_cost(connections[input_pin], set()) if candidate else 0
                    if saved > best:
                        best, relieved = saved, (input_pin, candidate)
            if relieved:
                overrides[(instance, relieved[0])] = relieved[1]
                counters["inputs"] += 1
            for input_pin, input_net in connections.items():
                if lef_pins[master].get(input_pin) != "OUTPUT":
                    if relieved and input_pin == relieved[0]:
                        continue
                    source_of(input_net, target)
            result = ("new", net)
        mapped[net] = result
        return result

    # AND terms and gate inputs from the routed design
    kinds = resubstitute.GateKinds(functions, lef_pins)
    builder = resubstitute.Builder(kinds, resubstitute.read_areas(args.liberty))
    changed_cubes = resubstitute.Cubes(new, kinds)
    routed_cubes = resubstitute.Cubes(routed, kinds)
    cover_gates = []
    overrides = {}
    banned_overrides = set()
    banned_covers = set()
    counters = collections.Counter()

    def is_register(master):
        return bool(LEAF_CELL.match(master))

    def routed_leaf_net(key):
        if key[0] == "port":
            return key[1] if key[1] in layout.ports else None
        instance = layout.instances.get(key[1])
        return instance[1].get(key[2]) if instance else None

    def matched(net):
        return new.leaf(net) is not None or nearest(net, new.of(net), None) is not None

    def changed_cost(net, seen):
        """Gates of a changed cone down to leaves and routed matches."""
        if net in seen or matched(net):
            return 0
        seen.add(net)
        _, instance, _ = changed.driver[net]
        master, connections = changed.instances[instance]
        return 1 + sum(changed_cost(n, seen) for p, n in connections.items()
                       if lef_pins[master].get(p) != "OUTPUT")

    def cover_cube(net):
        if net in banned_covers:
            return False
        cube = changed_cubes.of(net)
        if cube is None or len(cube[1]) < 5:
            return False
        polarity, literals = cube
        starts = []
        for key, _ in literals:
            leaf_net = routed_leaf_net(key)
            if leaf_net is None:
                return False
            starts.append(leaf_net)

        def inside(candidate):
            found = routed_cubes.of(candidate)
            return found is not None and found[1] <= literals

        pool = resubstitute.forward_pool(layout, lef_pins, starts, inside, 12, 4000, is_register)
        candidates = sorted((len(routed_cubes.of(n)[1]), n) for n in pool)
        uncovered = set(literals)
        terms = []
        while True:
            best = None
            for size, candidate in candidates:
                gain = len(routed_cubes.of(candidate)[1] & uncovered)
                if gain >= 2 and (best is None or gain > best[0] or (gain == best[0] and size < best[1])):
                    best = (gain, size, candidate)
            if best is None:
                break
            found_polarity, found = routed_cubes.of(best[2])
            terms.append((("routed", best[2]), found_polarity))
            uncovered -= found
        if not terms:
            return False
        for key, level in sorted(uncovered):
            terms.append((("routed", routed_leaf_net(key)), level))
        if builder.cost(len(terms)) >= changed_cost(net, set()):
            return False
        names = iter(range(1 << 30))

        def new_net():
            return ("internal", f"cover:{net}:{next(names)}")

        gates_before = len(cover_gates)
        out = builder.build(terms, polarity, new_net, cover_gates)
        if out[0] != "internal":
            del cover_gates[gates_before:]
            return False
        # the last gate drives the cone's own net
        master, pins = cover_gates[-1]
        for pin, signal in pins.items():
            if signal == out:
                pins[pin] = ("internal", net)
        counters["covers"] += 1
        return True

    sensitizing = {}

    def sensitizing_cube(master, output_pin, input_pin):
        """Values of the other inputs, as far as they are fixed, under which
        the input decides the output, if that set is a cube."""
        key = (master, input_pin)
        if key in sensitizing:
            return sensitizing[key]
        code = functions[master][output_pin]
        others = sorted(p for p, d in lef_pins[master].items() if d != "OUTPUT" and p != input_pin)
        rows = []
        try:
            for bits in range(1 << len(others)):
                values = {p: (bits >> i) & 1 for i, p in enumerate(others)}
                if (eval(code, {"v": {**values, input_pin: 0}}) ^ eval(code, {"v": {**values, input_pin: 1}})) & 1:
                    rows.append(values)
        except KeyError:
            rows = []
        result = None
        if rows:
            fixed = {p: rows[0][p] for p in others if all(row[p] == rows[0][p] for row in rows)}
            if len(rows) == 1 << (len(others) - len(fixed)):
                result = fixed
        sensitizing[key] = result
        return result

    def relieve_input(instance, input_pin):
        """Take a routed net for an input where it decides the gate alike."""
        if (instance, input_pin) in banned_overrides:
            return None
        master, connections = changed.instances[instance]
        input_net = connections[input_pin]
        if matched(input_net) or new.leaf(input_net) is not None:
            return None
        output_pin = [p for p, d in lef_pins[master].items() if d == "OUTPUT"]
        if len(output_pin) != 1 or output_pin[0] not in functions.get(master, {}):
            return None
        # Where the other inputs of an AND-type gate are terms, the input
        # decides the output exactly where those terms hold: simulate there.
        changed_values, routed_values = new, routed
        condition = sensitizing_cube(master, output_pin[0], input_pin)
        if condition:
            literals = set()
            for other_pin, level in condition.items():
                part = changed_cubes.term(connections[other_pin], level) if other_pin in connections else None
                if part is None:
                    literals = None
                    break
                literals |= part
            if literals and len({key for key, _ in literals}) == len(literals):
                forced = {key: MASK if level else 0 for key, level in literals}
                changed_values = Simulation(changed, lef_pins, functions, args.seed, True, forced)
                routed_values = Simulation(layout, lef_pins, functions, args.seed, True, forced)
        if changed_values is new:
            code = functions[master][output_pin[0]]
            values = {p: new.of(n) for p, n in connections.items() if lef_pins[master].get(p) != "OUTPUT"}
            low = eval(code, {"v": {**values, input_pin: 0}}) & MASK
            high = eval(code, {"v": {**values, input_pin: MASK}}) & MASK
            care = low ^ high
        else:
            care = MASK
        wanted = changed_values.of(input_net) & care
        # values that hardly vary on the care set match too many nets
        if bin(wanted).count("1") < 32 or bin(care & ~wanted).count("1") < 32:
            return None
        support = set()
        stack = [input_net]
        while stack and len(support) < 200:
            current = stack.pop()
            leaf = new.leaf(current)
            if leaf is not None:
                if leaf[0] in ("register", "register_n", "macro", "port"):
                    key = ("register", leaf[1], "Q") if leaf[0] == "register_n" else leaf
                    start = routed_leaf_net(key)
                    if start is not None:
                        support.add(start)
                continue
            _, driver_instance, _ = changed.driver[current]
            driver_master, driver_connections = changed.instances[driver_instance]
            stack.extend(n for p, n in driver_connections.items() if lef_pins[driver_master].get(p) != "OUTPUT")
        pool = resubstitute.forward_pool(layout, lef_pins, sorted(support), lambda n: True, 10, 20000, is_register)
        for candidate in pool:
            if routed_values.of(candidate) & care == wanted:
                return candidate
        return None

    # Each cone takes the nearest copy of a signal to its end point. A new
    # register stands where its first load in the frozen design does.
    def target_of(point):
        if point[0] == "pin" and point[1] in places:
            return places[point[1]]
        return None

    # Every net of the routed design taken for a net of a new cone is proved
    # to carry the same logic; one that doesn't is built from the cone.
    # gates of the new cones, with their nets and where each came from
    def build_gates():
        built = []
        for instance in sorted(needed):
            master, connections = changed.instances[instance]
            pins = {}
            for pin, net in connections.items():
                if (instance, pin) in overrides:
                    pins[pin] = ("routed", overrides[(instance, pin)])
                elif lef_pins[master].get(pin) == "OUTPUT" or mapped[net][0] == "new":
                    pins[pin] = ("internal", net)
                else:
                    pins[pin] = ("boundary", net)
            built.append((master, pins, ("instance", instance)))
        for master, pins in cover_gates:
            root = [signal[1] for pin, signal in pins.items()
                    if lef_pins[master].get(pin) == "OUTPUT"][0]
            if root.startswith("cover:"):
                root = root[len("cover:"):].rsplit(":", 1)[0]
            built.append((master, pins, ("cover", root)))
        return built

    # The edited routed design, simulated and proved against the changed
    # netlist at every end point that the edit drives.
    def prove_edit(built):
        edited = Netlist.__new__(Netlist)
        edited.path = "edited"
        edited.ports = layout.ports
        edited.instances = dict(layout.instances)
        edited.driver = dict(layout.driver)
        edited.loads = layout.loads

        def boundary_net(net):
            kind = mapped[net]
            if kind[0] == "net":
                return kind[1]
            if kind[0] == "tie":
                name = f"eco:tie:{kind[1]}"
                edited.instances["eco:tie"] = ("sky130_fd_sc_hd__conb_1", {"HI": "eco:tie:HI", "LO": "eco:tie:LO"})
                edited.driver["eco:tie:HI"] = ("pin", "eco:tie", "HI")
                edited.driver["eco:tie:LO"] = ("pin", "eco:tie", "LO")
                return name
            if kind[0] == "added":
                name = f"eco:reg:{kind[1]}:{kind[2]}"
                master = changed.instances[kind[1]][0]
                edited.instances[kind[1]] = (master, {kind[2]: name})
                edited.driver[name] = ("pin", kind[1], kind[2])
                return name
            return f"eco:{net}"

        def signal_net(value):
            if value[0] == "internal":
                return f"eco:{value[1]}"
            if value[0] == "routed":
                return value[1]
            return boundary_net(value[1])

        for index, (master, pins, _) in enumerate(built):
            name = f"eco:c{index}"
            connections = {pin: signal_net(value) for pin, value in pins.items()}
            edited.instances[name] = (master, connections)
            for pin, net in connections.items():
                if lef_pins[master].get(pin) == "OUTPUT":
                    edited.driver[net] = ("pin", name, pin)
        roots = {}
        changed_roots = {}
        for point in differing:
            if point[0] == "pin" and point[1] in added_registers and point[2] == "CLK":
                continue
            net = new_points[point]
            key = "/".join(point[1:])
            roots[key] = f"eco:{net}" if mapped[net][0] == "new" else boundary_net(net)
            changed_roots[key] = net
        simulation = Simulation(edited, lef_pins, functions, args.seed, args.resubstitute, hold_modes=False)
        failing = {key for key in roots if simulation.of(roots[key]) != new_free.of(changed_roots[key])}
        failing |= prove(new_free, {k: v for k, v in changed_roots.items() if k not in failing},
                         simulation, {k: v for k, v in roots.items() if k not in failing}, args.work, "edit")
        return failing, roots, edited

    def origins_of(edited, built, nets):
        by_name = {f"eco:c{index}": origin for index, (_, _, origin) in enumerate(built)}
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = edited.driver.get(net)
            if not source or source[0] != "pin" or source[1] not in by_name:
                continue
            found.add(by_name[source[1]])
            stack.extend(edited.instances[source[1]][1].values())
        return found

    for attempt in range(20):
        needed.clear()
        mapped.clear()
        cover_gates.clear()
        overrides.clear()
        counters.clear()
        for point in differing:
            source_of(new_points[point], target_of(point))
        pairs = {f"m{index}": (net, kind[1]) for index, (net, kind)
                 in enumerate(sorted(mapped.items())) if kind[0] == "net" and new.leaf(net) is None}
        wrong = prove(new_free, {key: pair[0] for key, pair in pairs.items()},
                      routed_free, {key: pair[1] for key, pair in pairs.items()}, args.work, "reuse")
        if wrong:
            banned |= {pairs[key][0] for key in wrong}
            continue
        if not args.resubstitute:
            break
        failing, roots, edited = prove_edit(build_gates())
        if not failing:
            break
        built = build_gates()
        origins = origins_of(edited, built, [roots[key] for key in failing])
        print(f"edit differs at {len(failing)} end points; dropping {len(origins)} rewrites", file=sys.stderr)
        for key in sorted(failing):
            print(f"  {key}", file=sys.stderr)
        for origin in sorted(origins):
            print(f"  drop {origin}", file=sys.stderr)
        if not origins:
            raise SystemExit("the edit differs from the changed netlist without a rewrite to drop")
        # inputs taken on random values are the likelier fault, so they go first
        suspects = {key for kind, name in origins if kind == "instance" for key in overrides if key[0] == name}
        if suspects:
            banned_overrides.update(suspects)
        else:
            banned_covers.update(name for kind, name in origins if kind == "cover")
    else:
        raise SystemExit("the edit still differs from the changed netlist after 20 rounds")

    gates = [(master, pins) for master, pins, _ in build_gates()]
    root_signals = {net: ("internal", net) for net, kind in mapped.items() if kind[0] == "new"}

    # edit script
    lines = [f"# generated by eco/cones.py from {args.frozen} and {args.changed}"]
    internal = sorted({value[1] for _, pins in gates for value in pins.values() if value[0] == "internal"})
    net_names = {name: f"{args.prefix}_n{index}" for index, name in enumerate(internal)}
    for name in internal:
        lines.append(f"eco_net {net_names[name]}")

    def boundary_expression(net):
        kind = mapped[net]
        if kind[0] == "net":
            return f"[eco_find_net {quote(kind[1])}]"
        if kind[0] == "tie":
            return f"[eco_tie {kind[1]}]"
        if kind[0] == "added":
            return f"[eco_pin_net {quote(kind[1])} {kind[2]}]"
        raise SystemExit(f"no source for {net}")

    def signal_expression(value):
        if value[0] == "internal":
            return f"[eco_find_net {net_names[value[1]]}]"
        if value[0] == "routed":
            return f"[eco_find_net {quote(value[1])}]"
        if value[0] == "constant":
            return f"[eco_tie {'HI' if value[1] else 'LO'}]"
        return boundary_expression(value[1])

    def expression(net):
        if mapped[net][0] == "new":
            return signal_expression(root_signals[net])
        return boundary_expression(net)

    for register in added_registers:
        master, connections = changed.instances[register]
        twin = SCAN_TWIN.match(master)
        scan_master = f"sky130_fd_sc_hd__s{twin.group(1)}_{twin.group(3)}"
        clock = connections["CLK"]
        neighbours = sorted(load[1] for load in frozen.loads.get(clock, [])
                            if load[0] == "pin" and load[2] == "CLK" and load[1] in layout.instances
                            and SCAN_TWIN.match(frozen.instances[load[1]][0]))
        if not neighbours:
            raise SystemExit(f"new register {register}: no register of the routed design shares its clock {clock}")
        outputs = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(connections.items())
                           if lef_pins[master].get(pin) == "OUTPUT")
        candidates = " ".join(quote(name) for name in neighbours)
        lines.append(f"eco_register {quote(register)} {scan_master} {quote(clock)} [list {candidates}] [list {outputs}]")
    for index, (master, pins) in enumerate(gates):
        connections = " ".join(f"{pin} {signal_expression(value)}" for pin, value in sorted(pins.items()))
        lines.append(f"eco_cell {args.prefix}_c{index} {master} [list {connections}]")
    for point in differing:
        net = new_points[point]
        if point[0] == "port":
            lines.append(f"eco_drive_port {quote(point[1])} {expression(net)}")
        elif point[1] in added_registers and point[2] == "CLK":
            continue
        else:
            lines.append(f"eco_reconnect {quote(point[1])} {point[2]} {expression(net)}")
    for register in removed_registers:
        lines.append(f"eco_remove {quote(register)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    counts = collections.Counter(re.sub(r"_\d+$", "", master) for master, _ in gates)
    with open(args.report, "w") as report:
        report.write(f"end points that differ: {len(differing)}\n")
        for point in differing:
            report.write("  " + "/".join(point[1:]) + "\n")
        report.write(f"registers added: {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write(f"registers removed: {len(removed_registers)}\n")
        for name in removed_registers:
            report.write(f"  {name}\n")
        report.write(f"new logic cells: {len(gates)}\n")
        for name, count in counts.most_common():
            report.write(f"  {count:4d} {name.replace('sky130_fd_sc_hd__', '')}\n")
        reused = sorted({kind[1] for kind in mapped.values() if kind[0] == "net"})
        report.write(f"nets of the routed design used: {len(reused)}\n")
        report.write(f"end points that looked unchanged but were proved different: {len(proved_different)}\n")
        if args.resubstitute:
            report.write(f"AND terms built from the routed design's terms: {counters['covers']}\n")
            report.write(f"gate inputs taken from routed nets: {counters['inputs']}\n")
            report.write("edit proved equal to the changed netlist at every end point it drives\n")
        report.write(f"nets of the routed design that looked alike but were proved different: {len(banned)}\n")
        taken = [net for net in refused if net in mapped]
        report.write(f"nets whose routed matches were refused as alike only with scan_en and test_mode at 0: "
                     f"{len(taken)}\n")
        for net in sorted(taken)[:40]:
            report.write(f"  {net}: {', '.join(refused[net][:4])}" + (" ..." if len(refused[net]) > 4 else "") + "\n")
    for line in open(args.report):
        if not line.startswith("  "):
            print(line.rstrip())


if __name__ == "__main__":
    main()
