"""Draw the routed layout with each region in its own colour and the core_clk trunk on top."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEF = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
            for flavor in ("L", "R", "SL")]
MACRO_MASTER = "fakeram_256x64"
MACRO_LEF = os.path.join(PLATFORM, "lef", f"{MACRO_MASTER}.lef")

# REGIONS
# Colours from Paul Tol's bright and vibrant schemes, which stay apart for
# the common forms of colour blindness.
REGIONS = [
    ("slice0", "slice 0", 0x4477AA),
    ("slice1", "slice 1", 0x66CCEE),
    ("slice2", "slice 2", 0x228833),
    ("slice3", "slice 3", 0xCCBB44),
    ("packer", "packer", 0xEE6677),
    ("banks", "bank array logic", 0xAA3377),
    ("sram", "bank array SRAM", 0xE3B8D3),
    ("drain", "drain", 0xEE7733),
    ("ring", "ring node", 0x997700),
    ("clock", "clock control", 0x332288),
    ("inserted", "flow buffers", 0xAAAAAA),
    ("physical", "filler, decap, tap", 0xE6E6E6),
]
TRUNK_COLOUR = 0x000000
GATE_FILL = 0xFFFFFF

UNIT_PATTERNS = [
    (re.compile(r"g_core\[(\d+)\]\.u_(slice|assembler)\."), None),
    (re.compile(r"u_packer\."), "packer"),
    (re.compile(r"u_trace_buffer\."), "banks"),
    (re.compile(r"u_drain\."), "drain"),
    (re.compile(r"u_ring_node\."), "ring"),
    (re.compile(r"u_clock_ctrl[._]"), "clock"),
]
PHYSICAL_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")
SEQUENTIAL_MASTERS = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")


def region_of(name, master):
    if PHYSICAL_MASTERS.match(master):
        return "physical"
    for pattern, region in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return region or f"slice{match.group(1)}"
    return "inserted"


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


# DEF READING
# The nets are read twice: once for their pins, then for the wires of the
# trunk nets only, from offsets noted on the first pass.
def read_def(path):
    die = None
    dbu = 1000
    components = {}
    pins = {}
    net_pins = {}
    net_offsets = {}
    section = None
    net = None
    offset = 0
    with open(path, "rb") as stream:
        for raw in stream:
            start = offset
            offset += len(raw)
            line = raw.decode()
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    dbu = int(words[3])
                elif head == "DIEAREA":
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue
            if section == "COMPONENTS" and head == "-":
                name = words[1].replace("\\", "")
                place = words.index("(")
                components[name] = (words[2], int(words[place + 1]), int(words[place + 2]),
                                    words[place + 4])
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                elif "PLACED" in words or "FIXED" in words:
                    place = words.index("(")
                    pins[pin] = (int(words[place + 1]), int(words[place + 2]))
            elif section == "NETS":
                if head == "-":
                    net = words[1].replace("\\", "")
                    net_pins[net] = []
                    net_offsets[net] = start
                    words = words[2:]
                    collecting = True
                elif net is None or not collecting:
                    continue
                for index, word in enumerate(words):
                    if word == "+" or word == ";":
                        collecting = False
                        break
                    if word == "(":
                        net_pins[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return dbu, die, components, pins, net_pins, net_offsets


def read_wires(path, offsets):
    segments = []
    with open(path, "rb") as stream:
        for start in offsets:
            stream.seek(start)
            first = True
            for raw in stream:
                words = raw.decode().split()
                if not first and words and words[0] == "-":
                    break
                first = False
                points = []
                statement = [i for i, word in enumerate(words) if word in ("ROUTED", "NEW")]
                index = statement[0] if statement else len(words)
                while index < len(words):
                    if words[index] == "RECT":
                        index = words.index(")", index) + 1
                        continue
                    if words[index] == "(":
                        close = words.index(")", index)
                        x, y = words[index + 1], words[index + 2]
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        index = close + 1
                        continue
                    index += 1
                segments.extend(zip(points, points[1:]))
                if words and words[-1] == ";":
                    break
    return segments


# TRUNK TRACING
# A net belongs to the trunk when it lies on a path from the core_clk pin to
# the clock pin of a regional gate. The trace walks back from each gate
# through combinational cells only, so a select or enable cone that starts
# at a flop never joins the trunk.
def trace_trunk(components, outputs, net_pins, clock_pin):
    inst_pins = {}
    driver = {}
    for net, connections in net_pins.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            inst_pins.setdefault(inst, []).append((pin, net))
            master = components[inst][0]
            if pin in outputs.get(master, ()):
                driver[net] = inst

    reaches = {}

    def reaches_pin(net, depth=0):
        if net in reaches:
            return reaches[net]
        reaches[net] = False
        if ("PIN", clock_pin) in net_pins[net]:
            reaches[net] = True
            return True
        inst = driver.get(net)
        if inst is None or depth > 40:
            return False
        master = components[inst][0]
        if SEQUENTIAL_MASTERS.match(master):
            return False
        inputs = [n for p, n in inst_pins[inst] if p not in outputs.get(master, ())]
        if master.startswith("ICG"):
            inputs = [n for p, n in inst_pins[inst] if p == "CLK"]
        reaches[net] = any([reaches_pin(n, depth + 1) for n in inputs])
        return reaches[net]

    gates = sorted(name for name, (master, *_rest) in components.items() if master.startswith("ICG"))
    trunk_nets = set()
    stack = []
    for gate in gates:
        clock_net = next((n for p, n in inst_pins.get(gate, []) if p == "CLK"), None)
        if clock_net is None or not reaches_pin(clock_net):
            sys.exit(f"regional gate {gate} is not reached from {clock_pin}")
        stack.append(clock_net)
    while stack:
        net = stack.pop()
        if net in trunk_nets:
            continue
        trunk_nets.add(net)
        inst = driver.get(net)
        if inst is not None and not components[inst][0].startswith("ICG"):
            stack.extend(n for p, n in inst_pins[inst] if n != net and reaches.get(n))
    trunk_cells = {driver[net] for net in trunk_nets if net in driver}
    side_loads = sorted({inst for net in trunk_nets for inst, pin in net_pins[net]
                      if inst != "PIN" and inst not in trunk_cells and inst not in gates})
    return gates, trunk_nets, trunk_cells, side_loads


def bbox(components, sizes, dbu, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--clock-pin", default="core_clk")
    args = parser.parse_args()

    sizes, outputs = read_lefs(CELL_LEF + [MACRO_LEF])
    dbu, die, components, pins, net_pins, net_offsets = read_def(args.def_file)
    unknown = sorted({master for master, *_rest in components.values() if master not in sizes})
    if unknown:
        sys.exit(f"masters missing from the LEFs: {' '.join(unknown[:20])}")
    if args.clock_pin not in pins:
        sys.exit(f"no pin {args.clock_pin} in {args.def_file}")

    gates, trunk_nets, trunk_cells, side_loads = trace_trunk(components, outputs, net_pins, args.clock_pin)
    segments = read_wires(args.def_file, sorted(net_offsets[net] for net in trunk_nets))
    if not segments:
        sys.exit("the trunk nets carry no routed wires")
    root_cell = max(trunk_cells, key=lambda name: sizes[components[name][0]][0])

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layer_index = {}

    def layer(key):
        if key not in layer_index:
            layer_index[key] = layout.layer(len(layer_index) + 1, 0)
        return layer_index[key]

    # CELLS BY REGION
    counts = {}
    for name, (master, *_rest) in components.items():
        region = region_of(name, master)
        if region == "banks" and master == MACRO_MASTER:
            region = "sram"
        counts[region] = counts.get(region, 0) + 1
        top.shapes(layer(region)).insert(bbox(components, sizes, dbu, name))
    for region in sorted(counts):
        print(f"{region:10s} {counts[region]:7d} cells")
    if counts.get("sram", 0) != 32 or len(gates) != 13:
        sys.exit(f"expected 32 SRAM macros and 13 regional gates, found {counts.get('sram', 0)} and {len(gates)}")

    # CLOCK TRUNK
    wire_width = round(1.2 * dbu)
    for start, end in segments:
        path = db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2)
        top.shapes(layer("trunk")).insert(path)
    for name in sorted(trunk_cells):
        centre = bbox(components, sizes, dbu, name).center()
        half = round((3.0 if name == root_cell else 1.6) * dbu)
        top.shapes(layer("trunk")).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    for name in gates:
        centre = bbox(components, sizes, dbu, name).center()
        half = round(2.4 * dbu)
        top.shapes(layer("gate")).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    print(f"trunk: {len(trunk_nets)} nets, {len(trunk_cells)} cells, root {root_cell}, gates {len(gates)}, "
          f"other loads {' '.join(side_loads)}")

    # LEGEND
    die_box = db.Box(*die)
    text = db.TextGenerator.default_generator()
    label_height = 4.6
    row_pitch = round(8.0 * dbu)
    entries = [(key, label) for key, label, _colour in REGIONS if key in counts]
    entries += [("trunk", "core_clk trunk"), ("gate", "regional clock gate")]
    columns = 4
    column_pitch = die_box.width() // columns
    swatch = round(4.6 * dbu)
    for index, (key, label) in enumerate(entries):
        x = die_box.left + (index % columns) * column_pitch
        y = die_box.bottom - round(10.0 * dbu) - (index // columns) * row_pitch
        top.shapes(layer(key)).insert(db.Box(x, y, x + swatch, y + swatch))
        words = text.text(label, layout.dbu, label_height / text.dheight()).moved(x + swatch + round(2.0 * dbu), y)
        top.shapes(layer("label")).insert(words)
    top.shapes(layer("outline")).insert(die_box)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {key: (colour, colour, 0) for key, _label, colour in REGIONS}
    styles.update({
        "sram": (styles["sram"][0], 0xAA3377, 0),
        "trunk": (TRUNK_COLOUR, TRUNK_COLOUR, 0),
        "gate": (GATE_FILL, 0x000000, 0),
        "label": (0x000000, 0x000000, 0),
        "outline": (0x000000, 0x000000, 1),
    })
    order = [key for key, _label, _colour in REGIONS][::-1] + ["trunk", "gate", "label", "outline"]
    view.clear_layers()
    for key in order:
        if key not in layer_index:
            continue
        fill, frame, dither = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index[key]).layer}/0@1"
        properties.fill_color = 0xFF000000 | fill
        properties.frame_color = 0xFF000000 | frame
        properties.dither_pattern = dither
        properties.width = 2 if key in ("gate", "sram", "outline") else 0
        view.insert_layer(view.end_layers(), properties)

    margin = round(2.0 * dbu)
    bottom = die_box.bottom - round(10.0 * dbu) - ((len(entries) - 1) // columns) * row_pitch
    target = db.Box(die_box.left - margin, bottom - margin, die_box.right + margin, die_box.top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
