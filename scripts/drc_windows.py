"""DRC window coverage."""

import argparse
import hashlib
import json
import math
import sys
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="signoff output folders of drc runs")
    parser.add_argument("--gds", required=True, type=Path, help="the layout that every run must have read")
    parser.add_argument("--json", type=Path, help="coverage written here")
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

    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    print(f"drc_windows: {len(drawn)} of {columns * rows} windows drawn at least once")
    if missing:
        print("drc_windows: not drawn: " + " ".join(f"({column},{row})" for column, row in missing))
    if args.json:
        args.json.write_text(json.dumps({"columns": columns, "rows": rows,
                                         "drawn": {f"{c},{r}": runs for (c, r), runs in sorted(drawn.items())},
                                         "missing": [f"{c},{r}" for c, r in missing]}, indent=1))
    if failed:
        sys.exit("drc_windows: FAIL")
    print("drc_windows: PASS" if not missing else "drc_windows: INCOMPLETE")
    sys.exit(0 if not missing else 1)


if __name__ == "__main__":
    main()
