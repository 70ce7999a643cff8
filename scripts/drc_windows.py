"""DRC window coverage."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_center(path):
    """Return the centre of the window that a clipped GDS holds, in um."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if 0.6 * WINDOW_UM <= box.width() <= 1.3 * WINDOW_UM:
            xs.append(box.center().x)
        if 0.6 * WINDOW_UM <= box.height() <= 1.3 * WINDOW_UM:
            ys.append(box.center().y)
    if len(xs) < 2 or len(ys) < 2:
        return None
    return sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]


def def_components(path):
    """Placed components of a DEF other than fill and taps, by name, at their origin in um"""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"drc_windows: {path} has no units or components")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.S):
        name, master = match.group(1), match.group(2)
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def def_wiring(path):
    """Wiring paths of each signal and each supply net of a DEF, as normalised text, and the DEF units"""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drc_windows: {path} has no units")
    sections = []
    for keyword in ("NETS", "SPECIALNETS"):
        section = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
        if not section:
            sys.exit(f"drc_windows: {path} has no {keyword} section")
        nets = {}
        for statement in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement, re.S)
            paths = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing.group(0))[1:] if routing else []
            nets[name.group(1)] = tuple(sorted(" ".join(path.split()) for path in paths))
        sections.append(nets)
    return sections[0], sections[1], float(units.group(1))


def path_boxes(path):
    """Boxes in DEF units that one wiring path covers: wires between points, vias and patches"""
    boxes = []
    last = None
    for kind, group in re.findall(r"(RECT|VIRTUAL)?\s*\(([^)]*)\)", path):
        values = group.split()
        if kind == "RECT":
            dx1, dy1, dx2, dy2 = map(int, values)
            boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            continue
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        if last is None or kind == "VIRTUAL":
            boxes.append((x, y, x, y))
        else:
            boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
        last = (x, y)
    return boxes


def window_of(x, y, die, pitch_x, pitch_y, columns, rows):
    """Column and row of the window that holds a point in um"""
    column = min(max(int((x - die.left) // pitch_x), 0), columns - 1)
    row = min(max(int((y - die.bottom) // pitch_y), 0), rows - 1)
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="signoff output folders of drc runs")
    parser.add_argument("--gds", required=True, type=Path, help="the layout that every run must have read")
    parser.add_argument("--json", type=Path, help="coverage written here")
    parser.add_argument("--added", nargs=2, type=Path, metavar=("START_DEF", "FINAL_DEF"),
                        help="windows that hold a cell of the final DEF missing from the start DEF must be drawn")
    parser.add_argument("--rerouted", nargs=2, type=Path, metavar=("START_DEF", "FINAL_DEF"),
                        help="windows that a net crosses whose wiring differs between the DEFs must be drawn")
    args = parser.parse_args()

    # Size the grid as the deck's windows of 10 um
    layout = db.Layout()
    layout.read(str(args.gds))
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    print(f"drc_windows: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows")

    drawn = {}
    failed = False
    for run in args.runs:
        report = json.load(open(run / "report.json"))
        check = report["checks"].get("drc")
        if check is None:
            print(f"drc_windows: {run} has no drc check")
            failed = True
            continue
        gds_inputs = [name for name in report["inputs"] if name.endswith(".gds")]
        digest = hashlib.sha256(args.gds.read_bytes()).hexdigest()
        if digest not in [report["inputs"][name] for name in gds_inputs]:
            print(f"drc_windows: {run} did not read {args.gds}")
            failed = True
            continue
        paths = sorted((run / "drc").glob("window*.gds"))
        if not paths:
            print(f"drc_windows: {run} names no windows")
            failed = True
            continue
        cells = set()
        for path in paths:
            center = window_center(path)
            if center is None:
                print(f"drc_windows: {path} has too few clipped layers to place it")
                failed = True
                continue
            column = int((center[0] - die.left) // pitch_x)
            row = int((center[1] - die.bottom) // pitch_y)
            cells.add((column, row))
        for cell in cells:
            drawn.setdefault(cell, []).append(run.name)
        markers = check["figures"].get("drc_violations", {}).get("value")
        print(f"drc_windows: {run.name}: {check['status']}, {len(paths)} windows, {markers} judged markers")

    # Windows that hold an added cell
    required = {}
    if args.added:
        start = def_components(args.added[0])
        final = def_components(args.added[1])
        added = {name: place for name, place in final.items() if name not in start}
        if not added:
            print(f"drc_windows: {args.added[1]} adds no cell to {args.added[0]}")
            failed = True
        for name, (x, y) in added.items():
            cell = (min(int((x - die.left) // pitch_x), columns - 1), min(int((y - die.bottom) // pitch_y), rows - 1))
            required.setdefault(cell, []).append(name)
        undrawn = sorted(cell for cell in required if cell not in drawn)
        print(f"drc_windows: {len(added)} added cells in {len(required)} windows, "
              f"{len(required) - len(undrawn)} of them drawn")
        if undrawn:
            print("drc_windows: windows with added cells not drawn: "
                  + " ".join(f"({column},{row})" for column, row in undrawn))
            failed = True

    # Windows that a rerouted net crosses in the final DEF
    # Wiring is compared as a set of paths, so a net written in another order is not taken as rerouted.
    crossed = {}
    if args.rerouted:
        start, start_supply, _ = def_wiring(args.rerouted[0])
        final, final_supply, scale = def_wiring(args.rerouted[1])
        rerouted = {name: paths for name, paths in final.items() if start.get(name, ()) != paths}

        # Take only the changed paths of a supply net, from both DEFs, since the whole net crosses every window
        for name, paths in final_supply.items():
            old = Counter(start_supply.get(name, ()))
            new = Counter(paths)
            changed = sorted((new - old) + (old - new))
            if changed:
                rerouted[name] = changed
                print(f"drc_windows: supply net {name}: {len(changed)} changed paths, whose windows alone count")
        if not rerouted:
            print(f"drc_windows: {args.rerouted[1]} reroutes no net of {args.rerouted[0]}")
            failed = True
        for name, paths in rerouted.items():
            for path in paths:
                for left, bottom, right, top in path_boxes(path):
                    first = window_of(left / scale, bottom / scale, die, pitch_x, pitch_y, columns, rows)
                    last = window_of(right / scale, top / scale, die, pitch_x, pitch_y, columns, rows)
                    for column in range(first[0], last[0] + 1):
                        for row in range(first[1], last[1] + 1):
                            crossed.setdefault((column, row), set()).add(name)
        undrawn = sorted(cell for cell in crossed if cell not in drawn)
        print(f"drc_windows: {len(rerouted)} rerouted nets in {len(crossed)} windows, "
              f"{len(crossed) - len(undrawn)} of them drawn")
        if undrawn:
            print("drc_windows: windows with rerouted nets not drawn: "
                  + " ".join(f"({column},{row}) {sorted(crossed[column, row])[0]}" for column, row in undrawn))
            failed = True

    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    print(f"drc_windows: {len(drawn)} of {columns * rows} windows drawn at least once")
    if missing:
        print("drc_windows: not drawn: " + " ".join(f"({column},{row})" for column, row in missing))
    if args.json:
        coverage = {"columns": columns, "rows": rows,
                    "drawn": {f"{c},{r}": runs for (c, r), runs in sorted(drawn.items())},
                    "missing": [f"{c},{r}" for c, r in missing],
                    "added": {f"{c},{r}": len(names) for (c, r), names in sorted(required.items())}}
        if args.rerouted:
            coverage["rerouted"] = {f"{c},{r}": len(names) for (c, r), names in sorted(crossed.items())}
        args.json.write_text(json.dumps(coverage, indent=1))
    if failed:
        sys.exit("drc_windows: FAIL")
    print("drc_windows: PASS" if not missing else "drc_windows: INCOMPLETE")
    sys.exit(0 if not missing else 1)


if __name__ == "__main__":
    main()
