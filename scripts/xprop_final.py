#!/usr/bin/env python3
# Routed netlists in the unknown-output check

import argparse
import glob
import json
import os
import re
import sys

from xprop_netlist import CELL_NAME, load, register_name, say

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
INVERTERS = re.compile(r"^(INV|CKINV)")


def kit_lefs():
    if "FLOW_HOME" not in os.environ:
        sys.exit("xprop: set FLOW_HOME to the flow scripts' home, as the make files do")
    return sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_*.lef")))


# Find the cells whose every pin is a supply pin (taps, fill, decaps)
def physical_cells(wanted):
    physical = set()
    for path in kit_lefs():
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
            if match.group(1) not in wanted:
                continue
            uses = [re.search(r"^\s*USE (\w+)", body, re.M) for body in
                    re.findall(r"^\s*PIN \S+\s*$(.*?)^\s*END \S+", match.group(2), re.M | re.S)]
            if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                physical.add(match.group(1))
    return physical


# List the kit cells with a function, and stub the physical-only ones
def cell_types(options):
    wanted = set()
    for path in options.files:
        with open(path) as file:
            wanted |= set(CELL_NAME.findall(file.read()))
    physical = physical_cells(wanted)
    with open(options.list, "w") as file:
        file.write("".join(f"{name}\n" for name in sorted(wanted - physical)))
    stubs = [f"module {name} (VDD, VSS);\n  inout VDD;\n  inout VSS;\nendmodule\n" for name in sorted(physical)]
    with open(options.stubs, "w") as file:
        file.write("// Physical-only cells, which have no function\n\n" + "\n".join(stubs))
    say(f"{len(wanted - physical)} cell types with a function and {len(physical)} physical-only in use")


# Map each register bit to its flop instance and output pin
def flops(path, cells):
    with open(path) as file:
        text = file.read()
    found = {}
    for cell, instance in INSTANCE.findall(text):
        facts = cells.get(cell)
        if facts and facts["kind"] == "flop":
            outputs = [pin for pin, direction in facts["pins"].items() if direction == "output"]
            found[register_name(instance)] = (instance, outputs[0])
    return found


# Name the valid register beside a field register, if there is one
def qualifier(name, names):
    match = re.fullmatch(r"(.*?)_(\w+?)_q(\[\d+\])?", name)
    if match and match.group(2) != "valid" and f"{match.group(1)}_valid_q" in names:
        return f"{match.group(1)}_valid_q"
    return None


# Read a register in the RTL or through its flop's output pin, as Q
def probe(scope, name, view, changed):
    if view == "rtl":
        return f"u_dut.{scope}{name}"
    instance, pin = changed[name]
    space = " " if instance.startswith("\\") else ""
    value = f"u_dut.{scope}{instance}{space}.{pin}"
    return f"{{~{value}}}" if pin == "QN" else value


# Write a sampling line for every register that the changed lane adds.
# A register beside a valid register of the same name (behind_macro_q beside
# behind_valid_q) is sampled with it, as a field that only its valid qualifies.
def registers(options):
    with open(options.cells) as file:
        cells = json.load(file)
    base = flops(options.base, cells)
    changed = flops(options.changed, cells)
    added = sorted(name for name in changed if name not in base)
    if not added:
        sys.exit(f"xprop: {options.changed} adds no register to {options.base}")

    scopes = [""]
    if options.top:
        with open(options.top) as file:
            scopes = [name + "." for name in re.findall(r"^\s*slu_lane\s+(\S+)\s*\(", file.read(), re.M)]
        if not scopes:
            sys.exit(f"xprop: no lane in {options.top}")

    lines = []
    fields = 0
    for scope in scopes:
        for name in added:
            valid = qualifier(name, changed)
            arguments = [f'"{scope}{name}"', probe(scope, name, options.view, changed)]
            if valid:
                arguments.append(probe(scope, valid, options.view, changed))
                fields += 1
            lines.append(f"sample_register({', '.join(arguments)});\n")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as file:
        file.write("".join(lines))
    shown = ", ".join(added[:4]) + (", ..." if len(added) > 4 else "")
    say(f"{len(added)} registers new in the changed lane ({shown}), {len(lines)} sampled in the {options.view} view, "
        f"{fields} of them with their valid")


# Find the register that takes the reset port through buffers, and the value of its output out of reset
def reset_register(netlist, port):
    found = []
    for name, instance in netlist.instances.items():
        if netlist.kind(name) != "flop" or "D" not in instance["pins"]:
            continue
        net, inverted = instance["pins"]["D"], False
        while net in netlist.driver:
            driver = netlist.driver[net]
            if netlist.kind(driver) != "logic" or len(netlist.inputs(driver)) != 1:
                break
            inverted ^= bool(INVERTERS.match(netlist.instances[driver]["cell"]))
            net = netlist.inputs(driver)[0]
        if net == port:
            found.append((name, inverted))
    if len(found) != 1:
        sys.exit(f"xprop: {len(found)} registers take {port}, where one is expected")
    name, inverted = found[0]
    facts = netlist.cells[netlist.instances[name]["cell"]]
    pin = next(pin for pin, direction in facts["pins"].items() if direction == "output")
    inactive = 0 if inverted else 1
    if pin == "QN":
        inactive = 1 - inactive
    return name, netlist.instances[name]["pins"][pin], inactive


# Copy a routed netlist with the reset taken out of one register.
# The register's input logic, the reset buffers among it, is duplicated with
# the reset register's output tied to its inactive value, so that every other
# register keeps its reset.
def unreset(options):
    netlist = load(options)
    if options.output:
        nets = netlist.port_nets(options.output)
        if len(nets) != 1:
            sys.exit(f"xprop: {options.output} is not a one-bit output of {options.netlist}")
        target = netlist.source(nets[0])
        if target is None or netlist.kind(target) != "flop":
            sys.exit(f"xprop: {options.output} is not driven by a register through buffers")
    else:
        targets = [name for name in netlist.instances
                   if netlist.kind(name) == "flop" and register_name(name) == options.register]
        if len(targets) != 1:
            sys.exit(f"xprop: no single register {options.register} in {options.netlist}")
        target = targets[0]
    label = f"{options.output} is driven by register" if options.output else "register"

    reset, reset_net, inactive = reset_register(netlist, options.reset_port)
    data_net = netlist.instances[target]["pins"]["D"]
    cone = netlist.cone(data_net)
    if not any(reset_net in netlist.inputs(name) for name in cone):
        sys.exit(f"xprop: register {register_name(target)} has no reset to take away")

    # Copy the input logic, renaming its nets, with the reset inactive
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
                net = f"1'b{inactive}"
            connections.append(f"    .{pin}({renamed.get(net, net)})")
        copies.append(f"  {instance['cell']} xprop_unreset_{index} (\n" + ",\n".join(connections) + "\n  );\n")

    # Point the register at the copy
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
    say(f"{label} {register_name(target)}, written without its reset from {register_name(reset)} "
        f"to {options.copy} ({len(cone)} cells of input logic copied)")


def main():
    parser = argparse.ArgumentParser(description="Routed netlists in the unknown-output check.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cell-types", help="list the kit cells that FILES instantiate, and stub the physical-only ones")
    command.add_argument("list")
    command.add_argument("stubs")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=cell_types)

    command = commands.add_parser("registers", help="write the sampling lines of the registers that a changed lane adds")
    command.add_argument("--cells", required=True, help="the .json written beside the cell models")
    command.add_argument("--view", choices=("rtl", "final"), required=True)
    command.add_argument("--top", help="the top's netlist, to sample the registers in each of its lanes")
    command.add_argument("base")
    command.add_argument("changed")
    command.add_argument("out")
    command.set_defaults(run=registers)

    command = commands.add_parser("unreset", help="copy a routed netlist with one register's reset taken away")
    command.add_argument("cells", help="the .json written beside the cell models")
    command.add_argument("netlist")
    command.add_argument("copy")
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="the one-bit output that the register drives")
    target.add_argument("--register", help="the register's name, as u_bank0.refusal_q[0]")
    command.add_argument("--reset-port", default="rst_core_n")
    command.set_defaults(run=unreset)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
