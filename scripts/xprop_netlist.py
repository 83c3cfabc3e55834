#!/usr/bin/env python3
# Cell models and netlist edits for the unknown-output check

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys

CELL_NAME = re.compile(r"\b[A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R)\b")
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def say(message):
    print(f"xprop: {message}", flush=True)


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, start):
    for match in LIBERTY_TOKEN.finditer(text, start):
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token


# Read one group. A simple attribute may end at its line without a semicolon.
def parse_group(tokens, kind, args):
    group = Group(kind, args)
    pending = None
    while True:
        name = pending or next(tokens)
        pending = None
        if name == ";":
            continue
        if name == "}":
            return group
        mark = next(tokens)
        if mark == ":":
            value = next(tokens)
            group.attributes[name] = value.strip('"')
            after = next(tokens)
            if after != ";":
                pending = after
        elif mark == "(":
            inner = []
            token = next(tokens)
            while token != ")":
                if token != ",":
                    inner.append(token.strip('"'))
                token = next(tokens)
            after = next(tokens)
            if after == "{":
                group.groups.append(parse_group(tokens, name, inner))
            elif after != ";":
                raise ValueError(f"unexpected {after} after {name}")
        else:
            raise ValueError(f"unexpected {mark} after {name}")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        missing = wanted - set(cells)
        if not missing:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            if match.group(1) in missing:
                cells[match.group(1)] = parse_group(liberty_tokens(text, match.end()), "cell", [match.group(1)])
    return cells


# Liberty function to Verilog

def function_tokens(source):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", source)


class Function:
    def __init__(self, source):
        self.tokens = function_tokens(source)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def verilog(self):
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
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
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
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result


def verilog(source):
    return Function(source).verilog()


# Write a truth table as nested selects, the shortest over every input order.
# A select with an unknown condition gives a known result where both arms agree,
# which a sum of products does not.
def selects(names, value):
    def expand(order, assignment):
        if not order:
            return f"1'b{value(assignment)}"
        high = expand(order[1:], {**assignment, order[0]: 1})
        low = expand(order[1:], {**assignment, order[0]: 0})
        if high == low:
            return high
        if (high, low) == ("1'b1", "1'b0"):
            return order[0]
        if (high, low) == ("1'b0", "1'b1"):
            return f"(~{order[0]})"
        return f"({order[0]} ? {high} : {low})"

    return min((expand(list(order), {}) for order in itertools.permutations(names)), key=len)


# Turn a state table into the enable and data of a latch
def state_table_latch(inputs, table):
    rows = []
    for row in table.replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) == 3:
            rows.append((fields[0], fields[2][0]))

    def outcome(assignment):
        for levels, next_state in rows:
            if all(level == "-" or (level == "H") == bool(assignment[pin]) for pin, level in zip(inputs, levels)):
                return next_state
        return "N"

    enable = selects(inputs, lambda assignment: int(outcome(assignment) in "LH"))
    data = selects(inputs, lambda assignment: int(outcome(assignment) == "H"))
    return enable, data


# Write one cell model.
# Flops see an edge from or to an unknown clock as a possible edge: the state
# keeps its value only where the next state equals it. A plain posedge would
# load a gated flop whose clock gate enable is unknown, and hide exactly the
# kind of unknown this check looks for.
def cell_model(cell):
    ports, declarations, lines = [], [], []
    pins = {}
    for group in cell.groups:
        if group.kind != "pin":
            continue
        direction = group.attributes.get("direction")
        pin = group.args[0]
        if direction == "internal":
            declarations.append(f"  reg {pin};")
            continue
        pins[pin] = direction
        ports.append(pin)
        declarations.append(f"  {direction} {pin};")
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if direction == "output":
            value = verilog(function) if function else "1'bz"
            lines.append(f"  assign {pin} = {value};")

    kind = "logic"
    for group in cell.groups:
        if group.kind == "ff":
            kind = "flop"
            state, complement = group.args
            if "clear" in group.attributes or "preset" in group.attributes:
                raise ValueError(f"{cell.args[0]}: flops with clear or preset are not modelled")
            clock = group.attributes["clocked_on"].strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                raise ValueError(f"{cell.args[0]}: clock {clock} is not modelled")
            next_state = verilog(group.attributes["next_state"])
            declarations += [f"  reg {state};", f"  wire {complement} = ~{state};", "  reg clock_before;"]
            lines += [
                f"  always @({clock}) begin",
                f"    if (clock_before === 1'b0 && {clock} === 1'b1)",
                f"      {state} <= {next_state};",
                f"    else if (clock_before !== 1'b1 && {clock} !== 1'b0)",
                f"      {state} <= ({state} === {next_state}) ? {state} : 1'bx;",
                f"    clock_before = {clock};",
                "  end",
            ]
        elif group.kind == "statetable":
            kind = "latch"
            inputs = group.args[0].split()
            state = group.args[1].split()[0]
            enable, data = state_table_latch(inputs, group.attributes["table"])
            lines += [
                "  always @* begin",
                f"    if ({enable} === 1'b1)",
                f"      {state} = {data};",
                f"    else if ({enable} !== 1'b0 && {state} !== {data})",
                f"      {state} = 1'bx;",
                "  end",
            ]
        elif group.kind in ("latch", "ff_bank", "latch_bank"):
            raise ValueError(f"{cell.args[0]}: {group.kind} is not modelled")

    text = "\n".join([f"module {cell.args[0]} ({', '.join(ports)});", *declarations, *lines, "endmodule", ""])
    return text, {"kind": kind, "pins": pins}


def write_cells(options):
    wanted = set()
    for path in options.files:
        with open(path) as file:
            wanted |= set(CELL_NAME.findall(file.read()))
    if "FLOW_HOME" not in os.environ:
        sys.exit("xprop: set FLOW_HOME to the flow scripts' home, as the make files do")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(f"{library}/asap7sc7p5t_*VT_TT_nldm_*.lib*"))
    cells = read_cells([path for path in paths if "FAKE" not in path], wanted)
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"xprop: no Liberty view of {' '.join(sorted(missing))}")

    models, table = [], {}
    for name in sorted(cells):
        text, facts = cell_model(cells[name])
        models.append(text)
        table[name] = facts
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as file:
        file.write("// Cell models from the kit's Liberty functions\n\n" + "\n".join(models))
    with open(os.path.splitext(options.out)[0] + ".json", "w") as file:
        json.dump(table, file, indent=1, sort_keys=True)
    kinds = [facts["kind"] for facts in table.values()]
    say(f"{len(cells)} cell models ({kinds.count('flop')} flops, {kinds.count('latch')} latches) in {options.out}")


# Netlist reading

class Netlist:
    def __init__(self, path, cells):
        self.text = open(path).read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.boxes = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in KEYWORDS:
                continue
            pins = dict((pin, net.strip()) for pin, net in
                        re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
            for pin, net in pins.items():
                if cell not in cells:
                    self.boxes[net] = name
                elif cells[cell]["pins"].get(pin) == "output":
                    self.driver[net] = name

    def kind(self, name):
        return self.cells.get(self.instances[name]["cell"], {}).get("kind", "box")

    def inputs(self, name):
        facts = self.cells[self.instances[name]["cell"]]
        return [net for pin, net in self.instances[name]["pins"].items() if facts["pins"].get(pin) == "input"]

    def port_nets(self, port):
        nets = set(self.driver) | set(self.boxes)
        if port in nets:
            return [port]
        return sorted((net for net in nets if re.fullmatch(re.escape(port) + r"\[\d+\]", net)),
                      key=lambda net: int(net.split("[")[-1][:-1]))

    # Follow buffers and inverters back from a net to the cell behind them.
    # A net that no library cell drives is taken to come from the partition or macro on it.
    def source(self, net):
        while net in self.driver:
            name = self.driver[net]
            if self.kind(name) != "logic" or len(self.inputs(name)) != 1:
                return name
            net = self.inputs(name)[0]
        return self.boxes.get(net)

    # Combinational cells between a net and the registers and ports behind it
    def cone(self, net):
        found, pending = [], [net]
        seen = set()
        while pending:
            net = pending.pop()
            name = self.driver.get(net)
            if name is None or name in seen or self.kind(name) != "logic":
                continue
            seen.add(name)
            found.append(name)
            pending += self.inputs(name)
        return found

    def registers_behind(self, net):
        boundary = set()
        for name in self.cone(net) + [self.driver.get(net)]:
            if name is None:
                continue
            for source in self.inputs(name) if self.kind(name) == "logic" else []:
                if source in self.driver and self.kind(self.driver[source]) == "flop":
                    boundary.add(self.driver[source])
        if net in self.driver and self.kind(self.driver[net]) == "flop":
            boundary.add(self.driver[net])
        return sorted(boundary)


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def load(options):
    with open(options.cells) as file:
        cells = json.load(file)
    return Netlist(options.netlist, cells)


# Name the registers behind each output
def drivers(options):
    netlist = load(options)
    for port in options.outputs:
        for net in netlist.port_nets(port):
            source = netlist.source(net)
            if source is None:
                say(f"{net} is driven from a port")
            elif netlist.kind(source) == "flop":
                say(f"{net} is driven by register {register_name(source)}")
            elif netlist.kind(source) == "box":
                say(f"{net} comes from {source} ({netlist.instances[source]['cell']})")
            else:
                registers = [register_name(name) for name in netlist.registers_behind(net)]
                shown = ", ".join(registers[:8]) + (", ..." if len(registers) > 8 else "")
                say(f"{net} is logic of {len(registers)} registers: {shown}")


# Copy a netlist with the reset taken out of one output register.
# The register's input logic is duplicated with the reset register's output
# tied to its inactive value, so that every other register keeps its reset.
def unreset(options):
    netlist = load(options)
    nets = netlist.port_nets(options.output)
    if len(nets) != 1:
        sys.exit(f"xprop: {options.output} is not a one-bit output of {options.netlist}")
    target = netlist.source(nets[0])
    if target is None or netlist.kind(target) != "flop":
        sys.exit(f"xprop: {options.output} is not driven by a register through buffers")

    resets = [name for name, instance in netlist.instances.items()
              if netlist.kind(name) == "flop" and instance["pins"].get("D") == options.reset_port]
    if len(resets) != 1 or not netlist.instances[resets[0]]["cell"].startswith("DFFHQN"):
        sys.exit(f"xprop: no single DFFHQN register behind {options.reset_port}")
    reset_net = netlist.instances[resets[0]]["pins"]["QN"]

    data_net = netlist.instances[target]["pins"]["D"]
    cone = netlist.cone(data_net)
    if not any(reset_net in netlist.inputs(name) for name in cone):
        sys.exit(f"xprop: register {register_name(target)} has no reset to take away")

    # Copy the input logic, renaming its nets, with the reset inactive (QN low)
    renamed = {}
    for index, name in enumerate(cone):
        for pin, net in netlist.instances[name]["pins"].items():
            if netlist.driver.get(net) == name:
                renamed[net] = f"xprop_unreset_{index}_{pin}"
    copies = []
    for index, name in enumerate(cone):
        instance = netlist.instances[name]
        connections = []
        for pin, net in instance["pins"].items():
            if net == reset_net:
                net = "1'b0"
            connections.append(f"    .{pin}({renamed.get(net, net)})")
        copies.append(f"  {instance['cell']} xprop_unreset_{index} (\n" + ",\n".join(connections) + "\n  );\n")

    text = netlist.text
    start, end = netlist.instances[target]["span"]
    pins = re.sub(r"\.D\s*\([^()]*\)", f".D({renamed[data_net]})", text[start:end])
    text = text[:start] + pins + text[end:]
    declarations = "".join(f"  wire {net};\n" for net in renamed.values())
    first_wire = re.search(r"^\s*wire\b", text, re.M).start()
    text = text[:first_wire] + "\n" + declarations.rstrip("\n") + text[first_wire:]
    end_module = text.rindex("endmodule")
    text = text[:end_module] + "".join(copies) + text[end_module:]

    os.makedirs(os.path.dirname(options.copy) or ".", exist_ok=True)
    with open(options.copy, "w") as file:
        file.write(text)
    say(f"{options.output} is driven by register {register_name(target)}, "
        f"written without its reset to {options.copy} ({len(cone)} cells of input logic copied)")


def main():
    parser = argparse.ArgumentParser(description="Cell models and netlist edits for the unknown-output check.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells", help="write models of the kit cells that FILES instantiate")
    command.add_argument("out")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=write_cells)

    command = commands.add_parser("drivers", help="name the registers behind outputs of a netlist")
    command.add_argument("cells", help="the .json written beside the cell models")
    command.add_argument("netlist")
    command.add_argument("outputs", nargs="+")
    command.set_defaults(run=drivers)

    command = commands.add_parser("unreset", help="copy a netlist with one output register's reset taken away")
    command.add_argument("cells", help="the .json written beside the cell models")
    command.add_argument("netlist")
    command.add_argument("copy")
    command.add_argument("output")
    command.add_argument("--reset-port", default="rst_core_n")
    command.set_defaults(run=unreset)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
