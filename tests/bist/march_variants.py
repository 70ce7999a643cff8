#!/usr/bin/env python3
"""BIST runs of the bench against march variants of vp_bist"""

import argparse
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bench_runs import ROOT, Failure, build, copy_rtl, design, run  # noqa: E402

DESCENDING = "assign descending = (element == 3'd3) || (element == 3'd4);"
READ = "assign march_read = busy && (element >= 3'd1) && (element <= 3'd5);"
WRITE = "assign march_write = busy && (element <= 3'd4);"


def descending(condition):
    return [(DESCENDING, "assign descending = %s;" % condition)]


def left_out(element):
    edits = []
    if 1 <= element <= 5:
        edits.append((READ, READ[:-1] + " && (element != 3'd%d);" % element))
    if element <= 4:
        edits.append((WRITE, WRITE[:-1] + " && (element != 3'd%d);" % element))
    return edits


VARIANTS = [
    ("every element reversed", descending("(element != 3'd3) && (element != 3'd4)")),
    ("element 3 reversed", descending("element == 3'd4")),
    ("element 4 reversed", descending("element == 3'd3")),
    ("seed 4 mutant, 0 and 3 down", descending("(element == 3'd3) || (element == 3'd0)")),
    ("seed 5 mutant, only 4 up", descending("(element == 3'd3) || (element != 3'd4)")),
] + [("element %d left out" % k, left_out(k)) for k in range(6)]


def bist_runs(settings):
    runs = [entry for entry in settings["bench"]["plusargs"] if entry.split()[0].startswith("+test=bist")]
    if not runs:
        raise Failure("design.json lists no BIST run")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "bist" / "variants"), help="build folder")
    parser.add_argument("--seconds", type=int, default=60, help="time-out of one run")
    args = parser.parse_args()
    work = Path(args.work).resolve()

    try:
        settings = design()
        runs = bist_runs(settings)
        print("march_variants: runs %s" % ", ".join(runs), flush=True)
        results = []
        for name, edits in [("unchanged", [])] + VARIANTS:
            start = time.time()
            folder = work / name.replace(" ", "_").replace(",", "")
            if folder.exists():
                shutil.rmtree(folder)
            binary = build(settings, copy_rtl(settings, folder / "rtl", {"vp_bist.sv": edits}), folder)
            passed = [run(settings, binary, entry, folder, args.seconds)[0] for entry in runs]
            results.append((name, passed))
            print("  %-28s %s  (%.0f s)" % (name, "  ".join("pass" if ok else "FAIL" for ok in passed),
                                          time.time() - start), flush=True)
    except Failure as error:
        print("march_variants: FAIL: %s" % error)
        return 1

    # The unchanged copy must pass every run, and each variant must fail at least one
    problems = []
    if not all(results[0][1]):
        problems.append("the unchanged RTL fails a BIST run")
    for name, passed in results[1:]:
        if all(passed):
            problems.append("%s passes every BIST run" % name)
    for problem in problems:
        print("march_variants: FAIL: %s" % problem)
    if problems:
        return 1
    print("march_variants: PASS: the unchanged RTL passes and all %d variants fail the bench" % len(VARIANTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
