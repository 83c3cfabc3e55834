#!/usr/bin/env python3
# Turn a netlist port into an inner wire

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("drop_port: usage: drop_port.py PORT NETLIST")
    port, path = sys.argv[1], sys.argv[2]
    with open(path) as netlist:
        text = netlist.read()

    # Take the port out of the module header, first or later in the list
    head, separator, body = text.partition(";")
    name = re.escape(port)
    dropped = re.sub(r",\s*" + name + r"(?=\s*[,)])", "", head, count=1)
    if dropped == head:
        dropped = re.sub(r"(?<=\()\s*" + name + r"\s*,", "", head, count=1)
    if dropped == head:
        raise SystemExit(f"drop_port: {port} is not in the header of {path}")

    # Declare it as a wire instead
    body, count = re.subn(r"^(\s*)output\s+(\[[0-9:]+\]\s+)?" + name + r"\s*;", r"\1wire \2" + port + ";", body,
                          count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"drop_port: no output declaration of {port} in {path}")
    sys.stdout.write(dropped + separator + body)


if __name__ == "__main__":
    main()
