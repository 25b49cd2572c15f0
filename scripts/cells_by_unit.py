#!/usr/bin/env python3
# =============================================================================
# cells_by_unit.py : synthesized cells by unit, flops apart
# =============================================================================
"""Read the flow's hierarchical synth_stat.txt and print a table of cells by
first-level instance: flops, clock gates, macros and other logic."""

import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (\S+) ===$")
CELL    = re.compile(r"^\s+(\d+)\s+[-0-9.E+]+\s+(\S+)$")


def kind_of(cell):
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "flops"
    if cell.startswith("ICG"):
        return "gates"
    if cell.startswith("fakeram"):
        return "macros"
    if "$" in cell or cell.startswith("l2c_"):
        return None
    return "logic"


def read_stat(path):
    modules = {}
    name = None
    cells = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                name = match.group(1)
                cells = None
                if name == "design hierarchy":
                    break
                modules[name] = defaultdict(int)
                continue
            if name is None:
                continue
            if line.strip().endswith(" cells") and cells is None:
                cells = True
                continue
            match = CELL.match(line)
            if cells and match:
                kind = kind_of(match.group(2))
                if kind:
                    modules[name][kind] += int(match.group(1))
            elif cells and line.strip() == "":
                cells = False
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="build/reports/asap7/LEVEL/VARIANT/synth_stat.txt")
    parser.add_argument("--top", required=True, help="module name of the level")
    arguments = parser.parse_args()

    modules = read_stat(arguments.stat)
    if arguments.top not in modules:
        print(f"FAIL no section for module {arguments.top} in {arguments.stat}")
        return 1

    units = defaultdict(lambda: defaultdict(int))
    for name, counts in modules.items():
        if name == arguments.top:
            unit = "(own)"
        elif "$" in name:
            path = name.split("$", 1)[1].split(".")
            if path[0] != arguments.top or len(path) < 2:
                print(f"FAIL unexpected instance path in section {name}")
                return 1
            unit = path[1]
            unit = re.sub(r"\[\d+\]", "[*]", unit)
        else:
            print(f"FAIL section {name} has no instance path (flat synthesis?)")
            return 1
        for kind, count in counts.items():
            units[unit][kind] += count

    kinds = ("flops", "gates", "logic", "macros")
    print(f"{'unit':<24}" + "".join(f"{kind:>9}" for kind in kinds) + f"{'cells':>9}")
    totals = defaultdict(int)
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        row = units[unit]
        print(f"{unit:<24}" + "".join(f"{row[kind]:>9,}" for kind in kinds) + f"{sum(row.values()):>9,}")
        for kind in kinds:
            totals[kind] += row[kind]
    print(f"{'total':<24}" + "".join(f"{totals[kind]:>9,}" for kind in kinds) + f"{sum(totals.values()):>9,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
