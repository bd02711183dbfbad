#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHECKS = ["placement", "outline", "utilization", "macros", "channels", "pins", "layers", "scan"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 16


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# INPUTS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s;]+)", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]

    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError("no COMPONENTS section")
    for words in statements(components):
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
        layout["components"][words[1]] = component

    pins = section(text, "PINS") or ""
    for words in statements(pins):
        pin = {"layers": set(), "x": None, "y": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = int(words[index + 2]) / scale
                pin["y"] = int(words[index + 3]) / scale
        layout["pins"][words[1]] = pin

    nets = section(text, "NETS") or ""
    for words in statements(nets):
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][words[1]] = terminals
    return layout


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS
def check_placement(layout, sizes, settings, results):
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in sizes})
    unplaced = [name for name, c in layout["components"].items() if c["status"] is None]
    results.report("placement", not unknown and not unplaced,
                   f"{len(layout['components'])} instances, {len(unplaced)} unplaced"
                   + (f", masters without LEF: {' '.join(unknown[:5])}" if unknown else ""))


def check_outline(layout, sizes, settings, results):
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    frozen = float(settings["die_width"]), float(settings["die_height"])
    results.report("outline", abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                   f"die {width:.2f} x {height:.2f} um ({width * height:.0f} um2); "
                   f"frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")


def check_utilization(layout, sizes, settings, results, tolerance):
    margin = float(settings["core_margin"])
    target = float(settings["target_utilization"])
    left, bottom, right, top = layout["die"]
    core = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    macro_master = settings["macro_master"]
    cells = macros = 0.0
    for component in layout["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"] == macro_master:
            macros += width * height
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cells += width * height
    utilization = (cells + macros) / core
    results.report("utilization", abs(utilization - target) <= tolerance,
                   f"{100 * utilization:.1f}% (cells and taps {cells:.0f} um2, macros {macros:.0f} um2, "
                   f"core {core:.0f} um2; target {100 * target:.0f}% within {100 * tolerance:.0f} points)")


def bank_columns(layout, settings):
    macros = [(name, c) for name, c in layout["components"].items()
              if c["master"] == settings["macro_master"]]
    lefts = sorted({round(c["x"], 3) for _, c in macros})
    columns = []
    for west, east in zip(lefts[0::2], lefts[1::2]):
        columns.append(([m for m in macros if round(m[1]["x"], 3) == west],
                        [m for m in macros if round(m[1]["x"], 3) == east]))
    return macros, lefts, columns


def check_macros(layout, sizes, settings, results):
    macros, lefts, columns = bank_columns(layout, settings)
    problems = []
    if len(macros) != 32:
        problems.append(f"{len(macros)} macros, expected 32")
    if len(lefts) != 16:
        problems.append(f"{len(lefts)} macro x positions, expected 16")
    for west, east in columns:
        for name, component in west:
            if component["orient"] != "FN":
                problems.append(f"west macro {name} is {component['orient']}, expected FN (MY)")
        for name, component in east:
            if component["orient"] != "N":
                problems.append(f"east macro {name} is {component['orient']}, expected N (R0)")
        if len(west) != 2 or len(east) != 2:
            problems.append(f"column at x {west[0][1]['x'] if west else '?'} is not 2 x 2 macros")
    results.report("macros", not problems,
                   "; ".join(problems[:6]) if problems else f"{len(macros)} macros in {len(columns)} columns, west MY, east R0")


def check_channels(layout, sizes, settings, results):
    macros, _, columns = bank_columns(layout, settings)
    channels = []
    for west, east in columns:
        if not west or not east:
            continue
        west_boxes = [bbox(c, sizes) for _, c in west]
        east_boxes = [bbox(c, sizes) for _, c in east]
        channels.append((max(b[2] for b in west_boxes), min(b[1] for b in west_boxes + east_boxes),
                         min(b[0] for b in east_boxes), max(b[3] for b in west_boxes + east_boxes)))
    if len(channels) != 8:
        results.report("channels", False, f"{len(channels)} column channels found, expected 8")
        return
    intruders = []
    for name, component in layout["components"].items():
        if component["master"] == settings["macro_master"] or component["status"] is None:
            continue
        if component["master"] not in sizes:
            continue
        left, bottom, right, top = bbox(component, sizes)
        for x0, y0, x1, y1 in channels:
            if left < x1 and right > x0 and bottom < y1 and top > y0:
                intruders.append(name)
                break
    widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in channels})
    results.report("channels", not intruders,
                   f"{len(intruders)} cells in the column channels" + (f" ({' '.join(intruders[:5])})" if intruders else "")
                   + f"; channel width {' '.join(str(w) for w in widths)} um")


def pin_rule(name, width):
    centre = width / 2
    match = re.match(r"cpu(\d)_", name)
    if match:
        core = int(match.group(1))
        return "north", core * width / 4, (core + 1) * width / 4
    if name in ("core_clk", "core_rst_n"):
        return "north", centre - width / 16, centre + width / 16
    if name.startswith("drain_") or name in ("fab_clk", "fab_rst_n"):
        return "south", centre - width / 4, centre + width / 4
    if name.startswith("ring_") or name.startswith("scan_"):
        return "west", None, None
    return None


def check_pins(layout, sizes, settings, results):
    left, bottom, right, top = layout["die"]
    width = right - left
    problems = []
    count = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        bare = name.split("[")[0].replace("\\", "")
        rule = pin_rule(bare, width)
        if rule is None:
            problems.append(f"{name} has no side in the pin plan")
            continue
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        sides = {"north": abs(pin["y"] - top) < 1.0, "south": abs(pin["y"] - bottom) < 1.0,
                 "west": abs(pin["x"] - left) < 1.0, "east": abs(pin["x"] - right) < 1.0}
        side, low, high = rule
        if not sides[side]:
            problems.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {side} edge")
        elif low is not None and not low <= pin["x"] - left <= high:
            problems.append(f"{name} at x {pin['x']:.2f} is outside {low:.1f} to {high:.1f}")
    if count == 0:
        results.report("pins", False, "no signal pins in the layout")
        return
    results.report("pins", not problems,
                   f"{len(problems)} of {count} signal pins misplaced" + (f": {'; '.join(problems[:5])}" if problems else ""))


def check_layers(layout, sizes, settings, results):
    problems = []
    for key in ("min_routing_layer", "max_routing_layer", "min_clock_layer"):
        if settings.get(key) not in SIGNAL_LAYERS:
            problems.append(f"setting {key} is {settings.get(key)}")
    if settings.get("max_routing_layer") != "M7":
        problems.append(f"signals end on {settings.get('max_routing_layer')}, not M7")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            misplaced = pin["layers"] != {"M8", "M9"}
        else:
            misplaced = not pin["layers"] or not pin["layers"] <= set(SIGNAL_LAYERS)
        if misplaced:
            problems.append(f"pin {name} on {' '.join(sorted(pin['layers'])) or 'no layer'}")
    results.report("layers", not problems,
                   "; ".join(problems[:5]) if problems else
                   f"signals {settings['min_routing_layer']}-{settings['max_routing_layer']}, "
                   f"clocks {settings['min_clock_layer']}-{settings['max_routing_layer']}, supply pins on M8 and M9")


SCAN_FLOP = re.compile(r"SDF([HL])")
LOCKUP = re.compile(r"(DLL|DHL)x")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
SYNC_FIRST_STAGE = re.compile(r"_sync\.meta(\\?\[\d+\\?\])?\$")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance", "master", "tree"]:
            raise ValueError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    for chain, entries in chains.items():
        if [position for position, *_ in entries] != list(range(len(entries))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1} in order")
    return chains


def reaches(source, target, pin_net, terminals, components):
    """Whether the net on pin source reaches pin target through repeaters."""
    net = pin_net.get(source)
    seen = set()
    frontier = [net] if net else []
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for terminal in terminals.get(net, []):
            if terminal == target:
                return True
            component, pin = terminal
            if component != "PIN" and pin == "A" and REPEATER.match(components[component]["master"]):
                if (component, "Y") in pin_net:
                    frontier.append(pin_net[(component, "Y")])
    return False


def check_scan(layout, sizes, settings, results, chain_file):
    components = layout["components"]
    unswapped = [n for n, c in components.items() if c["master"].startswith("DFF")]
    if unswapped:
        results.report("scan", False, f"{len(unswapped)} flops have no scan twin ({unswapped[0]})")
        return
    flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    if chain_file is None or not os.path.exists(chain_file):
        results.report("scan", False, f"no chain order file ({chain_file})")
        return
    try:
        chains = read_chains(chain_file)
    except (OSError, ValueError) as error:
        results.report("scan", False, str(error))
        return

    pin_net = {}
    terminals = {}
    for net, pins in layout["nets"].items():
        for terminal in pins:
            pin_net[terminal] = net
            terminals.setdefault(net, []).append(terminal)

    problems = []
    if sorted(chains) != list(range(SCAN_CHAINS)):
        problems.append(f"{len(chains)} chains numbered {min(chains, default='-')} to {max(chains, default='-')}, "
                        f"expected 0 to {SCAN_CHAINS - 1}")
    lengths = {}
    placed = {}
    lockups = 0
    for chain, entries in sorted(chains.items()):
        edges = ""
        previous = ("PIN", f"scan_in[{chain}]")
        previous_flop = None
        latch_since = None
        for _, name, master, tree in entries:
            component = components.get(name)
            if component is None:
                problems.append(f"chain {chain}: {name} is not in the layout")
                previous = None
                continue
            flop = SCAN_FLOP.match(component["master"])
            latch = LOCKUP.match(component["master"])
            if not flop and not latch:
                problems.append(f"chain {chain}: {name} is a {component['master']}, neither scan flop nor lockup latch")
                continue
            data_pin = "SI" if flop else "D"
            if previous and not reaches(previous, (name, data_pin), pin_net, terminals, components):
                problems.append(f"chain {chain}: {name}/{data_pin} is not driven from {'/'.join(previous)}")
            output = "QN" if (name, "QN") in pin_net else "Q"
            previous = (name, output)
            if latch:
                lockups += 1
                latch_since = latch.group(1)
                continue
            edge = flop.group(1)
            if previous_flop and previous_flop[1] != tree:
                wanted = "DLL" if edge == "H" else "DHL"
                if latch_since != wanted:
                    problems.append(f"chain {chain}: {previous_flop[0]} to {name} crosses clock trees "
                                    f"with {latch_since or 'no'} latch, expected {wanted}")
            latch_since = None
            edges += edge
            placed.setdefault(name, []).append(chain)
            previous_flop = (name, tree)
        if previous and not reaches(previous, ("PIN", f"scan_out[{chain}]"), pin_net, terminals, components):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if edges != "".join(sorted(edges, key=lambda edge: edge != "L")):
            problems.append(f"chain {chain} has a falling-edge flop behind a rising-edge one")
        if "L" not in edges:
            problems.append(f"chain {chain} has no falling-edge flop at its head")
        if previous_flop and SYNC_FIRST_STAGE.search(previous_flop[0]):
            problems.append(f"chain {chain} ends on the synchronizer stage {previous_flop[0]}")
        lengths[chain] = len(edges)

    twice = [name for name, where in placed.items() if len(where) > 1]
    missing = flops - set(placed)
    if twice:
        problems.append(f"{len(twice)} flops in more than one chain ({twice[0]})")
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops in no chain ({sorted(missing)[0]})")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())}")
    results.report("scan", not problems,
                   "; ".join(problems[:5]) + (f" (and {len(problems) - 5} more)" if len(problems) > 5 else "")
                   if problems else
                   f"{len(chains)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
                   f"{lockups} lockup latches, {len(flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF of the block against its floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + " ".join(CHECKS))
    parser.add_argument("--utilization-tolerance", type=float,
                        help="points either side of the target; default from the settings")
    parser.add_argument("--scan-chains", help="chain order file; default scan_chains.txt beside the DEF")
    args = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef_dir)
        if not sizes:
            raise ValueError(f"no LEF macros found in {args.lef_dir}")
        layout = read_def(args.def_file)
    except (OSError, ValueError) as error:
        results.report("inputs", False, str(error))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    for name in args.only.split(","):
        if name not in CHECKS:
            results.report(name, False, "no such check")
        elif name == "scan":
            chain_file = args.scan_chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")
            check_scan(layout, sizes, settings, results, chain_file)
        elif name == "utilization":
            tolerance = args.utilization_tolerance
            if tolerance is None:
                tolerance = float(settings["utilization_tolerance"])
            check_utilization(layout, sizes, settings, results, tolerance)
        else:
            globals()[f"check_{name}"](layout, sizes, settings, results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
