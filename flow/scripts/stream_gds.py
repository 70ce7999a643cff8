#!/usr/bin/env python3
"""GDS of the final layout"""

import argparse
import os
import re
import sys

import klayout.db as kdb

CELL_FLAVOURS = ["R", "L", "SL"]
EMPTY_ALLOWED = re.compile(r"^fakeregfile_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="margao_vp")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in CELL_FLAVOURS]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in CELL_FLAVOURS]

    # Read the DEF with the platform's layer map and every LEF named in full
    # The technology file names its LEF relative to the DEF's folder, which loses the vias elsewhere.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"stream_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # Replace the LEF abstracts by the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print(f"stream_gds: merging {path}")
        layout.read(path)

    # Copy the top's tree alone and check for empty cells
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    empty = []
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name) and cell.name != args.top:
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, first {empty[0]}")
    if len(list(result.top_cells())) != 1:
        sys.exit("stream_gds: the layout has more than one top cell")

    # Write no dates, so that a rebuild of the same layout gives the same file
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.gds_file, save_options)
    print(f"stream_gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
