#!/usr/bin/env python3
"""Scan chain lengths and polarities, traced in a netlist, for the shift bench."""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class ChainError(Exception):
    pass


def base_master(master):
    return FLAVOUR.sub("", master)


def clean(name):
    return name.strip().replace("\\", "")


def kind_of(master):
    """Scan cell kind: capture edge or transparent phase."""
    name = base_master(master)
    for prefix, kind in (("SDFH", "rise"), ("SDFL", "fall"), ("DLL", "open_low"), ("DHL", "open_high")):
        if name.startswith(prefix):
            return kind
    return None


def link_cell(master):
    name = base_master(master)
    if re.match(r"^(CKINV|INV)", name):
        return "invert"
    if re.match(r"^(BUF|HB)", name):
        return "buffer"
    return None


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            head = re.match(r"^\s*module\s+(\w+)", line)
            if head:
                module = base_master(head.group(1))
                outputs.setdefault(module, set())
                continue
            if module is None:
                continue
            port = re.match(r"^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if port:
                for name in port.group(1).replace(";", "").split(","):
                    if name.strip():
                        outputs[module].add(name.strip())
            if re.match(r"^\s*endmodule", line):
                module = None
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    unknown_masters = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        if word == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise ChainError(f"unparsed assign: {statement[:80]}")
            drivers[clean(match.group(1))] = ("assign", clean(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        if base_master(master) not in outputs:
            unknown_masters.add(master)
            continue
        for pin in outputs[base_master(master)]:
            net = pins.get(pin)
            if net and not net.startswith("{"):
                drivers[net] = ("cell", name, pin)
    return instances, drivers, unknown_masters


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "master"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise ChainError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            elements = chains.setdefault(chain, [])
            if position != len(elements):
                raise ChainError(f"{path}:{number}: chain {chain} position {position} out of order")
            elements.append((clean(fields[2]), fields[3]))
    return chains


def trace_back(net, instances, drivers, stop):
    """Follow a net back through buffers and inverters to stop(net) or a driver."""
    inversions = 0
    cells = []
    for _ in range(256):
        if stop(net):
            return ("port", net), inversions, cells
        driver = drivers.get(net)
        if driver is None:
            return None, inversions, cells
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        master, pins = instances[name]
        role = link_cell(master)
        if role is None:
            return ("cell", name, pin), inversions, cells
        cells.append(name)
        inversions += role == "invert"
        net = pins.get("A")
        if net is None:
            raise ChainError(f"{name} ({master}) has no input A")
    raise ChainError(f"net {net}: more than 256 cells on one link")


def shift_delay(kinds):
    """Cycles from a bit driven after a falling edge to the same bit at the
    output strobe, which also falls after a falling edge. Times are in half
    periods: rising edges even, falling edges odd, and a value is available
    just after the edge that made it."""
    start = 1
    time = start
    for kind in kinds:
        if kind == "rise":
            time = time + 1 if time % 2 else time + 2
        elif kind == "fall":
            time = time + 2 if time % 2 else time + 1
        elif kind == "open_low":
            time = time if time % 2 else time + 1
        elif kind == "open_high":
            time = time + 1 if time % 2 else time
    return (time - start + 1) // 2


def check_chain(chain, elements, instances, drivers):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    inversions = 0
    link_cells = 0
    kinds = []
    previous = None
    for position, (name, listed_master) in enumerate(elements):
        if name not in instances:
            raise ChainError(f"chain {chain} position {position}: {name} is not in the netlist")
        master, pins = instances[name]
        kind = kind_of(master)
        if kind is None or kind != kind_of(listed_master):
            raise ChainError(f"chain {chain} position {position}: {name} is {master}, listed as {listed_master}")
        scan_pin = "SI" if kind in ("rise", "fall") else "D"
        net = pins.get(scan_pin)
        if not net:
            raise ChainError(f"chain {chain} position {position}: {name} has no {scan_pin} net")
        source, link_inversions, cells = trace_back(net, instances, drivers, lambda n: n == port_in)
        expected = ("port", port_in) if previous is None else ("cell", previous[0], previous[1])
        if source != expected:
            found = "nothing" if source is None else " ".join(source[1:])
            want = " ".join(expected[1:])
            raise ChainError(f"chain {chain} position {position}: {name}.{scan_pin} comes from {found}, not {want}")
        inversions += link_inversions
        link_cells += len(cells)
        output = "QN" if "QN" in pins else "Q"
        if output not in pins:
            raise ChainError(f"chain {chain} position {position}: {name} has no scan output")
        inversions += output == "QN"
        kinds.append(kind)
        previous = (name, output)

    if port_out not in drivers:
        raise ChainError(f"chain {chain}: {port_out} has no driver")
    source, link_inversions, cells = trace_back(port_out, instances, drivers, lambda n: False)
    if source != ("cell", previous[0], previous[1]):
        found = "nothing" if source is None else " ".join(source[1:])
        raise ChainError(f"chain {chain}: {port_out} comes from {found}, not {previous[0]} {previous[1]}")
    inversions += link_inversions
    link_cells += len(cells)

    flops = sum(kind in ("rise", "fall") for kind in kinds)
    delay = shift_delay(kinds)
    if delay != flops:
        raise ChainError(f"chain {chain}: shift delay is {delay} cycles for {flops} flops")
    latches = len(kinds) - flops
    return {"chain": chain, "flops": flops, "latches": latches, "link_cells": link_cells,
            "inversions": inversions, "invert": inversions % 2, "delay": delay}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order written by the stitcher")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for output pins")
    parser.add_argument("--count", type=int, default=16, help="scan chains expected")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.cells)
        instances, drivers, unknown = read_netlist(args.netlist, outputs)
        chains = read_chains(args.chains)
        if sorted(chains) != list(range(args.count)):
            raise ChainError(f"{args.chains} has chains {sorted(chains)}, not 0 to {args.count - 1}")
        listed = {name for elements in chains.values() for name, _ in elements}
        unlisted = [name for name, (master, _) in instances.items()
                    if kind_of(master) in ("rise", "fall") and name not in listed]
        if unlisted:
            raise ChainError(f"{len(unlisted)} scan flops in no chain, first {unlisted[0]}")
        results = [check_chain(chain, chains[chain], instances, drivers) for chain in range(args.count)]
    except (ChainError, OSError, ValueError) as error:
        print(f"SCAN-INFO FAIL: {error}")
        return 1

    print("chain  flops  latches  link cells  inversions  polarity")
    for result in results:
        print(f"{result['chain']:5}  {result['flops']:5}  {result['latches']:7}  {result['link_cells']:10}  "
              f"{result['inversions']:10}  {'inverted' if result['invert'] else 'true'}")
    if unknown:
        print(f"cells without a model, not traced through: {', '.join(sorted(unknown))}")

    lengths = ", ".join(str(result["delay"]) for result in results)
    invert = "".join(str(result["invert"]) for result in reversed(results))
    text = (
        f"// Generated by scripts/scan_chain_info.py from {args.chains} and {args.netlist}\n"
        f"localparam int SCAN_CHAINS = {args.count};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam logic [SCAN_CHAINS-1:0] SCAN_INVERT = {args.count}'b{invert};\n"
        f"localparam int SCAN_MAX_LENGTH = {max(result['delay'] for result in results)};\n"
    )
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"SCAN-INFO PASS: {args.count} chains, {sum(r['flops'] for r in results)} flops, "
          f"{sum(r['latches'] for r in results)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
