# Netlist difference for the late change

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")

# Random patterns per net, in segments where each leaf is 1 with another probability (a word, or the AND or
# OR of several), so that wide conditions such as a zero count also come true. A net that is nearly constant
# in every segment is never paired with another by its patterns alone, since two rare conditions look alike.
SEGMENT = 4096
BIASES = [("or", 1), ("and", 4), ("or", 4), ("and", 8), ("or", 8)]
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1
RARE = SEGMENT // 256


def register_key(name):
    """Name of a register without the suffix that synthesis gives its kind"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_leaf(master):
    """Registers, clock gates and macros end a cone"""
    return master.startswith(("DFF", "SDF", "ICG")) or not master.endswith(("_L", "_R", "_SL"))


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def read_functions(paths):
    """Output functions of the library cells, as Python expressions of their input pins"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = (compile(python, f"{cell}/{pin}", "eval"), parse_function(text))
    return functions


def parse_function(text):
    """Liberty function as a tree of ('not', x), ('and', ...), ('or', ...) and pin names"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def product():
        factors = [factor()]
        while peek() in ("*", "&"):
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            take()
            return inner
        return {"0": "false", "1": "true"}.get(token, token)

    return expression()


def smt_term(tree, names):
    if isinstance(tree, str):
        return names.get(tree, tree)
    return f"({tree[0]} {' '.join(smt_term(part, names) for part in tree[1:])})"


def patterns(name):
    """Random patterns of a cone's leaf, the same in both netlists"""
    seed = hashlib.sha256(name.encode()).digest()
    counter = 0
    value = 0
    full = (1 << SEGMENT) - 1
    for index, (combine, draws) in enumerate(BIASES):
        segment = full if combine == "and" else 0
        for _ in range(draws):
            words = b""
            while len(words) < SEGMENT // 8:
                words += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
                counter += 1
            word = int.from_bytes(words, "little")
            segment = segment & word if combine == "and" else segment | word
        value |= segment << (index * SEGMENT)
    return value


def plain(name):
    """Name without the escapes of Verilog and of the layout database"""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.DOTALL)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = PORT.match(statement + ";")
            if match:
                kind, msb, lsb, name = match.groups()
                bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith(("wire", "output", "input")):
                continue
            if statement.startswith("assign"):
                sys.exit(f"eco_diff: {path} has an assign, which this script does not read")
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"eco_diff: cannot read '{statement[:80]}' in {path}")
            master, name, connections = match.groups()
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(net.strip()) for net in value.strip("{} ").split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = plain(value)
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items() if is_register(master)}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not is_output(pin):
                    self.loads[net].append((name, pin))
        self.values = {}

    def leaf(self, net):
        """Name of the leaf that drives a net, or None for a gate's output"""
        if net in self.inputs:
            return f"port:{net}"
        if net not in self.driver:
            return f"undriven:{net}"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_leaf(master):
            return f"pin:{register_key(name) if is_register(master) else name}/{pin}"
        return None

    def value(self, net):
        """Patterns of a net under the random patterns of its cone's leaves"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = patterns(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if not is_output(p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                if master.startswith("TIEHI"):
                    self.values[top] = MASK
                elif master.startswith("TIELO"):
                    self.values[top] = 0
                else:
                    sys.exit(f"eco_diff: no function for {master}/{pin}")
            else:
                scope = {p: self.values[n] for p, n in inputs.items()}
                self.values[top] = eval(self.functions[master][pin][0], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Data inputs of registers, clock gates and blocks, and output ports, each with its net"""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not is_leaf(master):
                continue
            key = register_key(name) if is_register(master) else name
            for pin, net in pins.items():
                if not is_output(pin):
                    points[("pin", key, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def smt(self, net, tag, lines, leaves):
        """Define a net's cone in SMT-LIB, with leaves common to both netlists"""
        stack = [net]
        defined = set()
        while stack:
            top = stack[-1]
            if top in defined:
                stack.pop()
                continue
            leaf = self.leaf(top)
            name = f"|{tag}:{top}|"
            if leaf is not None:
                if leaf not in leaves:
                    leaves.add(leaf)
                    lines.append(f"(declare-const |{leaf}| Bool)")
                lines.append(f"(define-fun {name} () Bool |{leaf}|)")
                defined.add(top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            master, pins = self.cells[cell]
            inputs = {p: n for p, n in pins.items() if not is_output(p)}
            missing = [n for n in inputs.values() if n not in defined]
            if missing:
                stack.extend(missing)
                continue
            if master.startswith("TIEHI"):
                term = "true"
            elif master.startswith("TIELO"):
                term = "false"
            else:
                term = smt_term(self.functions[master][pin][1], {p: f"|{tag}:{n}|" for p, n in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {term})")
            defined.add(top)
            stack.pop()
        return f"|{tag}:{net}|"


def prove_equal(base, base_net, change, change_net):
    """Whether two nets are equal for every value of their leaves, by the SMT solver"""
    lines = []
    leaves = set()
    left = base.smt(base_net, "base", lines, leaves)
    right = change.smt(change_net, "change", lines, leaves)
    lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
    result = subprocess.run(["z3", "-smt2", "-T:120", "-in"], input="\n".join(lines), capture_output=True, text=True)
    return result.stdout.strip() == "unsat"


def rare(value):
    for index in range(len(BIASES)):
        count = ((value >> (index * SEGMENT)) & ((1 << SEGMENT) - 1)).bit_count()
        if RARE <= count <= SEGMENT - RARE:
            return False
    return True


def cone(netlist, net, nets):
    """Add the nets of a cone, leaves included, to a set"""
    stack = [net]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if netlist.leaf(net) is None:
            name, _ = netlist.driver[net]
            stack.extend(n for p, n in netlist.cells[name][1].items() if not is_output(p))


def scan_only(netlist, net):
    """Whether a net reaches scan inputs alone, through buffers"""
    loads = netlist.loads[net]
    for name, pin in loads:
        master = netlist.cells[name][0]
        if pin == "SI":
            continue
        if master.startswith(("BUF", "HB")) and scan_only(netlist, netlist.cells[name][1]["Y"]):
            continue
        return False
    return bool(loads)


class Substitution:
    """Trial of feeding the data loads of a layout net from a new signal"""

    def __init__(self, base, ranks, values, endpoints):
        self.base = base
        self.ranks = ranks
        self.values = values
        self.endpoints = endpoints

    def loads(self, net):
        """Loads that take the new signal: data pins, not scan or clock pins, nor buffers to scan inputs"""
        chosen = []
        for name, pin in self.base.loads[net]:
            master = self.base.cells[name][0]
            if pin in {"SI", "SE", "CLK", "clk"}:
                continue
            if master.startswith(("BUF", "HB")) and scan_only(self.base, self.base.cells[name][1]["Y"]):
                continue
            chosen.append((name, pin))
        return chosen

    def run(self, loads, value):
        """Values of the endpoints that change when the loads read value, or None where scan is reached"""
        pinned = {load: value for load in loads}
        changed = {}
        queue = {}
        for name, _ in loads:
            queue[name] = self.ranks.get(name, -1)
        reached = {}
        while queue:
            name = min(queue, key=queue.get)
            del queue[name]
            master, pins = self.base.cells[name]
            if is_leaf(master):
                for pin, net in pins.items():
                    if is_output(pin):
                        continue
                    new = pinned.get((name, pin), changed.get(net, self.values[net]))
                    if new != self.values[net] or (name, pin) in pinned:
                        if pin in {"SI", "SE"}:
                            return None
                        reached[("pin", register_key(name) if is_register(master) else name, pin)] = new
                continue
            scope = {}
            for pin, net in pins.items():
                if not is_output(pin):
                    scope[pin] = pinned.get((name, pin), changed.get(net, self.values[net]))
            for pin, net in pins.items():
                if not is_output(pin):
                    continue
                if master.startswith("TIE"):
                    continue
                new = eval(self.base.functions[master][pin][0], {}, scope) & MASK
                if new == changed.get(net, self.values[net]):
                    continue
                changed[net] = new
                if net in self.base.outputs:
                    reached[("port", net)] = new
                for load, _ in self.base.loads[net]:
                    queue[load] = self.ranks.get(load, -1)
        return reached, changed


def topological_ranks(netlist):
    """Rank of each gate after every gate that feeds it"""
    ranks = {}
    for name, (master, pins) in netlist.cells.items():
        if is_leaf(master) or name in ranks:
            continue
        stack = [name]
        while stack:
            top = stack[-1]
            if top in ranks:
                stack.pop()
                continue
            feeders = []
            for pin, net in netlist.cells[top][1].items():
                if not is_output(pin) and netlist.leaf(net) is None:
                    feeder = netlist.driver[net][0]
                    if feeder not in ranks:
                        feeders.append(feeder)
            if feeders:
                stack.extend(feeders)
                continue
            ranks[top] = 1 + max([ranks[netlist.driver[n][0]] for p, n in netlist.cells[top][1].items()
                                  if not is_output(p) and netlist.leaf(n) is None] or [0])
            stack.pop()
    return ranks


def mismatch(value, target):
    return (value ^ target).bit_count()


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="List the cells and connections that take a layout to a changed netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells in either netlist")
    parser.add_argument("--scan-output", action="append", default=[],
                        help="output port, with * allowed, that the layout's scan chains drive")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("change", help="synthesized netlist of the changed RTL")
    parser.add_argument("out", help="list of changes for the layout script")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, functions)
    change = Netlist(arguments.change, functions)
    print(f"eco_diff: base layout {len(base.cells)} cells, changed netlist {len(change.cells)} cells")

    # Find the endpoints whose function changed. Scan inputs are the layout's own.
    def scan_output(point):
        return point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in arguments.scan_output)

    base_points = {point: net for point, net in base.endpoints().items() if not scan_output(point)
                   and (point[0] == "port" or point[2] not in {"SE", "SI"} or point[1] not in base.registers)}
    change_points = {point: net for point, net in change.endpoints().items() if not scan_output(point)}
    new_registers = sorted(set(change.registers) - set(base.registers))
    removed_registers = sorted(set(base.registers) - set(change.registers))
    for point in sorted(set(base_points) - set(change_points)):
        if point[0] == "port" or point[1] not in removed_registers:
            sys.exit(f"eco_diff: endpoint {' '.join(point[1:])} is gone from the changed netlist")
    changed = []
    for point, net in sorted(change_points.items()):
        if point[0] == "pin" and point[1] in new_registers:
            continue
        if point not in base_points:
            sys.exit(f"eco_diff: endpoint {' '.join(point[1:])} is new in the changed netlist")
        base_net = base_points[point]
        new_value = change.value(net)
        if new_value != base.value(base_net):
            changed.append(point)
        elif rare(new_value) and not prove_equal(base, base_net, change, net):
            changed.append(point)

    # Feed layout nets from new signals or constants where that lets the new cones reuse more of the layout.
    # Each step takes the trial that most lowers the count of cells to add, the signal's own cone included;
    # no trial may change an endpoint that the change leaves alone, or reach a scan input.
    targets = {point: change.value(change_points[point]) for point in changed}
    old_region = set()
    for point in changed:
        cone(base, base_points[point], old_region)
    new_region = set()
    for point in changed:
        cone(change, change_points[point], new_region)
    roots = [change_points[point] for point in changed]
    for key in new_registers:
        cone(change, change.cells[change.registers[key]][1]["D"], new_region)
        roots.append(change.cells[change.registers[key]][1]["D"])
    signals = {net: change.value(net) for net in new_region if change.leaf(net) is None and not rare(change.value(net))}
    signals["constant:0"] = 0
    values = {net: base.value(net) for net in list(base.driver) + base.inputs}
    trial = Substitution(base, topological_ranks(base), values, base_points)
    known = defaultdict(int)
    for net in base.driver:
        if net not in base.outputs and base.leaf(net) is None and not rare(values[net]):
            known[values[net]] += 1

    def copy_cost(phases):
        """Cells to add for the cones of the nets of each phase, reusing the layout's nets of equal or
        opposite value that the phase may use"""
        count = 0
        seen = set()
        for nets, known in phases:
            stack = list(nets)
            while stack:
                net = stack.pop()
                if net in seen or net.startswith("constant:") or change.leaf(net) is not None:
                    continue
                value = change.value(net)
                if not rare(value) and known.get(value):
                    continue
                seen.add(net)
                count += 1
                if not rare(value) and known.get(value ^ MASK):
                    continue
                name, _ = change.driver[net]
                stack.extend(n for p, n in change.cells[name][1].items() if not is_output(p))
        return count

    def behind(loads):
        """Nets that the given loads reach through gates"""
        nets = set()
        stack = [name for name, _ in loads]
        while stack:
            name = stack.pop()
            master, pins = base.cells[name]
            if is_leaf(master):
                continue
            for pin, net in pins.items():
                if is_output(pin) and net not in nets:
                    nets.add(net)
                    stack.extend(load for load, _ in base.loads[net])
        return nets

    substitutions = []
    fanout = set()
    unpatched = dict(known)
    total = copy_cost([(roots, known)])
    print(f"eco_diff: {total} cells to add by copying the cones alone")
    for step in range(64):
        best = None
        for net in sorted(old_region):
            if net in fanout or net in base.outputs or base.driver.get(net, ("", ""))[0].startswith("TIE"):
                continue
            loads = trial.loads(net)
            if not loads or len(loads) > 64:
                continue
            value = values[net]
            distances = []
            for signal, signal_value in signals.items():
                for inverted in (False, True):
                    candidate = signal_value ^ MASK if inverted else signal_value
                    distance = mismatch(value, candidate)
                    if distance:
                        distances.append((distance, signal, inverted, candidate))
            distances.sort()
            trials = distances[:2] + [entry for entry in distances if entry[1] == "constant:0"]
            for distance, signal, inverted, candidate in trials:
                result = trial.run(loads, candidate)
                if result is None:
                    continue
                reached, changed_nets = result
                if any(point not in targets and point in base_points and new != values[base_points[point]]
                       for point, new in reached.items()):
                    continue
                after = dict(known)
                for changed_net, new in changed_nets.items():
                    if changed_net in base.outputs or base.leaf(changed_net) is not None:
                        continue
                    if not rare(values[changed_net]):
                        after[values[changed_net]] -= 1
                    if not rare(new):
                        after[new] = after.get(new, 0) + 1

                # The signals' own cones may not use the nets behind any fed net
                hidden = behind(loads)
                untouched = dict(unpatched)
                for hidden_net in hidden:
                    if hidden_net in values and not rare(base.value(hidden_net)) and base.leaf(hidden_net) is None:
                        untouched[base.value(hidden_net)] = untouched.get(base.value(hidden_net), 0) - 1
                feeds = [entry[1] for entry in substitutions] + [signal]
                feeds = [feed for feed in feeds if not feed.startswith("constant:")]
                price = copy_cost([(feeds, untouched), (roots, after)]) + inverted
                if price < total and (best is None or price < best[0]):
                    best = (price, net, signal, inverted, loads, changed_nets, after, untouched, hidden)
        if best is None:
            break
        total, net, signal, inverted, loads, changed_nets, known, unpatched, hidden = best
        values.update(changed_nets)
        fanout.add(net)
        fanout.update(hidden)
        substitutions.append((net, signal, inverted, loads))
        print(f"eco_diff: feed {len(loads)} loads of {net} from {'the inverse of ' if inverted else ''}{signal}, "
              f"{total} cells to add")
    fixed = [point for point in changed if values[base_points[point]] == targets[point]]
    print(f"eco_diff: {len(substitutions)} nets fed anew set {len(fixed)} of {len(changed)} changed endpoints right")

    # Index the layout's nets by their patterns, gate outputs ahead of buffer outputs. The cones of the
    # signals that feed old nets may not use the nets behind them, which would close a loop.
    def index(skip):
        found = {}
        for net in base.driver:
            if net in base.outputs or net in skip or base.leaf(net) is not None:
                continue
            value = values[net]
            if rare(value):
                continue
            rank = (net not in fanout, base.cells[base.driver[net][0]][0].startswith(("BUF", "HB")))
            if value not in found or rank < found[value][1]:
                found[value] = (net, rank)
        return found

    by_value = index(fanout)

    # Copy the cones of the changed endpoints and the new registers, down to the layout's nets of the same
    # function or its complement, to the leaves that it has, or to its ports
    created = {}
    complement = MASK

    def reference(net):
        leaf = change.leaf(net)
        if leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "port":
                return leaf
            instance, _, pin = rest.rpartition("/")
            if instance in base.registers:
                return f"pin:{base.registers[instance]}/{pin}"
            if instance in base.cells:
                return leaf
            if instance not in change.registers:
                sys.exit(f"eco_diff: new clock gate or block {instance} is not supported")
        else:
            value = change.value(net)
            if not rare(value):
                if value in by_value:
                    return f"net:{by_value[value][0]}"
                if value ^ complement in by_value:
                    source = by_value[value ^ complement][0]
                    name = f"inverse{source}"
                    created.setdefault(name, f"cell {name} INVx1_ASAP7_75t_L A=net:{source} Y=new:{name}")
                    return f"new:{name}"
        name, pin = change.driver[net]
        if name not in created:
            created[name] = None
            master, pins = change.cells[name]
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if is_output(cell_pin):
                    connections.append(f"{cell_pin}=new:{cell_net}")
                elif is_register(master) and cell_pin == "CLK":
                    connections.append(f"CLK=clock:{clock_reference(cell_net)}")
                else:
                    connections.append(f"{cell_pin}={reference(cell_net)}")
            kind = "flop" if is_register(master) else "cell"
            created[name] = f"{kind} {name} {master} {' '.join(connections)}"
        return f"new:{net}"

    def clock_reference(net):
        leaf = change.leaf(net)
        kind, _, rest = leaf.partition(":")
        if kind == "port" or kind == "pin" and rest.rpartition("/")[0] in base.cells:
            return leaf
        sys.exit(f"eco_diff: clock net {net} comes from {leaf}")

    records = []
    for net, signal, inverted, loads in substitutions:
        if signal == "constant:0":
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if inverted else ("TIELOx1_ASAP7_75t_L", "L")
            name = f"constant{len(created)}"
            created[name] = f"cell {name} {master} {pin}=new:{name}"
            source = f"new:{name}"
            inverted = False
        else:
            source = reference(signal)
        if inverted:
            name = f"inverse{signal}"
            created.setdefault(name, f"cell {name} INVx1_ASAP7_75t_L A={source} Y=new:{name}")
            source = f"new:{name}"
        records.append(f"feed {source} {' '.join(f'{cell}/{pin}' for cell, pin in loads)}")
    by_value.clear()
    by_value.update(index(set()))
    for key in new_registers:
        reference(change.cells[change.registers[key]][1]["QN"])
    for point in changed:
        if point in fixed:
            continue
        if point[0] == "port":
            records.append(f"port {point[1]} {reference(point[1])}")
            continue
        _, key, pin = point
        name = base.registers.get(key, key)
        net = change_points[point]
        if pin in {"CLK", "clk"}:
            records.append(f"clock {name} {pin} {clock_reference(net)}")
        else:
            records.append(f"endpoint {name} {pin} {reference(net)}")
    records = list(created.values()) + records
    records.extend(f"remove {base.registers[key]}" for key in removed_registers)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(records) + "\n")
    cells = sum(record.startswith("cell ") for record in records)
    flops = sum(record.startswith("flop ") for record in records)
    print(f"eco_diff: {len(changed)} changed endpoints, {len(new_registers)} new and "
          f"{len(removed_registers)} removed registers")
    print(f"eco_diff: {cells} gates and {flops} flops to add, written to {arguments.out}")
    for point in changed:
        print(f"eco_diff: changed {' '.join(point[1:])}")
    for key in new_registers:
        print(f"eco_diff: new {change.registers[key]}")


if __name__ == "__main__":
    main()
