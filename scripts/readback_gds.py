#!/usr/bin/env python3
# Hand-off layout read-back in KLayout

import argparse
import re
import sys

import klayout.db as kdb


def say(message):
    print(f"readback: gds {message}", flush=True)


def lef_size(path):
    # Read the macro's SIZE and ORIGIN from the abstract
    text = open(path).read()
    macro = re.search(r"^MACRO margao_vp\n(.*?)^END margao_vp", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"readback: gds FAIL {path} has no complete macro margao_vp")
    sizes = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    origins = re.findall(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if len(sizes) != 1 or len(origins) > 1:
        raise SystemExit(f"readback: gds FAIL {path} gives {len(sizes)} SIZE and {len(origins)} ORIGIN lines")
    origin = tuple(float(value) for value in origins[0]) if origins else (0.0, 0.0)
    return tuple(float(value) for value in sizes[0]), origin


def main():
    parser = argparse.ArgumentParser(description="Load the hand-off GDS and hold its top cell to the LEF's size")
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()

    (width, height), origin = lef_size(args.lef)
    say(f"LEF size {width:g} by {height:g} um, origin {origin[0]:g} {origin[1]:g}")

    # Load the stream
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say(f"FAIL {args.gds} does not load: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["margao_vp"]:
        say(f"FAIL the top cells are {tops}, not margao_vp alone")
        return 1
    top = layout.top_cell()
    if top.is_empty():
        say("FAIL margao_vp is empty")
        return 1

    # Compare the bounding box with the abstract's outline, to one database unit
    box = top.dbbox()
    expected = kdb.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1])
    tolerance = layout.dbu / 2
    say(f"{len(list(top.each_child_cell()))} child cells, {layout.layers()} layers, bounding box {box}, "
        f"database unit {layout.dbu:g} um")
    corners = [(box.left, expected.left), (box.bottom, expected.bottom), (box.right, expected.right),
               (box.top, expected.top)]
    if any(abs(found - wanted) > tolerance for found, wanted in corners):
        say(f"FAIL the bounding box {box} differs from the LEF's outline {expected}")
        return 1
    say("PASS the bounding box equals the LEF's outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
