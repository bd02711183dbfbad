#!/usr/bin/env python3
"""Holds the final flow checks against the pending list.

Reads the logs of flow/final_checks.tcl (func and shift) and fails on any
figure that misses and has no row in the pending list for this layout, and
on any figure that is missing. One pending list serves every layout, so a
flow row names the configuration whose layout it excuses: flow_KEY/NAME,
NAME as the sign-off configuration's name (vte for the layout built from
rtl/). A flow_ row without a name, or with a name that is not this
layout's, excuses nothing here; the first fails the check.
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
    ("flow_shift_sdc_unmatched", ["shift_sdc_unmatched"], lambda v: v == 0),
    ("flow_shift_unconstrained", ["shift_unconstrained_endpoints"], lambda v: v == 0),
    ("flow_shift_setup_slack", ["shift_setup_wns_ps_ss", "shift_setup_wns_ps_ff"], lambda v: v >= 0),
    ("flow_shift_hold_slack", ["shift_hold_wns_ps_ss", "shift_hold_wns_ps_ff"], lambda v: v >= 0),
]


def read_figures(paths):
    figures = {}
    for path in paths:
        read_log(path, figures)
    return figures


def read_log(path, figures):
    with open(path) as log:
        for line in log:
            match = re.match(r"^([a-z_]+(?:_ss|_ff)?) (-?[0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
                continue
            if re.search(r"^Error|invalid command name", line):
                figures["script_error"] = 1.0


def read_pending(path, name):
    """The flow keys that rows name for this layout, and the rows that name no layout."""
    keys = set()
    unnamed = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            if not key.startswith("flow_"):
                continue
            flow_key, _, layout = key.partition("/")
            if not layout:
                unnamed.append(key)
            elif layout == name:
                keys.add(flow_key)
    return keys, unnamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", required=True, help="the configuration whose layout the logs are of")
    args = parser.parse_args()

    figures = read_figures(args.logs)
    pending, unnamed = read_pending(args.pending, args.name)
    failed = False
    for key in unnamed:
        print(f"FAIL pending row {key} names no layout (flow_KEY/NAME)")
        failed = True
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
                print(f"OPEN {name} {value:g} (listed as {key}/{args.name})")
            else:
                print(f"FAIL {name} {value:g}, not listed in the pending list for {args.name}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
