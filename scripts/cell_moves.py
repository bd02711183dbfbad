#!/usr/bin/env python3
"""Sorts the logic cells that two DEF files of one design both hold by what
happened to them: kept, resized in place, resized and moved, or moved with
their master kept, with how far the moved ones went. Fill, decap and tap
cells are left out. Used to trace where an ECO moved cells that it did not
resize (runs/eco-timing.rst)."""
import argparse
import collections
import re
import sys

SKIP_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    components = {}
    units = None
    section = False
    declared = None
    ended = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not section:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise SystemExit(f"{path}: component line not read: {text.strip()[:80]}")
            place = PLACEMENT.search(text)
            if place is None:
                raise SystemExit(f"{path}: component without a placement: {fields[1]}")
            components[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))
            text = ""
    if not ended or units is None or declared != len(components):
        raise SystemExit(f"{path}: COMPONENTS section or UNITS not read in full "
                         f"({len(components)} components of {declared})")
    return components, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--list", type=int, default=10, help="moved cells with their master kept to list")
    args = parser.parse_args()

    start, units = read_components(args.start)
    final, final_units = read_components(args.final)
    if units != final_units:
        raise SystemExit("the two DEF files use different units")

    counts = collections.Counter()
    steps = {"resized and moved": collections.Counter(), "moved, master kept": collections.Counter()}
    kept_moved = []
    for name, (master, x, y, orient) in start.items():
        if master.startswith(SKIP_PREFIXES):
            continue
        if name not in final:
            counts["removed"] += 1
            continue
        master2, x2, y2, orient2 = final[name]
        moved = (x, y, orient) != (x2, y2, orient2)
        resized = master != master2
        if resized and moved:
            group = "resized and moved"
        elif resized:
            group = "resized in place"
        elif moved:
            group = "moved, master kept"
            kept_moved.append((abs(x - x2) + abs(y - y2), name, master, (x, y, orient), (x2, y2, orient2)))
        else:
            group = "kept"
        counts[group] += 1
        if moved:
            distance = (abs(x - x2) + abs(y - y2)) / units
            steps[group][f"{distance:.3f}"] += 1
            if y != y2:
                counts[group + ", other row"] += 1
    counts["added"] = sum(1 for name, value in final.items()
                          if name not in start and not value[0].startswith(SKIP_PREFIXES))

    for group in ("kept", "resized in place", "resized and moved", "resized and moved, other row",
                  "moved, master kept", "moved, master kept, other row", "removed", "added"):
        print(f"{group}: {counts[group]}")
    for group, histogram in steps.items():
        if histogram:
            common = ", ".join(f"{d} um {n}" for d, n in histogram.most_common(5))
            largest = max(float(d) for d in histogram)
            print(f"{group}, distance (x plus y): most often {common}; largest {largest:.3f} um")
    for distance, name, master, before, after in sorted(kept_moved, reverse=True)[:args.list]:
        print(f"  moved {name} {master} {before[0] / units:.3f} {before[1] / units:.3f} {before[2]}"
              f" -> {after[0] / units:.3f} {after[1] / units:.3f} {after[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
