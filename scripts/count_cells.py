#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit and by threshold flavour."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def split_path(name):
    """Split a hierarchical name at the dots that lie outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(instance):
    """The path down to the first unit instance (u_*), or 'top' for the top's own cells."""
    parts = split_path(instance)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: index + 1])
    return "top"


def read_cells(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail if the SLVT share of standard cells exceeds this fraction")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")

    per_unit = Counter()
    per_flavour = Counter()
    macros = Counter()
    for cell, instance in cells:
        flavour = FLAVOUR.search(cell)
        if flavour:
            per_unit[unit_of(instance)] += 1
            per_flavour[FLAVOUR_NAMES[flavour.group(1)]] += 1
        else:
            macros[cell] += 1

    standard = sum(per_flavour.values())
    if not standard:
        sys.exit(f"{args.netlist}: no standard cells found")

    print(f"{'unit':<28} {'cells':>8} {'share':>7}")
    for unit in sorted(per_unit):
        print(f"{unit:<28} {per_unit[unit]:>8} {100 * per_unit[unit] / standard:>6.1f}%")
    print(f"{'total standard cells':<28} {standard:>8}")
    for cell in sorted(macros):
        print(f"{'macro ' + cell:<28} {macros[cell]:>8}")
    print()
    for flavour in sorted(per_flavour):
        print(f"{flavour:<28} {per_flavour[flavour]:>8} {100 * per_flavour[flavour] / standard:>6.1f}%")

    slvt_share = per_flavour["SLVT"] / standard
    if args.max_slvt is not None and slvt_share > args.max_slvt:
        print(f"SLVT share {100 * slvt_share:.1f}% is over the limit of {100 * args.max_slvt:.1f}%", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
