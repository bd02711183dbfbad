#!/usr/bin/env python3
import argparse
import ast
import operator
import os
import re
import sys
import time


class ParseError(Exception):
    pass


class ModelError(Exception):
    pass


# RTL NUMBERS
class Source:
    def __init__(self, folder, name):
        self.name = name
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise ParseError(f"{path}: no such file")
        self.text = re.sub(r"//[^\n]*", "", open(path).read())

    def find(self, pattern, what):
        match = re.search(pattern, self.text)
        if not match:
            raise ParseError(f"{self.name}: cannot find {what}")
        return match

    def number(self, pattern, what, group=1):
        return literal(self.find(pattern, what).group(group), f"{self.name}: {what}")

    def width(self, register):
        match = self.find(r"logic\s+(?:signed\s+)?\[(\d+):0\]\s+" + register + r"\s*;", f"the width of {register}")
        return int(match.group(1)) + 1


def literal(text, what):
    match = re.fullmatch(r"\s*(?:\d+')?s?([dhb]?)([0-9a-fA-F_]+)\s*", text)
    if not match:
        raise ParseError(f"cannot read {what} from '{text.strip()}'")
    return int(match.group(2).replace("_", ""), {"": 10, "d": 10, "h": 16, "b": 2}[match.group(1)])


OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.floordiv}
COMPARISONS = {ast.Gt: operator.gt, ast.GtE: operator.ge, ast.Lt: operator.lt, ast.LtE: operator.le,
               ast.Eq: operator.eq, ast.NotEq: operator.ne}


# A conditional 'c ? a : b' at the outer level becomes Python's 'a if c else b'.
def conditional(expression):
    depth = 0
    for index, character in enumerate(expression):
        depth += (character in "([{") - (character in ")]}")
        if character == "?" and depth == 0:
            inner = nested = 0
            for split in range(index + 1, len(expression)):
                character = expression[split]
                inner += (character in "([{") - (character in ")]}")
                if inner == 0 and character == "?":
                    nested += 1
                elif inner == 0 and character == ":":
                    if nested == 0:
                        return (f"({conditional(expression[index + 1:split])}) if ({expression[:index]}) "
                                f"else ({conditional(expression[split + 1:])})")
                    nested -= 1
    return expression


def evaluate(expression, names, what):
    expression = conditional(re.sub(r"\$clog2\(", "clog2(", expression.strip()))

    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.Compare) and len(node.ops) == 1 and type(node.ops[0]) in COMPARISONS:
            return int(COMPARISONS[type(node.ops[0])](walk(node.left), walk(node.comparators[0])))
        if isinstance(node, ast.IfExp):
            return walk(node.body) if walk(node.test) else walk(node.orelse)
        if isinstance(node, ast.Call) and getattr(node.func, "id", "") == "clog2" and len(node.args) == 1:
            return max(0, (walk(node.args[0]) - 1).bit_length())
        raise ParseError(f"cannot evaluate {what} from '{expression}'")

    try:
        return walk(ast.parse(expression, mode="eval").body)
    except SyntaxError:
        raise ParseError(f"cannot evaluate {what} from '{expression}'")


# An int parameter's value runs to the ';' or, in a parameter port list, to
# the ',' or ')' at its own depth. A name in fixed keeps its given value.
def parameters(source, names, fixed=None):
    fixed = fixed or {}
    names.update(fixed)
    for match in re.finditer(r"\b(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*", source.text):
        depth, end = 0, match.end()
        while end < len(source.text):
            character = source.text[end]
            if character in ";" or (depth == 0 and character in ",)"):
                break
            depth += character in "([{"
            depth -= character in ")]}"
            end += 1
        name = match.group(1)
        if name in fixed:
            continue
        try:
            names[name] = evaluate(source.text[match.end():end], names, name)
        except ParseError:
            names.pop(name, None)
    return names


def need(names, name, source):
    if name not in names:
        raise ParseError(f"{source.name}: cannot find {name}")
    return names[name]


NUMBER = r"([\w']+)"


# LANES comes from the top's parameter unless given. The slice and the
# assembler must both take the top's LANES, and the assembler's own default
# is never used.
def rtl_numbers(folder, lanes=None):
    pkg = Source(folder, "vte_pkg.sv")
    top = Source(folder, "vte.sv")
    asm = Source(folder, "vte_word_assembler.sv")
    core = Source(folder, "vte_core_slice.sv")
    merge = Source(folder, "vte_symbol_merge.sv")
    lane = Source(folder, "vte_addr_lane.sv")
    coder = Source(folder, "vte_mask_coder.sv")
    rtl = {}

    # package and top
    names = parameters(pkg, {})
    for name in ("PAYLOAD_W", "SEG_W", "SYNC_W", "RECORD_MAX_W", "LANE_SYM_MAX_W"):
        rtl[name] = need(names, name, pkg)
    rtl["BUILT_LANES"] = need(parameters(top, dict(names)), "LANES", top)
    rtl["LANES"] = rtl["BUILT_LANES"] if lanes is None else lanes
    for module in ("vte_core_slice", "vte_word_assembler"):
        top.find(module + r"\s*#\([^;]*?\.LANES\(LANES\)[^;]*?\)\s*u_\w+\s*\(",
                 f"the top's LANES passed to {module} (.LANES(LANES))")

    # word assembler
    asm.find(r"\bparameter\s+int\s+LANES\s*=", "the LANES parameter of the word assembler")
    local = parameters(asm, dict(names), {"LANES": rtl["LANES"]})
    for name in ("SEG_MAX", "KEEP_MAX", "ACC_W", "SLOTS"):
        rtl[name] = need(local, name, asm)
    rtl["BASE_W"] = asm.width("base_q")
    rtl["FILL_W"] = asm.width("fill_q")
    rtl["SHIFT_W"] = asm.width("shift_q")
    rtl["COUNT_W"] = asm.width("since_sync_q")
    match = asm.find(r"logic\s+\[\d+:0\]\[(\d+):0\]\s+item_slot\s*;", "the width of item_slot")
    rtl["ITEM_SLOT_W"] = int(match.group(1)) + 1
    asm.find(r"logic\s+\[ACC_W-1:0\]\s+acc_q\s*;", "the accumulator width (acc_q [ACC_W-1:0])")
    asm.find(r"assign\s+seg_placed\s*=\s*ACC_W'\(seg_data\)\s*<<\s*shift_q\s*;",
             "the segment insert (seg_placed = ACC_W'(seg_data) << shift_q)")
    asm.find(r"shift_q\s*<=\s*base_d\[" + str(rtl["SHIFT_W"] - 1) + r":0\]\s*;",
             "the insert shift (shift_q <= base_d[...:0])")
    match = asm.find(r"assign\s+full_d\s*=\s*fill_d\s*>=\s*\d+'\((\w+)\)\s*;", "the full-word fill (full_d)")
    rtl["FULL_FILL"] = evaluate(match.group(1), local, "full_d")
    match = asm.find(r"stall_q\s*<=\s*fill_d\s*>\s*\d+'\((\w+)\)\s*;", "the stall rule (stall_q <= fill_d > ...)")
    rtl["STALL_FILL"] = evaluate(match.group(1), local, "the stall fill")
    match = asm.find(r"if\s*\(base_q\s*>\s*\d+'\(s\s*\*\s*(\w+)\)\)",
                     "the slot size of the age rule (base_q > s * ...)")
    rtl["SLOT_SIZE"] = evaluate(match.group(1), local, "the slot size")
    rtl["AGE_LIMIT"] = asm.number(r"age_d\[0\]\s*>=\s*" + NUMBER + r"\s*\)\s*\)\s*;", "the age limit (age_d[0] >= ...)")
    rtl["AGE_MAX"] = asm.number(r"age_kept\[s\]\s*==\s*[\w']+\)\s*\?\s*" + NUMBER + r"\s*:", "the age saturation")

    # item starts: slot s (1 to SLOTS - 1) takes an item at or above s * PLACE_SIZE, the highest such slot wins
    what = "the slot bases of the item starts (base_less_q[s] <= $signed({2'b0, base_d}) - ...'(s * ...))"
    match = asm.find(r"for\s*\(int\s+s\s*=\s*1;\s*s\s*<\s*SLOTS;\s*s\+\+\)\s*base_less_q\[s\]\s*<=\s*"
                     r"\$signed\(\{2'b0,\s*base_d\}\)\s*-\s*\d+'\(s\s*\*\s*(\w+)\)\s*;", what)
    rtl["PLACE_SIZE"] = evaluate(match.group(1), local, what)
    what = "the reset of the slot bases (base_less_q[s] <= -...'(s * ...))"
    match = asm.find(r"for\s*\(int\s+s\s*=\s*1;\s*s\s*<\s*SLOTS;\s*s\+\+\)\s*base_less_q\[s\]\s*<=\s*"
                     r"-\d+'\(s\s*\*\s*(\w+)\)\s*;", what)
    if evaluate(match.group(1), local, what) != rtl["PLACE_SIZE"]:
        raise ParseError(f"{asm.name}: the slot bases reset to another slot size than they load")
    asm.find(r"for\s*\(int\s+s\s*=\s*1;\s*s\s*<\s*SLOTS;\s*s\+\+\)\s*begin\s*"
             r"item_pos\[j\]\[s\]\s*=\s*base_less_q\[s\]\s*\+[^;]*;\s*if\s*\(item_pos\[j\]\[s\]\s*>=\s*0\)\s*begin\s*"
             r"item_slot\[j\]\s*=\s*\d+'\(s\)\s*;",
             "the slot choice of an item start (the highest slot s with item_pos[j][s] >= 0)")

    # sync count
    what = "the count reset at a sync take (since_sync_d = (base_q >= ...) ? -2 : -1)"
    match = asm.find(r"since_sync_d\s*=\s*\(base_q\s*>=\s*\d+'\((\w+)\)\)\s*\?\s*-" + NUMBER + r"\s*:\s*-" + NUMBER
                     + r"\s*;", what)
    rtl["COUNT_SECOND"] = evaluate(match.group(1), local, what)
    rtl["RESET_SECOND"] = -literal(match.group(2), what)
    rtl["RESET_FIRST"] = -literal(match.group(3), what)
    rtl["SATURATION"] = asm.number(r"word_valid_q\s*&&\s*\(since_sync_q\s*<\s*" + NUMBER + r"\)",
                                   "the count saturation (since_sync_q < ...)")
    rtl["THRESHOLD"] = asm.number(r"sync_request_q\s*<=\s*since_sync_d\s*>=\s*" + NUMBER + r"\s*;",
                                  "the sync request threshold (sync_request_q <= since_sync_d >= ...)")

    # slice and symbol merge
    core.find(r"\bparameter\s+int\s+LANES\s*=", "the LANES parameter of the slice")
    rtl["PARTS"] = need(parameters(core, dict(names), {"LANES": rtl["LANES"]}), "PARTS", core)
    merge.find(r"\bparameter\s+int\s+LANES\s*=", "the LANES parameter of the symbol merge")
    core.find(r"vte_symbol_merge\s*#\(\s*\.LANES\(LANES\)\s*\)", "the slice's LANES passed to the symbol merge")
    rtl["HEAD_W"] = need(parameters(merge, dict(names), {"LANES": rtl["LANES"]}), "HEAD_W", merge)
    merge.find(r"item_start\s*=\s*8'\(SYNC_W\)\s*;", "the sync item in the segment (item_start = SYNC_W)")
    merge.find(r"item_start\s*\+\s*8'\(HEAD_W\s*-\s*1\)\s*\+\s*8'\(item_last\)",
               "the address item header (item_start + HEAD_W - 1 + item_last)")

    # lane symbols
    what = "the literal symbol length (sym_len = ... + ... * groups_m1_q)"
    match = lane.find(r"sym_len\s*=\s*" + NUMBER + r"\s*\+\s*" + NUMBER + r"\s*\*\s*\d+'\(groups_m1_q\)\s*;", what)
    first, step = literal(match.group(1), what), literal(match.group(2), what)
    groups = int(lane.find(r"for\s*\(int\s+g\s*=\s*1;\s*g\s*<\s*(\d+);", "the group count of a delta").group(1))
    stride = lane.number(r"sym_len\s*=\s*" + NUMBER + r"\s*;", "the stride symbol length (sym_len)")
    rtl["SYMBOLS"] = sorted({stride} | {first + step * group for group in range(groups)})

    # records
    head = coder.number(r"rec_len\s*<=\s*" + NUMBER + r"\s*\+\s*8'\(mask_len\)\s*;", "the record length (rec_len)")
    what = "the run-length mask length (mask_len)"
    match = coder.find(r"mask_len\s*=\s*" + NUMBER + r"\s*\+\s*" + NUMBER + r"\s*\*\s*\d+'\(s2_runs_m1\)\s*;", what)
    run_first, run_step = literal(match.group(1), what), literal(match.group(2), what)
    raw_extra = coder.number(r"mask_len\s*=\s*\d+'\(s2_active_m1\)\s*\+\s*" + NUMBER + r"\s*;",
                             "the raw mask length (mask_len)")
    what = "the code choice (use_rl)"
    match = coder.find(r"use_rl\s*=\s*\(boundary_total\s*<\s*" + NUMBER + r"\)\s*&&\s*"
                       + r"\(\{1'b0,\s*s1_active_m1\}\s*>=\s*" + NUMBER + r"\s*\*\s*\d+'\(boundary_total\)\s*\+\s*"
                       + NUMBER + r"\)\s*;", what)
    runs_limit, run_cost, run_offset = (literal(match.group(group), what) for group in (1, 2, 3))
    longest = coder.number(r"active_m1\s*=\s*" + NUMBER + r"\s*;", "the longest mask (active_m1)")
    records = set()
    for active_m1 in range(longest + 1):
        for runs in range(active_m1 + 1):
            if runs < runs_limit and active_m1 >= run_cost * runs + run_offset:
                records.add(head + run_first + run_step * runs)
            else:
                records.add(head + active_m1 + raw_extra)
    rtl["RECORDS"] = sorted(records)
    return rtl


# SEGMENT LENGTHS
def segment_lengths(rtl):
    sums = [{0}]
    for _ in range(rtl["LANES"]):
        sums.append({total + symbol for total in sums[-1] for symbol in rtl["SYMBOLS"]})
    items = {rtl["HEAD_W"] - 1 + total for total in sums[rtl["LANES"]]}
    for count in range(1, rtl["LANES"] + 1):
        items |= {rtl["HEAD_W"] + total for total in sums[count]}
    records = {0} | set(rtl["RECORDS"])
    plain = sorted({front + record for front in items | {0} for record in records} - {0})
    sync = sorted({rtl["SYNC_W"] + front + record for front in items | {0} for record in records})
    if sync[-1] > rtl["SEG_W"] or max(records) > rtl["RECORD_MAX_W"] or max(rtl["SYMBOLS"]) > rtl["LANE_SYM_MAX_W"]:
        raise ParseError("segment lengths exceed the widths in vte_pkg.sv")
    if sync[-1] > rtl["SEG_MAX"]:
        raise ParseError(f"the longest segment, {sync[-1]} bits, exceeds SEG_MAX ({rtl['SEG_MAX']}) "
                         "of the word assembler")
    return plain, sync


# MODEL
class Model:
    def __init__(self, rtl):
        self.rtl = rtl
        self.plain, self.sync = segment_lengths(rtl)
        self.base_mask = (1 << rtl["BASE_W"]) - 1
        self.count_half = 1 << (rtl["COUNT_W"] - 1)
        self.cache = {}

    # the slot that an item starting at base_q takes: the highest of 1 to SLOTS - 1 whose base it reaches
    def slot(self, base):
        rtl = self.rtl
        slot = max([s for s in range(1, rtl["SLOTS"]) if base >= s * rtl["PLACE_SIZE"]], default=0)
        if slot >= 1 << rtl["ITEM_SLOT_W"]:
            raise ModelError(f"an item start in slot {slot} does not fit the {rtl['ITEM_SLOT_W']}-bit item_slot")
        return slot

    def signed(self, value):
        return (value + self.count_half) % (2 * self.count_half) - self.count_half

    # assembler: base_q, word_valid_q, stall_q, age_q, since_sync_q, sync_request_q
    # A segment's length is chosen at its take, not when the slice makes it, because nothing reads it
    # before. The packer's clock gate is left out, because it closes only on an empty assembler, which
    # an edge with no take would not change.
    def assembler(self, state, kind):
        key = (state, kind)
        if key in self.cache:
            return self.cache[key]
        rtl = self.rtl
        base, word_valid, _, ages, since, _ = state
        kept = ages[1:] + (0,) if word_valid else ages
        ages_d = tuple(min(age + 1, rtl["AGE_MAX"]) if base > slot * rtl["SLOT_SIZE"] else 0
                       for slot, age in enumerate(kept))
        aged = ages_d[0] >= rtl["AGE_LIMIT"]
        if kind == 2:
            since_d = rtl["RESET_SECOND"] if base >= rtl["COUNT_SECOND"] else rtl["RESET_FIRST"]
        elif word_valid and since < rtl["SATURATION"]:
            since_d = self.signed(since + 1)
        else:
            since_d = since
        tail = (ages_d, since_d, int(since_d >= rtl["THRESHOLD"]))

        if kind and base >= 1 << rtl["SHIFT_W"]:
            raise ModelError(f"a segment is taken at base_q {base}, beyond the {rtl['SHIFT_W']}-bit insert shift")
        successors = {}
        for length in ((0,) if kind == 0 else self.plain if kind == 1 else self.sync):
            fill = base + length
            if fill >= 1 << rtl["FILL_W"]:
                raise ModelError(f"fill {fill} overflows fill_q")
            if fill > rtl["ACC_W"]:
                raise ModelError(f"fill {fill} overflows the {rtl['ACC_W']}-bit accumulator")
            full = fill >= rtl["FULL_FILL"]
            leaves = full or (fill != 0 and aged)
            base_d = (fill - rtl["FULL_FILL"] if full else 0 if leaves else fill) & self.base_mask
            successors.setdefault((base_d, int(leaves), int(fill > rtl["STALL_FILL"])) + tail, length)
        self.cache[key] = tuple(successors.items())
        return self.cache[key]

    # slice: sync_pending, sync_outstanding, sync_taken, gate enable, skid empty after a closed edge,
    # part, then item register, stage 2, stage 3 and segment register (0 empty, 1 items, 2 sync item)
    def slice_options(self, state, stall, request):
        pending, outstanding, taken, gate, fresh, part, item, stage2, stage3, segment = state
        kind = segment if segment and not stall else 0
        due = pending or (request and not outstanding)
        if not gate:
            return kind, [((pending, outstanding, taken, gate_next, 1, part, item, stage2, stage3, segment),
                           (None, part, gate_next)) for gate_next in ((1,) if due else (0, 1))]

        taken_next = int(kind == 2)
        issue = not stall and due and part == 0
        outstanding_next = int(issue or (outstanding and not taken))
        pending_next = int(pending and not issue)
        moves = []
        if stall:
            moves.append(((item, stage2, stage3, segment), part, None))
        else:
            for head in (0,) if fresh else (1,) if part else (0, 1):
                follow = [0] + ([part + 1] if part + 1 < self.rtl["PARTS"] else []) if head else [part]
                moves += [((2 if issue else head, item, stage2, stage3), part_next, head) for part_next in follow]

        options = []
        for stages, part_next, head in moves:
            busy = any(stages) or part_next or due or outstanding_next or taken_next
            for gate_next in (1,) if busy else (0, 1):
                options.append(((pending_next, outstanding_next, taken_next, gate_next, 0, part_next) + stages,
                                (head, part_next, gate_next)))
        return kind, options

    # bookkeeping: words since the last sync word left, words still ahead of a placed sync word, its
    # slot, words that left while sync_request was high
    def measure(self, state, assembler, kind):
        count, ahead, slot, waited = state
        base, word_valid, _, _, _, request = assembler
        spacing = taken = None
        if word_valid and request:
            waited += 1
        if word_valid and ahead == 0:
            spacing = (count + 1 if count >= 0 else None, waited, slot)
            count, ahead, slot, waited = 0, -1, -1, 0
        elif word_valid:
            ahead = ahead - 1 if ahead > 0 else ahead
            count = count + 1 if count >= 0 else count
        if kind == 2:
            if ahead != -1:
                raise ModelError("a sync segment was taken while the previous sync word was still held")
            ahead = slot = self.slot(base)
            taken = (waited, slot)
        return (count, ahead, slot, waited), spacing, taken


# SEARCH
WORD_CAP = 64


class Search:
    def __init__(self, model):
        self.model = model
        self.tables = ([], [], [])
        self.index = ({}, {}, {})
        self.codes = {}

    def intern(self, which, value):
        number = self.index[which].get(value)
        if number is None:
            number = self.index[which][value] = len(self.tables[which])
            self.tables[which].append(value)
        return number

    def decode(self, code):
        return self.tables[0][code >> 40], self.tables[1][(code >> 20) & 0xFFFFF], self.tables[2][code & 0xFFFFF]

    def assembler_codes(self, assembler, kind):
        key = (assembler, kind)
        if key not in self.codes:
            self.codes[key] = tuple((self.intern(0, state) << 40, length)
                                    for state, length in self.model.assembler(assembler, kind))
        return self.codes[key]

    def expand(self, code):
        assembler, slice_state, book = self.decode(code)
        kind, options = self.model.slice_options(slice_state, assembler[2], assembler[5])
        book_next, spacing, taken = self.model.measure(book, assembler, kind)
        return assembler, slice_state, kind, options, book_next, spacing, taken

    def run(self):
        reset = ((0, 0, 0, (0,) * self.model.rtl["SLOTS"], 0, 0), (1, 0, 0, 1, 1, 0, 0, 0, 0, 0), (-1, -1, -1, 0))
        start = (self.intern(0, reset[0]) << 40) | (self.intern(1, reset[1]) << 20) | self.intern(2, reset[2])
        self.parent = parent = {start: None}
        self.spacings, self.waits, self.unbounded = {}, {}, None
        self.levels = 0
        frontier = [start]
        while frontier:
            self.levels += 1
            following = []
            for code in frontier:
                assembler, _, kind, options, book_next, spacing, taken = self.expand(code)
                if spacing and spacing[0] is not None:
                    self.spacings.setdefault(spacing, code)
                if taken:
                    self.waits.setdefault(taken, code)
                if book_next[0] > WORD_CAP:
                    self.unbounded = self.unbounded or code
                    continue
                book_id = self.intern(2, book_next)
                successors = self.assembler_codes(assembler, kind)
                for slice_next, _ in options:
                    low = (self.intern(1, slice_next) << 20) | book_id
                    for high, _ in successors:
                        child = high | low
                        if child not in parent:
                            parent[child] = code
                            following.append(child)
            frontier = following
        return self

    def path(self, code):
        codes = []
        while code is not None:
            codes.append(code)
            code = self.parent[code]
        return codes[::-1]

    def step(self, code, child):
        assembler, _, kind, options, book_next, _, _ = self.expand(code)
        for slice_next, label in options:
            low = (self.index[1].get(slice_next, -1) << 20) | self.index[2][book_next]
            for high, length in self.assembler_codes(assembler, kind):
                if high | low == child:
                    return (length if kind else None), label
        raise ModelError("a witness step cannot be replayed")


# REPORT
STAGES = ("item", "stage 2", "stage 3", "segment")


def witness(search, code):
    path = search.path(code)
    first = max(index for index, step in enumerate(path[:-1]) if search.expand(step)[5])
    rows = [("cycle", "base_q", "word", "stall", "since", "request", "take", "sync item", "new item", "part", "gate")]
    for index in range(first, len(path)):
        assembler, slice_state, kind, _, _, spacing, _ = search.expand(path[index])
        length, label = search.step(path[index], path[index + 1]) if index + 1 < len(path) else (None, None)
        sync_at = [name for name, stage in zip(STAGES, slice_state[6:]) if stage == 2]
        word = "sync" if spacing else "yes" if assembler[1] else ""
        take = "" if length is None else f"{length}{' sync' if kind == 2 else ''}"
        head = "" if label is None or label[0] is None else "yes" if label[0] else "no"
        rows.append((index, assembler[0], word, "yes" if assembler[2] else "", assembler[4], assembler[5], take,
                     sync_at[0] if sync_at else "due" if slice_state[0] or (assembler[5] and not slice_state[1])
                     else "", head, slice_state[5], "open" if slice_state[3] else "closed"))
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="LANES of the slice and the assembler "
                        "(default: the LANES that vte.sv builds)")
    parser.add_argument("--limit", type=int)
    arguments = parser.parse_args()
    started = time.time()

    try:
        rtl = rtl_numbers(arguments.rtl, arguments.lanes)
        model = Model(rtl)
        print(f"sync search on {arguments.rtl}: request at since_sync >= {rtl['THRESHOLD']} "
              f"({rtl['COUNT_W']}-bit count saturating at {rtl['SATURATION']}), {rtl['FULL_FILL']}-bit payload, "
              f"stall above {rtl['STALL_FILL']} bits, partial word out at age {rtl['AGE_LIMIT']}, "
              f"LANES = {rtl['LANES']} ({rtl['PARTS']} items to a beat; vte.sv builds {rtl['BUILT_LANES']})")
        print(f"word assembler: longest segment {rtl['SEG_MAX']} bits, up to {rtl['KEEP_MAX']} bits kept, "
              f"{rtl['ACC_W']}-bit accumulator in {rtl['SLOTS']} slots")
        print(f"segment lengths: {len(model.plain)} without a sync item ({model.plain[0]} to {model.plain[-1]} bits), "
              f"{len(model.sync)} with one ({model.sync[0]} to {model.sync[-1]} bits)")
        search = Search(model).run()
    except (ParseError, ModelError) as error:
        print(f"ERROR sync search: {error}")
        print(f"run time {time.time() - started:.1f} s")
        return 2

    print(f"states: {len(search.parent)} reachable, {search.levels} cycles deep")
    if search.unbounded is not None:
        print(f"FAIL sync spacing: no bound, {WORD_CAP} words left with no sync item")
        print(f"run time {time.time() - started:.1f} s")
        return 1
    if not search.spacings:
        print("ERROR sync search: no two sync items seen")
        print(f"run time {time.time() - started:.1f} s")
        return 2

    longest = max(search.spacings)
    shortest = min(search.spacings)
    most = max(search.waits)
    second = max((waits for waits in search.waits if waits[1] > 0), default=None)
    bound = max(waits + slot for waits, slot in search.waits)
    print(f"words leaving from the request to the take of the sync segment: at most {most[0]}"
          + (f" ({second[0]} with the sync item in the second slot)" if second else "")
          + f", so at most {bound} ahead of the sync word")
    mismatch = [spacing for spacing in search.spacings
                if spacing[0] != rtl["THRESHOLD"] + 1 + spacing[1] + spacing[2]]
    if mismatch:
        print(f"note: {len(mismatch)} spacings differ from T + 1 + words + slot, e.g. D = {mismatch[0][0]}")
    print(f"sync spacing D: {shortest[0]} to {longest[0]} words")
    print(f"witness for D = {longest[0]} ({longest[1]} words while requested, sync item in slot {longest[2]}):")
    print("\n".join(witness(search, search.spacings[longest])))

    status = 0
    if arguments.limit is not None:
        verdict = "PASS" if longest[0] <= arguments.limit else "FAIL"
        print(f"{verdict} sync spacing: max D = {longest[0]}, min D = {shortest[0]}, limit {arguments.limit} "
              f"(threshold {rtl['THRESHOLD']}, {bound} words from request to sync word)")
        status = 0 if verdict == "PASS" else 1
    print(f"run time {time.time() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
