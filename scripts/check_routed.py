#!/usr/bin/env python3
# Routed flow gate

import fnmatch
import os
import sys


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
        if fnmatch.fnmatchcase(key, row) or key.startswith(row + ":"):
            return True
        if row.startswith(key + "/") or row.startswith(key + ":"):
            return True
    return False


def main():
    build = os.environ.get("CHECK_BUILD", "build")
    pending_file = os.environ.get("CHECK_PENDING", "signoff/pending")
    levels = sys.argv[1:]
    if not levels:
        raise SystemExit("check_routed: name the levels")
    pending = read_pending(pending_file)
    failures = 0

    # Compare each level's routed figures with the pending list
    for level in levels:
        route = os.path.join(build, level, "route", "reports", "summary.txt")
        finish = os.path.join(build, level, "finish", "reports", "summary.txt")
        for path in (route, finish):
            if not os.path.exists(path):
                raise SystemExit(f"check_routed: {path} is missing")
        routed = read_summary(route)
        final = read_summary(finish)
        for name, figures in (("router_violations", routed), ("wns_ps", final), ("hold_ps", final)):
            if name not in figures:
                raise SystemExit(f"check_routed: {level} has no {name}")

        checks = [
            ("routing", routed["router_violations"] > 0, f"{routed['router_violations']:.0f} router violations"),
            ("slack:setup", final["wns_ps"] < 0, f"setup slack {final['wns_ps']:+.1f} ps"),
            ("slack:hold", final["hold_ps"] < 0, f"hold slack {final['hold_ps']:+.1f} ps"),
        ]
        for check, missed, text in checks:
            key = f"{level}:{check}"
            if not missed:
                print(f"PASS {key}: {text}")
            elif listed(pending, key):
                print(f"OPEN {key}: {text} (listed in {pending_file})")
            else:
                print(f"FAIL {key}: {text}, not listed in {pending_file}")
                failures += 1

    print("check_routed: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
