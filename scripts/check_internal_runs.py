#!/usr/bin/env python3
"""Reads the closing lines of the checks bound inside the drain and the word
assemblers, in the log of every bench run, and fails unless each run shows
every check bound, with work done and no failure. Each run must also end in
BENCH PASS, unless the pending list names it as a miss of the bench, in
which case it must end in BENCH FAIL."""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

DRAIN = re.compile(
    r"^CHECKS drain: (\d+) acknowledges, (\d+) on an earlier clear, (\d+) clears, (\d+) writes, "
    r"(\d+) reads checked, (\d+) failures$")
ASSEMBLER = re.compile(
    r"^CHECKS assembler (\d+): (\d+) edges, (\d+) segments, highest fill (\d+), highest set bit (-?\d+), "
    r"bit (\d+) set at (\d+) edges, (\d+) with no word leaving, (\d+) failures$")
CORES = 4


def check_log(path, listed):
    problems = []
    drains = []
    assemblers = {}
    verdicts = []
    if not path.is_file():
        return [f"no log {path}"], None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdicts.append(line)
            continue
        if not line.startswith("CHECKS"):
            continue
        match = DRAIN.match(line)
        if match:
            drains.append([int(value) for value in match.groups()])
            continue
        match = ASSEMBLER.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            if values[0] in assemblers:
                problems.append(f"assembler {values[0]} reported twice")
            assemblers[values[0]] = values
            continue
        problems.append(f"unparsed line: {line}")

    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} bench verdict lines, expected 1")
    elif listed and verdicts[0] == "BENCH PASS":
        problems.append("passes, but the pending list names it as a miss: remove the row")
    elif not listed and verdicts[0] != "BENCH PASS":
        problems.append(f"{verdicts[0]}, and the pending list does not name it")
    if len(drains) != 1:
        problems.append(f"{len(drains)} drain lines, expected 1 (check not bound?)")
        drain = None
    else:
        drain = drains[0]
        acknowledges, earlier, clears, writes, reads, failures = drain
        if acknowledges < 1 or clears < 1:
            problems.append(f"drain: {acknowledges} acknowledges and {clears} clears, the flush was never checked")
        if reads < 1:
            problems.append("drain: no read checked")
        if failures:
            problems.append(f"drain: {failures} failures")
    for core in range(CORES):
        if core not in assemblers:
            problems.append(f"no line of assembler {core} (check not bound?)")
            continue
        _, edges, segments, _, _, _, _, unshifted, failures = assemblers[core]
        if edges < 1 or segments < 1:
            problems.append(f"assembler {core}: {edges} edges and {segments} segments checked")
        if unshifted:
            problems.append(f"assembler {core}: watched bit set at {unshifted} edges with no word leaving")
        if failures:
            problems.append(f"assembler {core}: {failures} failures")
    extra = sorted(set(assemblers) - set(range(CORES)))
    if extra:
        problems.append(f"lines of unknown assemblers {extra}")
    return problems, drain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", help="folder of the run logs, one RUN.log a run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--pending", help="pending list whose NAME:bench:run/test=RUN rows name listed misses")
    parser.add_argument("--name", default="vte", help="the configuration's name, as the pending rows give it")
    args = parser.parse_args()

    listed_runs = set()
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            key = line.split("#", 1)[0].split()
            if key:
                match = re.fullmatch(r"([^:]+):bench:run/test=(\S+)", key[0])
                if match and fnmatch.fnmatchcase(args.name, match.group(1)):
                    listed_runs.add(match.group(2))

    design = json.loads(Path(args.design).read_text())
    runs = [plusargs.split("=", 1)[1] for plusargs in design["bench"]["plusargs"]]
    failed = False
    earlier_total = 0
    for run in runs:
        problems, drain = check_log(Path(args.logs) / f"{run}.log", run in listed_runs)
        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL {run}: {problem}")
        else:
            earlier_total += drain[1]
            listed = ", bench fails as listed in the pending list" if run in listed_runs else ""
            print(f"PASS {run}: drain {drain[0]} acknowledges ({drain[1]} on an earlier clear), "
                  f"{drain[4]} reads; four assemblers bound{listed}")
    print(f"acknowledges on the clear of an earlier request: {earlier_total}")
    if failed:
        print("INTERNAL CHECKS FAIL")
        return 1
    unknown = sorted(listed_runs - set(runs))
    if unknown:
        print(f"INTERNAL CHECKS FAIL: pending rows name runs the bench does not have: {unknown}")
        return 1
    print(f"INTERNAL CHECKS PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
