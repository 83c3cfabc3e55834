# Cell budget of the late change

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*)$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_cells(path):
    """Cells of a DEF by name, with master, place and orientation; fill cells are left out"""
    cells = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL eco_budget: cannot read {path}: {error.strerror}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        sys.exit(f"FAIL eco_budget: {path} has no COMPONENTS section")
    for entry in text[start.end():end].split(";"):
        entry = " ".join(entry.split())
        match = COMPONENT.match(entry)
        if not match:
            continue
        name, master, rest = match.groups()
        if master.startswith(("FILLER", "DECAP")):
            continue
        place = PLACE.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        sys.exit(f"FAIL eco_budget: {path} has no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the cells that a change adds or moves")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--budget", type=int, default=300, help="most cells added or moved")
    parser.add_argument("--list", help="file for the names of the cells counted")
    arguments = parser.parse_args()

    base = read_cells(arguments.base)
    changed = read_cells(arguments.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    moved = sorted(name for name in set(base) & set(changed) if base[name][1] != changed[name][1])
    resized = sorted(name for name in set(base) & set(changed)
                     if base[name][0] != changed[name][0] and name not in moved)
    count = len(added) + len(moved)
    print(f"eco_budget: {len(base)} cells in the base, {len(changed)} in the change (fill left out)")
    print(f"eco_budget: {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized in place")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
                handle.writelines(f"{kind} {name}\n" for name in names)
    if count > arguments.budget:
        print(f"FAIL eco_budget: {count} cells added or moved, over the budget of {arguments.budget}")
        sys.exit(1)
    print(f"PASS eco_budget: {count} cells added or moved, within the budget of {arguments.budget}")


if __name__ == "__main__":
    main()
