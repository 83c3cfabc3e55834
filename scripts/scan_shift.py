#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

TESTBENCH = "tests/scan/scan_shift_tb.sv"
PATTERN_MARGIN = 64
PARTITIONS = ("slu_lane", "slu_gather")
SPEC_CHAINS = {"slu_lane": 8, "slu_gather": 8, "slu": 48}
SPEC_THROUGH = {"slu": 40}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def say(message):
    print(f"scan shift: {message}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


# Read a chain list into {index: chain}
def read_chains(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("chain "):
                words = line.split()
                current = {"index": int(words[1]), "clock": words[5], "members": []}
                if words[6] == "length":
                    current["length"] = int(words[7])
                else:
                    current["block"] = words[7]
                    current["block_chain"] = int(words[8])
                chains[current["index"]] = current
            elif line.strip():
                current["members"].append(line.strip())
    for chain in chains.values():
        if "length" in chain and chain["length"] != len(chain["members"]):
            sys.exit(f"scan shift: {path} gives chain {chain['index']} {chain['length']} flops and lists {len(chain['members'])}")
    return chains


# Liberty reading
def matching_brace(text, start):
    depth = 0
    position = start
    token = re.compile(r'[{}"]|/\*')
    while True:
        match = token.search(text, position)
        if match is None:
            raise ValueError("unbalanced braces in Liberty")
        found = match.group()
        if found == '"':
            position = text.index('"', match.end()) + 1
            continue
        if found == "/*":
            position = text.index("*/", match.end()) + 2
            continue
        depth += 1 if found == "{" else -1
        position = match.end()
        if depth == 0:
            return match.start()


def statements(text, start, end):
    """Yield (name, args, value, body) for each statement between start and end."""
    position = start
    head = re.compile(r'[\s\\]*(?:/\*.*?\*/[\s\\]*)*([A-Za-z_][\w.]*)\s*', re.S)
    while position < end:
        match = head.match(text, position)
        if match is None or match.end() > end or not match.group(1):
            break
        name = match.group(1)
        position = match.end()
        if text[position] == ":":
            value_match = re.compile(r':\s*("(?:[^"\\]|\\[\s\S])*"|[^;\n]*)\s*;?').match(text, position)
            yield name, None, value_match.group(1).strip().strip('"'), None
            position = value_match.end()
        elif text[position] == "(":
            close = text.index(")", position)
            args = [arg.strip().strip('"') for arg in text[position + 1:close].split(",")]
            position = close + 1
            brace = re.compile(r"\s*([{;]?)").match(text, position)
            if brace.group(1) == "{":
                body_start = brace.end()
                body_end = matching_brace(text, brace.end() - 1)
                yield name, args, None, (body_start, body_end)
                position = body_end + 1
            else:
                yield name, args, None, None
                position = brace.end()
        else:
            position = text.index(";", position) + 1


def attributes(text, body):
    found = {}
    groups = []
    for name, args, value, inner in statements(text, *body):
        if inner is None and value is not None:
            found[name] = value
        elif inner is not None:
            groups.append((name, args, inner))
    return found, groups


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def find_cells(text, wanted):
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        if match.group(1) in wanted:
            cells[match.group(1)] = (match.end(), matching_brace(text, match.end() - 1))
    return cells


# Liberty function to SystemVerilog
class Expression:
    def __init__(self, source):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", source)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.either()
        if self.peek() is not None:
            raise ValueError(f"cannot read function near {self.peek()}")
        return result

    def either(self):
        result = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            result = f"({result} | {self.both()})"
        return result

    def both(self):
        result = self.exclusive()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            result = f"({result} & {self.exclusive()})"
        return result

    def exclusive(self):
        result = self.unary()
        while self.peek() == "^":
            self.take()
            result = f"({result} ^ {self.unary()})"
        return result

    def unary(self):
        token = self.take()
        if token == "!":
            result = f"(~{self.unary()})"
        elif token == "(":
            result = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token} in function")
        else:
            result = token
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result


def verilog(function):
    return Expression(function).convert()


# Write a next-state function as nested selects, smallest order first.
# With scan_en held, the simulator's constant folding then drops the data
# cone of every flop, which a sum of products would keep.
def selects(function):
    source = verilog(function)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", source.replace("1'b", ""))))
    evaluable = source.replace("1'b0", "0").replace("1'b1", "1")

    def value(assignment):
        return eval(evaluable, {}, dict(assignment)) & 1

    def expand(order, assignment):
        if not order:
            return f"1'b{value(assignment)}"
        name = order[0]
        high = expand(order[1:], assignment + [(name, 1)])
        low = expand(order[1:], assignment + [(name, 0)])
        if high == low:
            return high
        if (high, low) == ("1'b1", "1'b0"):
            return name
        if (high, low) == ("1'b0", "1'b1"):
            return f"(~{name})"
        return f"({name} ? {high} : {low})"

    return min((expand(list(order), []) for order in itertools.permutations(names)), key=len)


def clock_edge(clocked_on):
    name = clocked_on.strip().strip("()")
    if name.startswith("!"):
        return f"negedge {name[1:].strip()}"
    return f"posedge {name}"


# Write one cell model from its Liberty group
def cell_model(name, text, body, bus_types):
    _, groups = attributes(text, body)
    ports = []
    declarations = []
    lines = []
    internal = set()
    for kind, args, inner in groups:
        if kind not in ("pin", "bus"):
            continue
        pin_attributes, _ = attributes(text, inner)
        direction = pin_attributes.get("direction")
        pin = args[0]
        if direction == "internal":
            internal.add(pin)
            continue
        width = ""
        if kind == "bus":
            low, high = sorted(bus_types[pin_attributes["bus_type"]])
            width = f" [{high}:{low}]"
        ports.append(pin)
        declarations.append(f"  {direction}{width} {pin};")
        function = pin_attributes.get("function") or pin_attributes.get("state_function")
        if direction == "output":
            if function:
                lines.append(f"  assign {pin} = {verilog(function)};")
            else:
                lines.append(f"  assign {pin} = '0;")

    for kind, args, inner in groups:
        if kind == "ff":
            state, complement = args
            ff_attributes, _ = attributes(text, inner)
            if "clear" in ff_attributes or "preset" in ff_attributes:
                raise ValueError(f"{name}: flops with a clear or preset are not modelled")
            declarations.append(f"  reg {state};")
            declarations.append(f"  wire {complement} = ~{state};")
            lines.append(f"  always @({clock_edge(ff_attributes['clocked_on'])}) {state} <= {selects(ff_attributes['next_state'])};")
        elif kind == "latch":
            state, complement = args
            latch_attributes, _ = attributes(text, inner)
            declarations.append(f"  reg {state};")
            declarations.append(f"  wire {complement} = ~{state};")
            lines.append(f"  always_latch if ({verilog(latch_attributes['enable'])}) {state} = {verilog(latch_attributes['data_in'])};")
        elif kind == "statetable":
            inputs = args[0].split()
            state = args[1].split()[0]
            table_attributes, _ = attributes(text, inner)
            declarations.append(f"  reg {state};")
            branches = []
            for row in table_attributes["table"].replace("\\", " ").split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or fields[2][0] not in ("L", "H"):
                    continue
                terms = [f"{pin} == 1'b{'1' if level == 'H' else '0'}" for pin, level in zip(inputs, fields[0]) if level != "-"]
                branches.append(f"if ({' && '.join(terms)}) {state} = 1'b{'1' if fields[2][0] == 'H' else '0'};")
            lines.append("  always_latch begin")
            lines.append("    " + "\n    else ".join(branches))
            lines.append("  end")

    for pin in internal:
        if f"  reg {pin};" not in declarations:
            declarations.append(f"  reg {pin};")
    return "\n".join([f"module {name} ({', '.join(ports)});", *declarations, *lines, "endmodule", ""])


def library_bus_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        type_attributes, _ = attributes(text, (match.end(), matching_brace(text, match.end() - 1)))
        types[match.group(1)] = (int(type_attributes["bit_from"]), int(type_attributes["bit_to"]))
    return types


# Give each cell's pins their direction and function
def cell_pins(name, text, body):
    _, groups = attributes(text, body)
    pins = {}
    flop = False
    for kind, args, inner in groups:
        if kind in ("pin", "bus"):
            pin_attributes, _ = attributes(text, inner)
            pins[args[0]] = (pin_attributes.get("direction"), pin_attributes.get("function", ""))
        flop |= kind == "ff"
    return {"pins": pins, "flop": flop}


def write_models(cells, path):
    if "FLOW_HOME" not in os.environ:
        sys.exit("scan shift: set FLOW_HOME to the flow scripts' home, as the make files do")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(f"{library}/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*"))
    files += [f"{library}/{cell}.lib" for cell in sorted(cells) if os.path.exists(f"{library}/{cell}.lib")]
    models = {}
    pins = {}
    for file_path in files:
        if not cells - set(models):
            break
        text = read_liberty(file_path)
        bus_types = library_bus_types(text) if "fake" in os.path.basename(file_path) else {}
        for name, body in find_cells(text, cells - set(models)).items():
            models[name] = cell_model(name, text, body, bus_types)
            pins[name] = cell_pins(name, text, body)

    # Physical cells carry no signal pins and have no Liberty view
    physical = cells - set(models)
    for name in sorted(physical):
        models[name] = f"module {name} ();\nendmodule\n"
    with open(path, "w") as file:
        file.write("// Cell models derived from the kit's Liberty functions\n\n")
        for name in sorted(models):
            file.write(models[name] + "\n")
    return len(models), len(models) - len(physical), pins


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Read the modules of a structural netlist: ports with their ranges, and
# each instance's connections with every bus split into bits
def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                     match.group(3), re.M):
            for name in names.split(","):
                ports[plain(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        instances = {}
        for cell, name, body in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$",
                                           match.group(3), re.M | re.S):
            if cell in KEYWORDS:
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if expression.startswith("{"):
                    connections[pin] = [plain(part) for part in expression[1:-1].split(",")]
                else:
                    connections[pin] = plain(expression) or None
            instances[plain(name)] = (cell, connections)
        modules[match.group(1)] = {"ports": ports, "instances": instances}
    if not modules:
        raise ValueError(f"no module in {path}")
    return modules


# Name the bits of a bus connection, most significant first
def bus_bits(pin, expression, ports):
    if not isinstance(expression, list):
        return [(pin, expression)]
    _, msb, lsb = ports[pin]
    step = -1 if msb >= lsb else 1
    return [(f"{pin}[{msb + step * index}]", net) for index, net in enumerate(expression)]


class Tracer:
    def __init__(self, modules, pins):
        self.modules = modules
        self.pins = pins
        self.traced = {}

    def kind(self, cell):
        if cell in self.modules:
            return "partition"
        info = self.pins.get(cell)
        if info is None:
            return "other"
        inputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
        if info["flop"] and "SI" in inputs:
            return "flop"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", info["pins"][outputs[0]][1])
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "other"

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell]["ports"][pin.split("[")[0]][0]
        return self.pins.get(cell, {"pins": {}})["pins"].get(pin, (None, None))[0]

    # Map each net of a module to its driver, and each instance to its pins' nets
    def drivers(self, module_name):
        module = self.modules[module_name]
        if "drivers" in module:
            return module["drivers"], module["nets"]
        drivers = {}
        nets = {}
        for port, (direction, msb, lsb) in module["ports"].items():
            if direction == "input":
                bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
                for bit in bits:
                    drivers[bit] = ("port", None, bit)
        for name, (cell, connections) in module["instances"].items():
            cell_ports = self.modules[cell]["ports"] if cell in self.modules else None
            pin_nets = {}
            for pin, expression in connections.items():
                if isinstance(expression, list) and cell_ports is None:
                    continue
                for bit, net in bus_bits(pin, expression, cell_ports):
                    pin_nets[bit] = net
                    if net and self.direction(cell, bit) == "output":
                        drivers[net] = (name, cell, bit)
            nets[name] = pin_nets
        module["drivers"], module["nets"] = drivers, nets
        return drivers, nets

    # Walk one chain back from its scan_out bit to scan_in: flops as
    # (instance, None), partition chains as (instance, chain)
    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.traced:
            return self.traced[key]
        drivers, nets = self.drivers(module_name)
        members = []
        flops = 0
        inversions = 0
        net = nets_of_port(self.modules[module_name], f"scan_out[{index}]")
        seen = set()
        problem = None
        while problem is None:
            if net is None:
                problem = f"an open scan input after {describe(members)}"
                break
            if net in seen:
                problem = f"a loop at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {net} has no driver, after {describe(members)}"
                break
            name, cell, pin = driver
            if name == "port":
                if pin != f"scan_in[{index}]":
                    problem = f"it starts at {pin}"
                break
            kind = self.kind(cell)
            if kind in ("buffer", "inverter"):
                inversions ^= kind == "inverter"
                inputs = [bit for bit in nets[name] if self.direction(cell, bit) == "input"]
                net = nets[name][inputs[0]]
            elif kind == "flop" and pin in ("Q", "QN"):
                members.append((name, None))
                flops += 1
                inversions ^= pin == "QN"
                net = nets[name].get("SI")
            elif kind == "partition" and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                inner_chain = self.chain(cell, inner)
                if inner_chain["problem"]:
                    problem = f"{name} chain {inner}: {inner_chain['problem']}"
                    break
                members.append((name, inner))
                flops += inner_chain["flops"]
                inversions ^= inner_chain["inversions"]
                net = nets[name].get(f"scan_in[{inner}]")
            else:
                problem = f"net {net} is driven by {cell} {name} pin {pin}, after {describe(members)}"
        members.reverse()
        result = {"members": members, "flops": flops, "inversions": inversions, "problem": problem}
        self.traced[key] = result
        return result


def nets_of_port(module, bit):
    return bit if bit.split("[")[0] in module["ports"] else None


def describe(members):
    return f"{len(members)} elements" if members else "no flop"


def port_width(module, port):
    if port not in module["ports"]:
        return 0
    _, msb, lsb = module["ports"][port]
    return 1 if msb is None else abs(msb - lsb) + 1


# Compare the chains traced in a level's netlist with its chain list and
# with the counts of the specification, and report each chain
def check_chains(level, tracer, chains):
    module = tracer.modules[level]
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}", flush=True)

    count = port_width(module, "scan_out")
    if port_width(module, "scan_in") != count:
        fail(f"chains: {port_width(module, 'scan_in')} scan_in bits and {count} scan_out bits in {level}")
    if not count == len(chains) == SPEC_CHAINS[level]:
        fail(f"chains: {len(chains)} in the chain list, {count} in the netlist, {SPEC_CHAINS[level]} in the specification")

    reached = set()
    through = 0
    for index in range(count):
        traced = tracer.chain(level, index)
        listed = chains.get(index)
        flops = [name for name, inner in traced["members"] if inner is None]
        blocks = [(name, inner) for name, inner in traced["members"] if inner is not None]
        reached.update(flops)
        through += bool(blocks)
        if traced["problem"]:
            fail(f"chain {index} from scan_in[{index}] to scan_out[{index}]: {traced['problem']}")
        elif listed is None:
            fail(f"chain {index} of {traced['flops']} flops, from scan_in[{index}] to scan_out[{index}], is not in the chain list")
        elif "block" in listed:
            if blocks != [(listed["block"], listed["block_chain"])] or flops:
                fail(f"chain {index}: the list runs it through {listed['block']} chain {listed['block_chain']}, "
                     f"the netlist through {blocks} and {len(flops)} flops of {level}")
        elif [plain(member) for member in listed["members"]] != flops:
            differ = next((position for position, (a, b) in enumerate(zip(map(plain, listed["members"]), flops)) if a != b),
                          min(len(flops), len(listed["members"])))
            fail(f"chain {index}: the list gives {len(listed['members'])} flops, the netlist {len(flops)}, "
                 f"first different at position {differ}")
        if not traced["problem"] and listed is not None:
            listed["inversions"] = traced["inversions"]
            listed["traced_flops"] = traced["flops"]
    for index in sorted(set(chains) - set(range(count))):
        fail(f"chain {index} of the chain list has no scan_out[{index}] in the netlist")
    if level in SPEC_THROUGH and through != SPEC_THROUGH[level]:
        fail(f"chains: {through} pass through the partitions, {SPEC_THROUGH[level]} in the specification")

    # Every scan flop must sit on a chain
    loose = sorted(name for name, (cell, _) in module["instances"].items()
                   if tracer.kind(cell) == "flop" and name not in reached)
    if loose:
        fail(f"scan flops: {len(loose)} of {level} on no chain, first {loose[:3]}")
    flop_count = sum(tracer.kind(cell) == "flop" for cell, _ in module["instances"].values())
    say(f"{level}: traced {count} chains, {flop_count} scan flops of {level}, {len(loose)} on no chain, {failures} failures")
    return failures


# Open the scan input of the middle flop of one chain in a copy of the netlist
def break_chain(netlist, copy, chain):
    victim = chain["members"][len(chain["members"]) // 2]
    text = open(netlist).read()
    pattern = re.compile(re.escape(verilog_name(victim)) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"scan shift: no instance {victim} in {netlist}")
    connections, count = re.subn(r"\.SI\([^)]*\)", ".SI()", match.group(1))
    if count != 1:
        sys.exit(f"scan shift: {victim} has no scan input")
    with open(copy, "w") as file:
        file.write(text[:match.start(1)] + connections + text[match.end(1):])
    return victim


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level")
    parser.add_argument("--netlist", default="build/{level}/netlist/final.v", help="netlist of each level")
    parser.add_argument("--chains", default="build/{level}/stitch/chains.txt", help="chain list of each level")
    parser.add_argument("--out", default="build/scan", help="folder for the simulation of each level")
    parser.add_argument("--break-chain", type=int, help="open one flop's scan input in this chain")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the testbench")
    options = parser.parse_args()
    start = time.time()
    if not shlex.split(options.simulator):
        sys.exit("scan shift: no simulator command given")

    out_dir = os.path.join(options.out, options.level, "shift_broken" if options.break_chain is not None else "shift")
    os.makedirs(out_dir, exist_ok=True)
    for name in ("scan_chains.svh", "run.log"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    chains = read_chains(options.chains.format(level=options.level))
    netlist = options.netlist.format(level=options.level)
    say(f"{options.level}: {len(chains)} chains in {options.chains.format(level=options.level)}, netlist {netlist}")

    if options.break_chain is not None:
        broken = os.path.join(out_dir, f"{options.level}.v")
        victim = break_chain(netlist, broken, chains[options.break_chain])
        netlist = broken
        say(f"opened the scan input of {victim} in chain {options.break_chain}")

    # Take each partition's netlist and chain list at the top
    netlists = [netlist]
    modules = read_netlist(netlist)
    block_chains = {}
    for name, (cell, _) in modules[options.level]["instances"].items():
        if cell in PARTITIONS and cell not in block_chains:
            block_chains[cell] = read_chains(options.chains.format(level=cell))
            netlists.append(options.netlist.format(level=cell))
            modules.update(read_netlist(netlists[-1]))
            say(f"{cell}: {len(block_chains[cell])} chains, netlist {netlists[-1]}")
    cells = set()
    for module in modules.values():
        cells |= {cell for cell, _ in module["instances"].values()}
    cells -= set(modules)

    # Write the cell models and trace every chain
    models, functional, pins = write_models(cells, os.path.join(out_dir, "cells.sv"))
    say(f"{models} cell models, {functional} of them from Liberty, in {time.time() - start:.0f} s")
    tracer = Tracer(modules, pins)
    failures = 0
    for block in sorted(block_chains):
        failures += check_chains(block, tracer, block_chains[block])
    failures += check_chains(options.level, tracer, chains)
    if sorted(chains) != list(range(len(chains))) or len(chains) != port_width(modules[options.level], "scan_out"):
        say("the chain list does not hold every chain of the netlist, so nothing is simulated")
        say(f"FAIL after {time.time() - start:.0f} s")
        return 1
    for chain in chains.values():
        if "block" in chain:
            chain["length"] = block_chains[modules[options.level]["instances"][chain["block"]][0]][chain["block_chain"]]["length"]
    lengths = [chains[index]["length"] for index in range(len(chains))]
    inverted = [chains[index].get("inversions", lengths[index] % 2) for index in range(len(chains))]
    say(f"{options.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(inverted)} inverting, "
        f"checked against the netlist in {time.time() - start:.0f} s")

    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as file:
        file.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        file.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        file.write(f"localparam int PATTERN_LENGTH = {max(lengths) + PATTERN_MARGIN};\n")
        file.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};\n")

    # Compile and run in the simulator, passing on its progress
    run_start = time.time()
    command = shlex.split(options.simulator) + [f"+define+SCAN_DUT={options.level}", f"-I{out_dir}",
                                                os.path.join(out_dir, "cells.sv"), *netlists, TESTBENCH,
                                                "--top-module", "scan_shift_tb"]
    if any(chain["clock"] == "pclk" for chain in chains.values()):
        command.insert(len(shlex.split(options.simulator)), "+define+SCAN_PCLK")
    say(f"simulating {len(netlists)} netlists")
    with open(os.path.join(out_dir, "command.txt"), "w") as file:
        file.write(shlex.join(command) + "\n")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = None
    passed = 0
    with open(os.path.join(out_dir, "run.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            passed += line.startswith("PASS chain")
            if line.startswith("FAIL") or line.startswith("scan shift:") or line.startswith("SCAN SHIFT"):
                print(line, end="", flush=True)
            if line.startswith("SCAN SHIFT"):
                verdict = line.split()[2].rstrip(":")
    process.wait()
    say(f"{passed} of {len(chains)} chains passed")
    say(f"simulator exit {process.returncode}, ran in {time.time() - run_start:.0f} s, {time.time() - start:.0f} s in all")
    if failures:
        say(f"FAIL: {failures} differences between the netlist, the chain list and the specification")
    return 0 if process.returncode == 0 and verdict == "PASS" and failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
