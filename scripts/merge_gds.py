"""Stream the routed DEF to GDS and merge the standard cells' layouts into it."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVORS = ("L", "R", "SL")
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS]
CELL_LEF = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
MACRO_LEF = os.path.join(PLATFORM, "lef", "fakeram_256x64.lef")
# The SRAM macro ships no layout; its cell stays empty in the GDS.
EMPTY_ALLOWED = ("fakeram_256x64",)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="vte")
    parser.add_argument("--pin-datatypes", default="",
                        help="copy pin shapes from one datatype to another, as FROM:TO")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so they
    # are given here in full; without them the vias are lost with a warning.
    # The cell LEFs give each master its size. Without them the reader makes
    # zero-size dummy macros and every flipped or rotated instance lands one
    # cell width or height off its DEF place, again with a warning only.
    options.lefdef_config.lef_files = [TECH_LEF] + CELL_LEF + [MACRO_LEF]
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    used = {layout.cell(index).name for index in top.called_cells()}
    known = lef_macros(CELL_LEF + [MACRO_LEF])
    masters = {layout.cell(inst.cell_index).name for inst in top.each_inst()
               if inst.property(1) is not None}
    unknown = sorted(masters - known)
    if unknown:
        sys.exit(f"masters missing from the LEFs: {' '.join(unknown[:20])}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in CELL_GDS:
        if not os.path.exists(path):
            sys.exit(f"missing cell layout {path}")
        layout.read(path, merge)

    # Library cells that the design does not use come in as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(name for name in used
                   if layout.cell(name) is not None and layout.cell(name).is_empty()
                   and name not in EMPTY_ALLOWED)
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty[:20])}")

    if args.pin_datatypes:
        source, target = (int(value) for value in args.pin_datatypes.split(":"))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == source:
                destination = layout.layer(info.layer, target)
                layout.copy_layer(index, destination)

    layout.write(args.out)
    print(f"wrote {args.out}: top {args.top}, {len(used)} cells used, "
          f"empty by design: {', '.join(EMPTY_ALLOWED)}")


if __name__ == "__main__":
    main()
