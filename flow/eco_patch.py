# Patch logic of the late change

import argparse
import re
import sys

from eco_diff import OUTPUT_PINS, Netlist, read_functions


def read_records(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def connections(record):
    return dict(field.split("=", 1) for field in record[3:])


def render(tree, names):
    """Liberty function tree as a Verilog expression"""
    if isinstance(tree, str):
        return names.get(tree, {"true": "1'b1", "false": "1'b0"}.get(tree, tree))
    if tree[0] == "not":
        return f"~{render(tree[1], names)}"
    operator = " & " if tree[0] == "and" else " | "
    return "(" + operator.join(render(part, names) for part in tree[1:]) + ")"


def ports(records):
    """Inputs and outputs of the patch logic, as references of the list of changes"""
    driven = set()
    read = []
    for record in records:
        if record[0] == "cell":
            for pin, ref in connections(record).items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    driven.add(ref)
                else:
                    read.append(ref)
    inputs = [ref for ref in read if ref not in driven]
    outputs = []
    for record in records:
        if record[0] == "flop":
            pins = connections(record)
            inputs.append(pins["QN"])
            outputs.append(pins["D"])
        elif record[0] == "feed":
            outputs.append(record[1])
        elif record[0] in {"endpoint", "port"}:
            outputs.append(record[-1])
    return sorted(set(inputs)), sorted(set(ref for ref in outputs if ref in driven))


def write(arguments):
    functions = read_functions(arguments.liberty)
    records = read_records(arguments.changes)
    inputs, outputs = ports(records)
    wire = {}
    for index, ref in enumerate(inputs):
        wire[ref] = f"in{index}"
    lines = []
    internal = []
    for record in records:
        if record[0] != "cell":
            continue
        for pin, ref in connections(record).items():
            if pin.split("[")[0] in OUTPUT_PINS and ref not in wire:
                wire[ref] = f"w{len(internal)}"
                internal.append(wire[ref])
    for record in records:
        if record[0] != "cell":
            continue
        master = record[2]
        pins = connections(record)
        names = {pin: wire[ref] for pin, ref in pins.items() if pin.split("[")[0] not in OUTPUT_PINS}
        for pin, ref in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                if master.startswith("TIEHI"):
                    value = "1'b1"
                elif master.startswith("TIELO"):
                    value = "1'b0"
                else:
                    value = render(functions[master][pin][1], names)
                lines.append(f"  assign {wire[ref]} = {value};")
    with open(arguments.verilog, "w") as handle:
        handle.write("module eco_patch (\n")
        handle.write(",\n".join([f"  input in{i}" for i in range(len(inputs))] +
                                [f"  output out{i}" for i in range(len(outputs))]) + "\n);\n")
        handle.writelines(f"  wire {name};\n" for name in internal)
        handle.write("\n".join(lines) + "\n")
        handle.writelines(f"  assign out{i} = {wire[ref]};\n" for i, ref in enumerate(outputs))
        handle.write("endmodule\n")
    cells = sum(record[0] == "cell" for record in records)
    print(f"eco_patch: {cells} gates between {len(inputs)} inputs and {len(outputs)} outputs in {arguments.verilog}")


def merge(arguments):
    functions = read_functions(arguments.liberty)
    records = read_records(arguments.changes)
    inputs, outputs = ports(records)
    mapped = Netlist(arguments.mapped, functions)
    copied = sum(record[0] == "cell" for record in records)
    if len(mapped.cells) >= copied:
        print(f"eco_patch: the patch logic maps to {len(mapped.cells)} gates against {copied} copied, and the copy stays")
        with open(arguments.out, "w") as handle:
            handle.writelines(" ".join(record) + "\n" for record in records)
        return

    # Name the mapped nets by the references of the list: ports by their own, others anew
    reference = {f"in{i}": ref for i, ref in enumerate(inputs)}
    output_of = {f"out{i}": ref for i, ref in enumerate(outputs)}
    renamed = {}
    for net, ref in output_of.items():
        if net in mapped.driver:
            reference[net] = ref
        elif net in reference:
            renamed[ref] = reference[net]
        else:
            sys.exit(f"eco_patch: output {net} of the mapped patch has no driver")

    def ref_of(net):
        return reference.get(net, f"new:patch{net.strip('_')}")

    cells = []
    for name, (master, pins) in sorted(mapped.cells.items()):
        fields = [f"{pin}={ref_of(net)}" for pin, net in sorted(pins.items())]
        cells.append(f"cell patch{re.sub(r'[^A-Za-z0-9]', '', name)} {master} {' '.join(fields)}")

    # Keep the flops and the other records, and point them at the mapped nets
    def renamed_field(field):
        if "=" in field:
            pin, ref = field.split("=", 1)
            return f"{pin}={renamed.get(ref, ref)}"
        return renamed.get(field, field)

    kept = [" ".join(renamed_field(field) for field in record) for record in records if record[0] != "cell"]
    with open(arguments.out, "w") as handle:
        handle.writelines(line + "\n" for line in cells + kept)
    print(f"eco_patch: the patch logic maps to {len(mapped.cells)} gates against {copied} copied")


def main():
    parser = argparse.ArgumentParser(description="Write the patch logic as a module, or take its mapped netlist back")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells in the list")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the copied cones as a module of assignments")
    writing.add_argument("changes", help="list of changes with the copied cones")
    writing.add_argument("verilog", help="module to write")
    merging = commands.add_parser("merge", help="put the mapped module in place of the copied cones")
    merging.add_argument("changes", help="list of changes with the copied cones")
    merging.add_argument("mapped", help="mapped netlist of the module")
    merging.add_argument("out", help="list of changes to write")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        merge(arguments)


if __name__ == "__main__":
    main()
