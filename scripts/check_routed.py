#!/usr/bin/env python3
# Routed flow gate

import fnmatch
import os
import sys

# Net options in a DEF NETS statement, and those that carry wiring
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
               "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"check_routed: unparsed line in {path}: {line.rstrip()}")
            figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(pending, key):
    for row in pending:
        if key == row or fnmatch.fnmatchcase(key, row) or key.startswith(row + ":"):
            return True
        if row.startswith(key + "/") or row.startswith(key + ":"):
            return True
    return False


def count_router_violations(path):
    """Count the violations in the router's report, which is empty when it found none."""
    with open(path) as report:
        lines = [line for line in report if line.strip()]
    violations = sum(1 for line in lines if line.startswith("violation type"))
    if lines and not violations:
        raise SystemExit(f"check_routed: no violation found in the lines of {path}: {lines[0].rstrip()}")
    return violations


def find_unrouted(path):
    """Return the number of nets with two or more connections, and the names of those with no wiring.

    Power and ground nets are left out. The NETS section is read statement by statement, and a token that is
    not part of a known statement stops the check.
    """
    declared = None
    nets = 0
    connected = 0
    unrouted = []
    name = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["NETS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise SystemExit(f"check_routed: unparsed line {number} of {path}: {line.rstrip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "NETS"]:
                if name is not None:
                    raise SystemExit(f"check_routed: net {name} has no end in {path}")
                break

            # Skip wiring lines, which make up most of the section
            if name is not None and wired and words[:1] == ["NEW"] and words[-1] != ";" and "+" not in words:
                continue

            index = 0
            while index < len(words):
                word = words[index]
                if name is None:
                    if word != "-" or index + 1 >= len(words):
                        raise SystemExit(f"check_routed: unparsed line {number} of {path}: {line.rstrip()}")
                    name = words[index + 1]
                    connections, wired, use, part = 0, False, "SIGNAL", "connections"
                    index += 1
                elif word == ";":
                    nets += 1
                    if use not in ("POWER", "GROUND") and connections >= 2:
                        connected += 1
                        if not wired:
                            unrouted.append(name)
                    name = None
                elif word == "+":
                    option = words[index + 1] if index + 1 < len(words) else ""
                    if option in WIRING:
                        wired, part = True, "wiring"
                    elif option in NET_OPTIONS:
                        part = "option"
                        if option == "USE" and index + 2 < len(words):
                            use = words[index + 2]
                    else:
                        raise SystemExit(f"check_routed: unknown net option {option} on line {number} of {path}")
                    index += 1
                elif part == "connections":
                    if word != "(" or ")" not in words[index:]:
                        raise SystemExit(f"check_routed: unparsed line {number} of {path}: {line.rstrip()}")
                    connections += 1
                    index = words.index(")", index)
                index += 1
        else:
            raise SystemExit(f"check_routed: {path} has no NETS section" if declared is None
                             else f"check_routed: {path} ends inside its NETS section")
    if nets != declared:
        raise SystemExit(f"check_routed: {path} declares {declared} nets and holds {nets}")
    return connected, unrouted


def judge(pending, pending_file, key, missed, text):
    if not missed:
        print(f"PASS {key}: {text}")
        return 0
    if listed(pending, key):
        print(f"OPEN {key}: {text} (listed in {pending_file})")
        return 0
    print(f"FAIL {key}: {text}, not listed in {pending_file}")
    return 1


def main():
    build = os.environ.get("CHECK_BUILD", "build")
    pending_file = os.environ.get("CHECK_PENDING", "signoff/pending")
    levels = sys.argv[1:]
    sys.stdout.reconfigure(line_buffering=True)
    if not levels:
        raise SystemExit("check_routed: name the levels")
    pending = read_pending(pending_file)
    failures = 0

    for level in levels:
        route = os.path.join(build, level, "route", "reports", "summary.txt")
        finish = os.path.join(build, level, "finish", "reports", "summary.txt")
        report = os.path.join(build, level, "route", "reports", "drc.rpt")
        layout = os.path.join(build, level, "finish", f"{level}.def")
        for path in (route, finish, layout):
            if not os.path.exists(path):
                raise SystemExit(f"check_routed: {path} is missing")
        routed = read_summary(route)
        final = read_summary(finish)
        for name, figures in (("router_violations", routed), ("wns_ps", final), ("hold_ps", final)):
            if name not in figures:
                raise SystemExit(f"check_routed: {level} has no {name}")

        # Count violations from the router's own report as well
        # The route stage writes 0 to its summary when the report is missing, so a missing report fails here
        # and cannot be listed as pending.
        violations = routed["router_violations"]
        if os.path.exists(report):
            print(f"PASS {level}:drc_report: {report} is present")
            violations = max(violations, count_router_violations(report))
        else:
            print(f"FAIL {level}:drc_report: {report} is missing")
            failures += 1

        # Compare the routed figures with the pending list
        checks = [
            ("routing", violations > 0, f"{violations:.0f} router violations"),
            ("slack:setup", final["wns_ps"] < 0, f"setup slack {final['wns_ps']:+.1f} ps"),
            ("slack:hold", final["hold_ps"] < 0, f"hold slack {final['hold_ps']:+.1f} ps"),
        ]
        for check, missed, text in checks:
            failures += judge(pending, pending_file, f"{level}:{check}", missed, text)

        # Look for connected nets without wiring in the final layout
        print(f"check_routed: reading the nets of {layout}")
        connected, unrouted = find_unrouted(layout)
        key = f"{level}:unrouted"
        open_nets = {net for net in unrouted if listed(pending, f"{key}:{net}")}
        failed_nets = [net for net in unrouted if net not in open_nets]
        text = f"{len(unrouted)} of {connected} nets with two or more connections have no wiring"
        if failed_nets:
            names = " ".join(failed_nets[:10]) + (" ..." if len(failed_nets) > 10 else "")
            print(f"FAIL {key}: {text}, {len(failed_nets)} not listed in {pending_file}: {names}")
            failures += 1
        elif open_nets:
            print(f"OPEN {key}: {text} (listed in {pending_file})")
        else:
            print(f"PASS {key}: {text}")

    print("check_routed: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
