#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys


class CheckError(Exception):
    pass


# SDC
def sdc_commands(path):
    command, depth = "", 0
    for line in open(path):
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        command += line
        depth += line.count("{") - line.count("}")
        if depth == 0 and not line.rstrip().endswith("\\"):
            yield command.strip()
            command = ""
    if command:
        raise CheckError(f"{path}: unterminated command: {command.split()[0]}")


def tcl_list(text):
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [word.strip("{}") for word in re.findall(r"\{[^{}]*\}|[^\s{}]+", text)]


def read_sdc(path):
    patterns, constants = [], {}
    for command in sdc_commands(path):
        command = re.sub(r"\s*;\s*#[^\n]*$", "", command)
        words = command.split()
        if "set_false_path" in command and words[0] != "set_false_path":
            raise CheckError(f"{path}: set_false_path inside '{words[0]}', cannot read it")
        if "set_case_analysis" in command and words[0] != "set_case_analysis":
            raise CheckError(f"{path}: set_case_analysis inside '{words[0]}', cannot read it")

        if words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+(0|1|zero|one)\s+\[get_ports\s+(\{[^{}]*\}|\S+)\]", command)
            if not match:
                raise CheckError(f"{path}: cannot read '{command}'")
            for port in tcl_list(match.group(2)):
                constants[port] = int(match.group(1) in ("1", "one"))

        if words[0] == "set_false_path" and "-hold" in words and "-to" in words:
            match = re.search(r"-to\s+\[get_pins\s+(\{[^{}]*\}|[^\s\]]+)\]", command)
            if not match:
                raise CheckError(f"{path}: cannot read the -to pins of '{' '.join(words[:4])} ...'")
            block = tcl_list(match.group(1))
            if any(pattern.endswith("/D") for pattern in block):
                patterns.extend(block)
    return patterns, constants


# LIBERTY FUNCTIONS
def evaluate(expression, values):
    tokens = re.findall(r"\w+|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise CheckError(f"cannot read function '{expression}'")
        position += 1
        return token

    # Liberty precedence: inversion, then XOR, then AND (also by juxtaposition), then OR
    def operand():
        token = take()
        if token == "!":
            value = not operand()
        elif token == "(":
            value = either()
            take(")")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"cannot read '{token}' in function '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = operand() != value
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&", "!", "(") or re.match(r"\w", peek() or ""):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if peek() is not None:
        raise CheckError(f"cannot read function '{expression}'")
    return value


def truth_table(expression, names):
    return [evaluate(expression, dict(zip(names, values)))
            for values in itertools.product((False, True), repeat=len(names))]


# LIBERTY CELLS
def read_liberty(paths, wanted):
    texts = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            raise CheckError(f"{path}: no cells")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in wanted:
                if name in texts:
                    raise CheckError(f"{name} is defined in more than one Liberty file")
                texts[name] = text[start:end]
    return texts


def parse_cell(name, text):
    token = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|(\w+)\s*\(\s*"?([^(){}"]*?)"?\s*\)\s*\{|([{}])'
                       r'|(\w+)\s*:\s*("[^"]*"|[^;\n]*)', re.S)
    cell = {"pins": {}, "ff": []}
    stack = []
    for match in token.finditer(text):
        group, argument, brace, attribute, value = match.group(1, 2, 3, 4, 5)
        if group:
            stack.append((group, argument.strip()))
            if group == "ff":
                cell["ff"].append({})
        elif brace == "{":
            raise CheckError(f"Liberty cell {name}: cannot read group at '{text[match.start():match.start() + 40]}'")
        elif brace == "}":
            stack.pop()
            if not stack:
                return cell
        elif attribute and len(stack) == 2:
            kind, owner = stack[-1]
            value = value.strip().strip('"')
            if kind == "pin":
                cell["pins"].setdefault(owner, {})[attribute] = value
            elif kind == "ff":
                cell["ff"][-1][attribute] = value
    raise CheckError(f"Liberty cell {name}: group not closed")


class Library:
    def __init__(self, texts):
        self.texts = texts
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.texts:
                raise CheckError(f"cell {name} is in no Liberty file given")
            self.cells[name] = parse_cell(name, self.texts[name])
        return self.cells[name]

    def direction(self, name, pin):
        pins = self.cell(name)["pins"]
        if pin not in pins or "direction" not in pins[pin]:
            raise CheckError(f"cell {name} has no pin {pin} in Liberty")
        return pins[pin]["direction"]

    def is_mux_scan(self, name):
        # ASAP7 keeps the inverted mux output (ff IQN), so the complement counts too
        ffs = self.cell(name)["ff"]
        if len(ffs) != 1 or "next_state" not in ffs[0]:
            return False
        next_state = ffs[0]["next_state"]
        if set(re.findall(r"[A-Za-z_]\w*", next_state)) - {"D", "SE", "SI"}:
            return False
        table = truth_table(next_state, ("D", "SE", "SI"))
        mux = truth_table("SE SI + !SE D", ("D", "SE", "SI"))
        return table in (mux, [not value for value in mux])

    def buffer_input(self, name, output):
        pins = self.cell(name)["pins"]
        inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
        outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") != "input"]
        function = pins[output].get("function")
        if len(inputs) != 1 or outputs != [output] or not function:
            return None, None
        table = truth_table(function, inputs)
        if table == [False, True]:
            return inputs[0], False
        if table == [True, False]:
            return inputs[0], True
        return None, None


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = open(path).read()
    if re.search(r"\\[^\s;()]*[;()]", text):
        raise CheckError(f"{path}: an escaped name holds ';' or a parenthesis, cannot read it")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise CheckError(f"{path}: not exactly one module")
    statements = text.split(";")
    if not re.fullmatch(r"\s*endmodule\s*", statements.pop()):
        raise CheckError(f"{path}: no endmodule after the last statement")

    inputs, instances, connections = set(), {}, {}
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for number, statement in enumerate(statements):
        statement = statement.strip()
        if number == 0:
            if not re.fullmatch(r"module\s+\w+\s*\([\w\s,]*\)", statement):
                raise CheckError(f"{path}: cannot read module header")
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
                                   r"((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)", statement)
        if declaration:
            if declaration.group(1) == "input":
                inputs.update(net_name(name) for name in declaration.group(3).split(","))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        if connection.sub("", body).replace(",", "").strip():
            raise CheckError(f"{path}: cannot read the connections of {name}")
        pins = {pin: net_name(net) for pin, net in connection.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            connections.setdefault(net, []).append((name, pin))
    return inputs, instances, connections


# SCAN ENABLE TRACE
def trace_enable(net, netlist, library, port, cache):
    inputs, instances, connections = netlist
    path, where = [], "SE"
    while net not in cache:
        if not net:
            return f"{where} is unconnected"
        if re.fullmatch(r"\d*'[bBhHdD]\w+", net):
            return f"{where} is tied to {net}"
        if net in [step for step, _ in path]:
            return f"loop through net {net}"
        if net in inputs or re.sub(r"\[\d+\]$", "", net) in inputs:
            if net != port:
                return f"{where} reaches port {net}, not {port}"
            cache[net] = False
            break
        drivers = [(instance, pin) for instance, pin in connections.get(net, [])
                   if library.direction(instances[instance][0], pin) != "input"]
        if len(drivers) != 1:
            return f"net {net} at {where} has {len(drivers)} drivers"
        instance, output = drivers[0]
        cell, pins = instances[instance]
        source, inverts = library.buffer_input(cell, output)
        if not source:
            return f"net {net} at {where} is driven by {instance} ({cell}), not a buffer or inverter"
        path.append((net, inverts))
        net, where = pins.get(source, ""), f"{instance}/{source}"
    inverted = cache[net]
    for step, inverts in reversed(path):
        inverted ^= inverts
        cache[step] = inverted
    return None


def prove_pin(cell, pins, netlist, library, port, value, cache):
    if not library.is_mux_scan(cell):
        return f"{cell} is not a mux-scan flop (next_state is not SE ? SI : D)"
    if library.direction(cell, "SE") != "input" or library.direction(cell, "SI") != "input":
        return f"{cell} has no SE and SI inputs"
    problem = trace_enable(pins.get("SE", ""), netlist, library, port, cache)
    if problem:
        return problem
    inverted = cache[pins["SE"]]
    if value ^ inverted != 1:
        parity = "an odd" if inverted else "an even"
        return f"SE = 0 in shift mode ({port} = {value} through {parity} number of inverters)"
    return None


# PATTERNS
def pin_pattern(pattern):
    instance, _, pin = pattern.rpartition("/")
    if not instance or pin != "D":
        raise CheckError("not a D pin, outside this proof")
    parts = re.findall(r"\\.|\*|\?|.", instance)
    text = "".join(".*" if part == "*" else "." if part == "?" else re.escape(part[-1]) for part in parts)
    return re.compile(text), pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/pnr/final.v")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    try:
        patterns, constants = read_sdc(args.sdc)
        if not patterns:
            raise CheckError(f"{args.sdc}: no set_false_path -hold -to D pins")
        if args.scan_enable not in constants:
            raise CheckError(f"{args.sdc}: no set_case_analysis on {args.scan_enable}")
        if not args.liberty:
            raise CheckError("no Liberty files given")
        netlist = read_netlist(args.netlist)
        instances = netlist[1]
        library = Library(read_liberty(args.liberty, {cell for cell, _ in instances.values()}))
    except (CheckError, OSError) as error:
        print(f"FAIL shift exceptions: {error}")
        return 1

    scan_enable = constants[args.scan_enable]
    print(f"Shift mode: {args.scan_enable} = {scan_enable} ({args.sdc})")
    print(f"Netlist: {args.netlist}, {len(instances)} instances")

    cache, failed, proved_total = {}, False, 0
    for pattern in patterns:
        matched, proved, reasons = 0, 0, []
        try:
            instance_pattern, pin = pin_pattern(pattern)
        except CheckError as error:
            instance_pattern, reasons = None, [str(error)]
        for name, (cell, pins) in instances.items():
            if not instance_pattern or not instance_pattern.fullmatch(name):
                continue
            try:
                if pin not in library.cell(cell)["pins"]:
                    continue
                matched += 1
                problem = prove_pin(cell, pins, netlist, library, args.scan_enable, scan_enable, cache)
            except CheckError as error:
                problem = str(error)
            if problem:
                reasons.append(f"{name}/{pin}: {problem}")
            else:
                proved += 1
        if matched == 0 and not reasons:
            reasons.append("matches no pin")

        verdict = "PASS" if proved == matched and not reasons else "FAIL"
        failed |= verdict == "FAIL"
        proved_total += proved
        print(f"{verdict} {pattern}: {matched} pins matched, {proved} proved")
        for reason in reasons:
            print(f"  {reason}")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} shift exceptions: {len(patterns)} patterns, {proved_total} pins proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
