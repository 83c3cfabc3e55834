#!/usr/bin/env python3
"""Static IR drop summed over the levels"""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.5
PARTITIONS = ["slu_lane", "slu_gather"]
TOP = "slu"


def rail_drops(level, pattern):
    """The worst drop of each rail at one level, in percent of the supply."""
    path = Path(pattern.format(level=level))
    if not path.exists():
        raise LookupError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("top") != level:
        raise LookupError(f"{path} is the report of {report.get('top')}, not of {level}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise LookupError(f"{path} has no figure ir_drop_pct (check ir: {report.get('checks', {}).get('ir', {}).get('status', 'not run')})")

    # Take each rail's own drop from the check's items, and the level's
    # worst for a rail that has none
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.eE+-]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        print(f"ir_sum: {level} gives no drop for each rail, so its worst ({worst:.3f}%) counts for every rail")
    return worst, drops, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff/{level}/report.json",
                        help="path of each level's sign-off report, with {level} for the level's name")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="the report of one level, in place of the pattern (the late change's lane, say)")
    arguments = parser.parse_args()
    chosen = dict(entry.split("=", 1) for entry in arguments.report)

    # Read every level's drops
    levels = {}
    missing = []
    for level in PARTITIONS + [TOP]:
        try:
            levels[level] = rail_drops(level, chosen.get(level, arguments.reports))
        except (LookupError, ValueError) as error:
            missing.append(str(error))
            continue
        worst, drops, path = levels[level]
        rails = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items()))
        print(f"ir_sum: {level} worst {worst:.3f}% ({rails or 'no rails listed'}) from {path}")
    for error in missing:
        print(f"FAIL {error}")
    if missing:
        print("ir_sum: FAIL (a report or figure is missing)")
        return 1

    # Add the top's drop to each partition's, rail by rail
    top_worst, top_drops, _ = levels[TOP]
    failed = 0
    sums = 0
    print(f"{'partition':<12} {'rail':<6} {'own %':>8} {'top %':>8} {'sum %':>8}")
    for level in PARTITIONS:
        worst, drops, _ = levels[level]
        for rail in sorted(set(drops) | set(top_drops) or {"all"}):
            own = drops.get(rail, worst)
            top = top_drops.get(rail, top_worst)
            total = own + top
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            sums += 1
            print(f"{level:<12} {rail:<6} {own:8.3f} {top:8.3f} {total:8.3f}  {verdict}")
    if failed:
        print(f"ir_sum: FAIL ({failed} of {sums} sums over {LIMIT_PCT}%)")
        return 1
    print(f"ir_sum: PASS (every partition's drop plus the top's within {LIMIT_PCT}% on each rail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
