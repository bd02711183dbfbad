#!/usr/bin/env python3
"""Writes a copy of the bench whose vte is built at LANES = 4, for make bench-lanes4.

The sign-off forbids a bench that overrides the design's parameters, so the
committed bench instantiates vte at its default (LANES = 2) and this script
writes the override into a copy under OUT, with a design.json that names the
copy. It fails unless it finds exactly one instantiation of vte to change.
"""
import argparse
import json
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]["files"]
    top_files = [f for f in bench if f.startswith("tb/")]
    if len(top_files) != 1:
        print(f"LANES BENCH FAIL: expected one bench file under tb/, found {top_files}")
        return 1
    out_tb = os.path.join(args.out, "tb")
    shutil.rmtree(out_tb, ignore_errors=True)
    shutil.copytree("tb", out_tb)
    path = os.path.join(out_tb, os.path.basename(top_files[0]))
    text = open(path).read()
    pattern = re.compile(r"^(\s*)vte dut \(", re.M)
    if len(pattern.findall(text)) != 1:
        print(f"LANES BENCH FAIL: {top_files[0]} does not hold exactly one 'vte dut ('")
        return 1
    text = pattern.sub(lambda m: f"{m.group(1)}vte #(.LANES({args.lanes})) dut (", text)
    open(path, "w").write(text)
    design["bench"]["files"] = [os.path.join(out_tb, os.path.basename(f)) if f in top_files else f for f in bench]
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"bench copy with vte at LANES {args.lanes} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
