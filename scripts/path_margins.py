#!/usr/bin/env python3
"""Margins by path class."""

import argparse
import csv
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]

CLASSES = {
    "all": "Every path",
    "vq_reg2reg": "Validation queue, register to register",
    "l2_select": "L2 select: macro read, tag compare, longest hit, value mux",
    "w2_pick": "Writeback compare into the W2 pick",
    "in_lkp": "``lkp_*`` to first flop",
    "in_bro": "``bro_*`` to first flop",
    "in_bfl": "``bfl_*`` to first flop",
    "in_wb": "``wb0_*``, ``wb1_*`` to first flop",
    "in_cmt": "``cmt_valid`` to first flop",
    "in_cfg": "``cfg_*`` inputs to first flop",
    "in_scan": "``scan_in*``, ``scan_en`` to flops",
    "out_pred": "Flops to ``pred_*``",
    "out_vfl": "Flops to ``vfl_*``",
    "out_cfg": "Flops to ``cfg_ack``, ``cfg_rdata*``",
    "out_scan": "Flops to ``scan_out*``",
    "gate_enable": "Clock-gate enables",
    "macro_in": "Into the macros",
    "macro_out": "Out of the macros",
    "cross_clk_cfg": "Crossing clk to cfg_clk (max delay 1250)",
    "cross_cfg_clk": "Crossing cfg_clk to clk (max delay 1250)",
    "reset_pins": "Reset pins to synchronizers (max delay 1250)",
}

COLUMNS = [("setup", "func", "SS"), ("setup", "shift", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF"),
           ("hold", "func", "SS"), ("hold", "shift", "SS")]


def run_session(script, signoff_out, work, mode, corner, threads):
    out = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ, SIGNOFF_OUT=str(signoff_out), MODE=mode, CORNER=corner, OUT=str(out))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    print(f"path_margins: {mode} at {corner} ended with {result.returncode}, log {log}", flush=True)
    if result.returncode != 0 or not out.exists():
        return None
    return out


def read_rows(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    names = {row["class"] for row in rows}
    if names != set(CLASSES):
        raise SystemExit(f"path_margins: {path} has classes {sorted(names ^ set(CLASSES))} out of step")
    return rows


def cell(row):
    if row is None or row["slack"] == "-":
        return "no path", ""
    text = f"{float(row['slack']):+.1f}"
    if row["estimate"] == "yes":
        text += " (est.)"
    return text, row["endpoint"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-out", required=True, type=Path, help="a full sign-off run's folder")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--title", required=True, help="the run that the table describes")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--max-delay", type=int, default=1250, help="the crossing bound in ps, for the titles")
    parser.add_argument("--beside", type=Path, help="another full sign-off run, whose functional setup at SS and "
                        "hold at FF stand beside each class")
    parser.add_argument("--beside-title", help="the name of the other run's design, for the column titles")
    parser.add_argument("--beside-work", type=Path, help="work folder of the other run's sessions")
    args = parser.parse_args()
    if args.beside and not (args.beside_title and args.beside_work):
        sys.exit("path_margins: --beside needs --beside-title and --beside-work")

    script = Path(__file__).with_name("path_margins.tcl")
    runs = [(args.signoff_out, args.work)] + ([(args.beside, args.beside_work)] if args.beside else [])
    tables = []
    for signoff_out, work in runs:
        work.mkdir(parents=True, exist_ok=True)
        for stale in work.glob("*.tsv"):
            stale.unlink()

        # Time each mode and corner in a session of its own
        with ThreadPoolExecutor(len(SESSIONS)) as pool:
            results = list(pool.map(lambda session: run_session(script, signoff_out, work, *session,
                                                                 args.threads), SESSIONS))
        if None in results:
            sys.exit("path_margins: FAIL, a timing session did not finish")

        # Collect the worst path of each class
        table = {}
        for path in results:
            for row in read_rows(path):
                table[(row["class"], row["check"], row["mode"], row["corner"])] = row

        # Check the worst of all paths against sign-off's own figures
        figures = json.load(open(signoff_out / "report.json"))["figures"]
        for (name, check, mode, corner), row in table.items():
            if name != "all":
                continue
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures or row["slack"] == "-":
                sys.exit(f"path_margins: FAIL, no {key} to compare with in {signoff_out}")
            if abs(float(row["slack"]) - 1000 * figures[key]) > 0.05:
                sys.exit(f"path_margins: FAIL, every path gives {row['slack']} ps where sign-off gives {key} "
                         f"{figures[key]} ns in {signoff_out}")
            print(f"path_margins: {signoff_out} {check} {mode} {corner} {float(row['slack']):+.2f} ps, as sign-off")
        tables.append(table)
    table = tables[0]

    # Check that every constrained class has a setup figure in the functional mode
    missing = [name for name in CLASSES if table[(name, "setup", "func", "SS")]["slack"] == "-"]
    if missing:
        sys.exit(f"path_margins: FAIL, no functional setup path in {missing}")

    # Write the table, with the other run's functional columns after the run's own
    beside_columns = [("setup", "func", "SS"), ("hold", "func", "FF")] if args.beside else []
    widths = "22 9 9 9 9 9 9 24" if not args.beside else "20 8 8 8 8 8 8 8 8 20"
    source = args.title + (f", beside {args.beside_title}" if args.beside else "")
    lines = [f".. generated by scripts/path_margins.py from the sign-off run {source}; do not edit", "",
             ".. list-table:: Worst slack (ps) and endpoint by path class",
             "   :header-rows: 1", f"   :widths: {widths}", "",
             "   * - Class", "     - Setup SS func", "     - Setup SS shift", "     - Hold FF func",
             "     - Hold FF shift", "     - Hold SS func", "     - Hold SS shift"]
    lines += [f"     - {check.capitalize()} {corner} {mode}, {args.beside_title}" for check, mode, corner in
              beside_columns]
    lines.append("     - Worst endpoint")
    near = []
    for name, title in CLASSES.items():
        texts = []
        worst = None
        for check, mode, corner in COLUMNS:
            row = table[(name, check, mode, corner)]
            text, endpoint = cell(row)
            texts.append(text)
            if endpoint and (worst is None or float(row["slack"]) < float(worst["slack"])):
                worst = row
        where = "-" if worst is None else f"``{worst['endpoint']}`` ({worst['check']}, {worst['mode']} {worst['corner']})"
        lines.append(f"   * - {title.replace('max delay 1250', f'max delay {args.max_delay}')}")
        lines.extend(f"     - {text}" for text in texts)
        lines.extend(f"     - {cell(tables[1][(name, check, mode, corner)])[0]}" for check, mode, corner in
                     beside_columns)
        lines.append(f"     - {where}")
        if worst is not None and float(worst["slack"]) < 15.0:
            near.append(f"{name} {float(worst['slack']):+.1f} ps at {worst['endpoint']}")
    lines.append("")
    args.rst.write_text("\n".join(lines))
    print(f"path_margins: wrote {args.rst}")
    for item in near:
        print(f"path_margins: within 15 ps: {item}")
    print("path_margins: PASS")


if __name__ == "__main__":
    main()
