#!/usr/bin/env python3
"""Holds the final flow checks against the pending list.

Reads the log of flow/final_checks.tcl and fails on any figure that misses
and has no row in the pending list, and on any figure that is missing.
"""
import argparse
import re
import sys

# key in the pending list, figures, test of one value
RULES = [
    ("flow_sdc_unmatched", ["sdc_unmatched"], lambda v: v == 0),
    ("flow_unconstrained", ["unconstrained_endpoints"], lambda v: v == 0),
    ("flow_setup_slack", ["setup_wns_ps_ss", "setup_wns_ps_ff"], lambda v: v >= 0),
    ("flow_hold_slack", ["hold_wns_ps_ss", "hold_wns_ps_ff"], lambda v: v >= 0),
    ("flow_placement", ["placement_errors"], lambda v: v == 0),
    ("flow_supply", ["supply_errors"], lambda v: v == 0),
    ("flow_unrouted", ["unrouted_nets"], lambda v: v == 0),
    ("flow_router_drc", ["router_drc"], lambda v: v == 0),
]


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^([a-z_]+(?:_ss|_ff)?) (-?[0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
                continue
            match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
            if match:
                figures["unconstrained_endpoints"] = float(match.group(1))
            if re.search(r"^Error|invalid command name", line):
                figures["script_error"] = 1.0
    figures.setdefault("unconstrained_endpoints", 0.0 if figures else None)
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(args.log)
    pending = read_pending(args.pending)
    failed = False
    if figures.get("script_error"):
        print("FAIL the final checks stopped on an error")
        failed = True
    for key, names, good in RULES:
        for name in names:
            value = figures.get(name)
            if value is None:
                print(f"FAIL {name}: not in the log")
                failed = True
            elif good(value):
                print(f"PASS {name} {value:g}")
            elif key in pending:
                print(f"OPEN {name} {value:g} (listed as {key})")
            else:
                print(f"FAIL {name} {value:g}, not listed in the pending list")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
