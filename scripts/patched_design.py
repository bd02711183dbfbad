#!/usr/bin/env python3
"""Writes a copy of design.json whose RTL and bench files are the patched
copies in a source folder, for an ECO's sign-off and simulations."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())

    def moved(name):
        if name.startswith(("rtl/", "tb/")):
            copy = f"{args.source}/{name}"
            if not Path(copy).is_file():
                raise SystemExit(f"no patched copy {copy}")
            return copy
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
