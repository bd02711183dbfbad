#!/usr/bin/env python3
import argparse
import copy
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sync_search  # noqa: E402

SEEDS = (11, 23, 37, 41, 53, 67, 79, 83, 97, 101, 113, 127, 131, 149, 151, 163, 173, 181, 191, 199, 211, 223, 227,
         239)
STREAM_OFFERS = 2500
NO_ITEM = 0x1FF
FIELDS = ("base_q", "word_valid_q", "stall_q", "age_q", "since_sync_q", "sync_request_q")


class CheckError(Exception):
    pass


# MODEL STEP
# Model.assembler merges the lengths that lead to one state, so a single
# length is stepped on a copy whose length sets hold that length alone.
def step(model, state, kind, length):
    if kind == 0:
        successors = model.assembler(state, 0)
    else:
        probe = copy.copy(model)
        probe.cache = {}
        if kind == 1:
            probe.plain = (length,)
        else:
            probe.sync = (length,)
        successors = probe.assembler(state, kind)
    if len(successors) != 1 or successors[0][1] != length:
        raise CheckError(f"the model gives {len(successors)} successors for kind {kind}, length {length}")
    return successors[0][0]


def reset_state(model):
    return (0, 0, 0, (0,) * model.rtl["SLOTS"], 0, 0)


def kind_of(offer, state):
    valid, length, sync = offer
    if not valid or state[2]:
        return 0
    return 2 if sync else 1


# STREAMS
class Generator:
    def __init__(self, model, seed):
        self.model = model
        self.rng = random.Random(seed)
        rtl = model.rtl
        self.long_plain = model.plain[len(model.plain) * 3 // 4:]
        self.fill_targets = sorted({value + delta for value in (rtl["FULL_FILL"], rtl["STALL_FILL"])
                                    for delta in (-1, 0, 1, 2)})
        self.base_targets = {rtl["COUNT_SECOND"] + delta for delta in (-1, 0, 1)}

    def plain_length(self, skew):
        if skew == "short":
            return self.rng.choice(self.model.plain[:len(self.model.plain) // 4])
        if skew == "long":
            return self.rng.choice(self.long_plain)
        return self.rng.choice(self.model.plain)

    def landing(self, lengths, base):
        hits = [length for length in lengths if base + length in self.fill_targets]
        return self.rng.choice(hits) if hits else None

    def phases(self):
        rng = self.rng
        while True:
            phase = rng.choice(("idle", "mixed", "mixed", "saturated", "slice", "slice", "boundary"))
            if phase == "idle":
                yield phase, rng.randint(1, 10), {}
            elif phase == "mixed":
                yield phase, rng.randint(20, 200), {"idle": rng.uniform(0.0, 0.7), "sync": rng.uniform(0.02, 0.2),
                                                    "skew": rng.choice(("short", "long", "any", "any"))}
            elif phase == "saturated":
                yield phase, rng.randint(50, 400), {}
            elif phase == "slice":
                yield phase, rng.randint(50, 300), {"idle": rng.uniform(0.0, 0.5), "skew": rng.choice(("long", "any"))}
            else:
                yield phase, rng.randint(20, 100), {"idle": rng.uniform(0.0, 0.3)}

    # A slice-like phase opens the stream's syncs with one, as sync_pending
    # does after reset, and follows sync_request after a short wait.
    def stream(self, offers):
        rng = self.rng
        model = self.model
        state = reset_state(model)
        result = []
        pending = None
        armed = False
        wait = 0
        first = True
        phases = self.phases()
        phase, left, knobs = next(phases)
        while len(result) < offers or pending is not None:
            if pending is None:
                if left == 0:
                    phase, left, knobs = next(phases)
                left -= 1
                base, request = state[0], state[5]
                if request and not armed and wait == 0:
                    armed, wait = True, rng.randint(0, 4)
                if phase == "idle":
                    pending = (0, 0, 0)
                elif phase == "saturated":
                    pending = (1, rng.choice(self.long_plain), 0)
                elif phase == "mixed":
                    draw = rng.random()
                    if draw < knobs["idle"]:
                        pending = (0, 0, 0)
                    elif draw < knobs["idle"] + knobs["sync"]:
                        pending = (1, rng.choice(model.sync), 1)
                    else:
                        pending = (1, self.plain_length(knobs["skew"]), 0)
                elif phase == "slice":
                    if first or (armed and wait == 0):
                        pending = (1, rng.choice(model.sync), 1)
                        first = armed = False
                    elif rng.random() < knobs["idle"]:
                        pending = (0, 0, 0)
                    else:
                        pending = (1, self.plain_length(knobs["skew"]), 0)
                else:
                    sync = base in self.base_targets and rng.random() < 0.5
                    lengths = model.sync if sync else model.plain
                    length = self.landing(lengths, base)
                    if length is None and rng.random() < knobs["idle"]:
                        pending = (0, 0, 0)
                    else:
                        pending = (1, length if length is not None else rng.choice(lengths), int(sync))
                if armed and wait > 0:
                    wait -= 1
                result.append(pending)
            kind = kind_of(pending, state)
            held = state[2]
            state = step(model, state, kind, pending[1] if kind else 0)
            if not held:
                pending = None
        return result


# A sync segment longer than the sync item starts its next item right after
# it, as the symbol merge sets seg_start1. The item starts steer only the
# start fields, which the model does not hold.
def write_stimulus(path, streams, sync_width):
    with open(path, "w") as out:
        for stream in streams:
            out.write("reset\n")
            for valid, length, sync in stream:
                start1 = sync_width if sync and length > sync_width else NO_ITEM
                out.write(f"offer {valid} {length} {sync} {start1} {NO_ITEM}\n")


# TRACE
# The bench's first line gives LANES and the elaborated widths of age_q,
# acc_q and seg_data; a reset line holds the stream number and the state, a
# cycle line the cycle number, the offer, seg_stall and take before the edge,
# and the state after it.
STATE_VALUES = 9


def read_trace(path):
    if not os.path.isfile(path):
        raise CheckError(f"no trace {path}")
    bench, resets, cycles, end = None, [], [], None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            values = [int(word) for word in words[1:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        if words and words[0] == "bench" and len(values) == 4 and number == 1:
            bench = values
        elif words and words[0] == "reset" and len(values) == 1 + STATE_VALUES and bench:
            resets.append((len(cycles), values[1:]))
        elif (words and words[0] == "cycle" and len(values) == 6 + STATE_VALUES and values[0] == len(cycles)
              and bench):
            cycles.append(values[1:])
        elif words and words[0] == "end" and len(values) == 2 and end is None and bench:
            end = values
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if bench is None:
        raise CheckError(f"{path}: no bench line")
    if end is None:
        raise CheckError(f"{path}: no end line, the trace stops after {len(cycles)} cycles")
    if end != [len(resets), len(cycles)]:
        raise CheckError(f"{path}: the end line counts {end}, the trace holds {len(resets)} streams, {len(cycles)} cycles")
    return bench, resets, cycles


def check_bench(bench, rtl):
    expected = [rtl["LANES"], 2 * rtl["SLOTS"], rtl["ACC_W"], rtl["SEG_W"]]
    if bench != expected:
        names = ("LANES", "age_q bits", "acc_q bits", "seg_data bits")
        raise CheckError("the simulated assembler differs from the parsed numbers: " + ", ".join(
            f"{name} {theirs} (parsed {mine})" for name, mine, theirs in zip(names, expected, bench) if mine != theirs))


def rtl_state(values, slots):
    base, word_valid, stall, stall_port, ages, since, request, request_port, fill = values
    ages = tuple((ages >> (2 * slot)) & 3 for slot in range(slots))
    return (base, word_valid, stall, ages, since, request), stall_port, request_port, fill


# COMPARISON
def token(offer, taken):
    valid, length, sync = offer
    if not valid:
        return "-"
    return f"{'s' if sync else 'p'}{length}{'' if taken else '(held)'}"


def show(state):
    return " ".join(f"{name}={value}" for name, value in zip(FIELDS, state))


class Coverage:
    def __init__(self, rtl):
        self.rtl = rtl
        self.counts = {}

    def note(self, name, hit=True):
        self.counts[name] = self.counts.get(name, 0) + int(bool(hit))

    def visit(self, before, kind, length, after):
        rtl = self.rtl
        fill = before[0] + length
        self.note("stalled offers", before[2] and kind == 0)
        self.note("plain takes", kind == 1)
        self.note("sync takes", kind == 2)
        for name, value in (("FULL_FILL - 1", rtl["FULL_FILL"] - 1), ("FULL_FILL", rtl["FULL_FILL"]),
                            ("STALL_FILL", rtl["STALL_FILL"]), ("STALL_FILL + 1", rtl["STALL_FILL"] + 1)):
            self.note(f"take to fill {name}", kind and fill == value)
        self.note("sync take at base COUNT_SECOND - 1", kind == 2 and before[0] == rtl["COUNT_SECOND"] - 1)
        self.note("sync take at base COUNT_SECOND", kind == 2 and before[0] == rtl["COUNT_SECOND"])
        self.note("partial word out", after[1] and fill < rtl["FULL_FILL"])
        self.note("slot 0 at AGE_LIMIT", after[3][0] >= rtl["AGE_LIMIT"])
        self.note("slot 1 aging", after[3][1] > 0)
        self.note("take at base KEEP_MAX", kind and before[0] == rtl["KEEP_MAX"])
        self.note("take with shift_q top bit", kind and before[0] >> (rtl["SHIFT_W"] - 1))
        self.note("base_q above KEEP_MAX", after[0] > rtl["KEEP_MAX"])
        self.note("count at SATURATION", after[4] == rtl["SATURATION"])
        self.note("request", after[5])
        self.note("request falls", before[5] and not after[5])


def compare(model, streams, resets, cycles, coverage):
    if len(resets) != len(streams):
        raise CheckError(f"the trace holds {len(resets)} streams, the stimulus {len(streams)}")
    bounds = [start for start, _ in resets[1:]] + [len(cycles)]
    for number, (stream, (start, reset_values), stop) in enumerate(zip(streams, resets, bounds)):
        state = reset_state(model)
        got, _, _, _ = rtl_state(reset_values, model.rtl["SLOTS"])
        if got != state:
            return [f"FAIL sync model: stream {number} after reset", f"  model: {show(state)}", f"  RTL:   {show(got)}"]
        index = 0
        history = []
        for cycle in range(start, stop):
            valid, length, sync, stalled, taken = cycles[cycle][:5]
            if index >= len(stream):
                raise CheckError(f"stream {number}: the trace runs past the stimulus at cycle {cycle}")
            offer = stream[index]
            if (valid, length, sync) != offer:
                raise CheckError(f"stream {number}, cycle {cycle}: the bench offered {(valid, length, sync)}, "
                                 f"the stimulus holds {offer}")
            kind = kind_of(offer, state)
            after = step(model, state, kind, length if kind else 0)
            got, stall_port, request_port, fill = rtl_state(cycles[cycle][5:], model.rtl["SLOTS"])
            history.append((cycle, token(offer, kind), state, after, got))
            problems = []
            if stalled != state[2]:
                problems.append(f"seg_stall before the edge: model {state[2]}, RTL {stalled}")
            if taken != int(kind != 0):
                problems.append(f"take: model {int(kind != 0)}, RTL {taken}")
            if got != after:
                problems.append("state after the edge: " + ", ".join(
                    f"{name} model {mine} RTL {theirs}" for name, mine, theirs in zip(FIELDS, after, got)
                    if mine != theirs))
            if stall_port != got[2] or request_port != got[5]:
                problems.append(f"ports: seg_stall {stall_port}, sync_request {request_port}")
            if fill != state[0] + (length if kind else 0):
                problems.append(f"fill_q {fill}, model's base + taken length {state[0] + (length if kind else 0)}")
            if problems:
                return mismatch(number, cycle - start, cycle, problems, history)
            coverage.visit(state, kind, length if kind else 0, after)
            if not state[2]:
                index += 1
            state = after
        if index != len(stream):
            raise CheckError(f"stream {number}: the trace stops after {index} of {len(stream)} offers")
    return []


def mismatch(number, local, cycle, problems, history):
    lines = [f"FAIL sync model: stream {number}, cycle {local} of the stream (trace cycle {cycle})"]
    lines += [f"  {problem}" for problem in problems]
    lines.append("  stream so far, one token a cycle (- idle, pN plain, sN sync, (held) stalled):")
    tokens = [entry[1] for entry in history]
    for first in range(0, len(tokens), 20):
        lines.append("    " + " ".join(tokens[first:first + 20]))
    lines.append("  last cycles (state before, then after the edge):")
    for cycle_number, offer, before, after, got in history[-8:]:
        lines.append(f"    cycle {cycle_number - history[0][0]}: offer {offer}")
        lines.append(f"      before  {show(before)}")
        lines.append(f"      model   {show(after)}")
        lines.append(f"      RTL     {show(got)}")
    return lines


# MAIN
def perturbed(rtl, changes):
    rtl = dict(rtl)
    for change in changes:
        name, _, delta = change.partition("=")
        if name not in rtl or not isinstance(rtl[name], int) or not delta.lstrip("+-").isdigit():
            raise CheckError(f"cannot perturb '{change}' (NAME=+N or NAME=-N on a scalar number)")
        rtl[name] += int(delta)
    return rtl


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="LANES of the assembler "
                        "(default: the LANES that vte.sv builds)")
    parser.add_argument("--work", default="build/sync_model")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(SEEDS))
    parser.add_argument("--offers", type=int, default=STREAM_OFFERS)
    parser.add_argument("--perturb", action="append", default=[])
    parser.add_argument("--simulator", default="tools/sim_unit.sh")
    arguments = parser.parse_args()
    started = time.time()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        rtl = sync_search.rtl_numbers(arguments.rtl, arguments.lanes)
        reference = sync_search.Model(rtl)
        model = sync_search.Model(perturbed(rtl, arguments.perturb)) if arguments.perturb else reference
        changes = f", model perturbed: {' '.join(arguments.perturb)}" if arguments.perturb else ""
        print(f"sync model check on {arguments.rtl} at LANES = {rtl['LANES']}: "
              f"request at since_sync >= {model.rtl['THRESHOLD']}, stall above {model.rtl['STALL_FILL']} bits, "
              f"{model.rtl['SLOTS']} slots, "
              f"{len(model.plain)} plain and {len(model.sync)} sync lengths, seeds {' '.join(map(str, arguments.seeds))}"
              f"{changes}")

        # The streams come from the model as parsed, so a perturbed model
        # meets the same stimulus as the plain run.
        streams = [Generator(reference, seed).stream(arguments.offers) for seed in arguments.seeds]
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        stimulus = os.path.join(work, "stimulus.txt")
        trace = os.path.join(work, "trace.txt")
        if os.path.exists(trace):
            os.remove(trace)
        write_stimulus(stimulus, streams, rtl["SYNC_W"])

        # The bench takes LANES from a top written here, since its parameter has no default.
        top = os.path.join(work, "assembler_tb_top.sv")
        with open(top, "w") as out:
            out.write(f"// Written by scripts/sync_model_check.py: the unit bench at LANES = {rtl['LANES']}.\n"
                      f"module assembler_tb_top;\n  assembler_tb #(.LANES({rtl['LANES']})) tb ();\nendmodule\n")
        sources = [os.path.join(os.path.abspath(arguments.rtl), name) for name in ("vte_pkg.sv", "vte_word_assembler.sv")]
        command = [os.path.join(root, arguments.simulator), work, "assembler_tb_top", *sources,
                   os.path.join(root, "tests/sync_model/assembler_tb.sv"), top, f"+stimulus={stimulus}",
                   f"+trace={trace}"]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            raise CheckError(f"simulation failed (exit {run.returncode}): {(run.stdout + run.stderr).strip()}")
        bench, resets, cycles = read_trace(trace)
        check_bench(bench, rtl)

        coverage = Coverage(rtl)
        failure = compare(model, streams, resets, cycles, coverage)
    except (sync_search.ParseError, sync_search.ModelError, CheckError) as error:
        print(f"ERROR sync model: {error}")
        print(f"run time {time.time() - started:.1f} s")
        return 2

    if failure:
        print("\n".join(failure))
        print(f"run time {time.time() - started:.1f} s")
        return 1

    print(f"streams: {len(streams)}, cycles compared: {len(cycles)}, offers: {sum(map(len, streams))}")
    print("corners: " + ", ".join(f"{name} {count}" for name, count in coverage.counts.items()))
    missed = [name for name, count in coverage.counts.items() if count == 0]
    if missed:
        print(f"ERROR sync model: corners never reached: {', '.join(missed)}")
        print(f"run time {time.time() - started:.1f} s")
        return 2
    print(f"PASS sync model: {len(cycles)} cycles in {len(streams)} streams agree with the RTL")
    print(f"run time {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
