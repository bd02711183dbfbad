#!/usr/bin/env python3
"""Lists what an ECO changed between two routed DEF files: components
removed, added and moved (logic apart from fill and decap cells), and nets
removed, added and rerouted. Everything else is equal line for line."""
import argparse
import hashlib
import sys

FILL_PREFIXES = ("FILLER", "DECAP")


def read_def(path):
    components = {}
    nets = {}
    section = None
    name = None
    digest = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets" and name is not None:
                    nets[name] = digest.hexdigest()
                section = None
                name = None
                continue
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1]] = (fields[2], stripped)
            elif section == "nets":
                if stripped.startswith("- "):
                    if name is not None:
                        nets[name] = digest.hexdigest()
                    name = stripped.split()[1]
                    digest = hashlib.sha256()
                if name is not None:
                    digest.update(line.encode())
    if not components or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section read")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    args = parser.parse_args()

    start_components, start_nets = read_def(args.start)
    final_components, final_nets = read_def(args.final)

    def is_fill(master):
        return master.startswith(FILL_PREFIXES)

    print(f"components: {len(start_components)} before, {len(final_components)} after")
    groups = {
        "removed": [n for n in start_components if n not in final_components],
        "added": [n for n in final_components if n not in start_components],
        "moved or changed": [n for n in start_components
                             if n in final_components and start_components[n] != final_components[n]],
    }
    for label, names in groups.items():
        table = final_components if label == "added" else start_components
        logic = sorted(n for n in names if not is_fill(table[n][0]))
        print(f"{label}: {len(names)}, of which fill and decap {len(names) - len(logic)}, logic {len(logic)}")
        for name in logic:
            print(f"  {label} {name} {table[name][0]}")

    print(f"nets: {len(start_nets)} before, {len(final_nets)} after")
    nets_removed = sorted(n for n in start_nets if n not in final_nets)
    nets_added = sorted(n for n in final_nets if n not in start_nets)
    nets_changed = sorted(n for n in start_nets if n in final_nets and start_nets[n] != final_nets[n])
    for label, names in (("removed", nets_removed), ("added", nets_added), ("rerouted", nets_changed)):
        print(f"nets {label}: {len(names)}")
        for name in names:
            print(f"  net {label} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
