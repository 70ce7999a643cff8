#!/usr/bin/env python3
"""Worst drop node of each rail from the floorplan stage's drop analysis, against an aim"""

import argparse
import csv
import re
import sys
from pathlib import Path

FLOORPLAN_LINE = re.compile(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$")
VOLTAGE = re.compile(r"at ([0-9.]+) V$")


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="2_floorplan_ir.txt")
    parser.add_argument("voltages", type=Path, help="folder of the analysis's VDD_voltage.csv and VSS_voltage.csv")
    parser.add_argument("--aim", type=float, required=True, help="aim for each rail's drop, percent of the supply")
    args = parser.parse_args()

    try:
        lines = args.report.read_text().splitlines()
        if len(lines) != 4 or not lines[0].startswith("Static drop at floorplan"):
            raise Failure(f"{args.report} is not a floorplan drop report")
        match = VOLTAGE.search(lines[0])
        if not match:
            raise Failure(f"{args.report} names no supply voltage")
        supply = float(match.group(1))
        reported = {}
        for line in lines[2:]:
            found = FLOORPLAN_LINE.match(line)
            if not found:
                raise Failure(f"unparsed line in {args.report}: {line}")
            reported[found.group(1)] = float(found.group(2))
        print(f"drop_worst: {lines[0]}")
        over = []
        for rail in ("VDD", "VSS"):
            nominal = supply if rail == "VDD" else 0.0
            worst = None
            with open(args.voltages / f"{rail}_voltage.csv") as handle:
                for row in csv.DictReader(handle):
                    drop = abs(float(row["Voltage"]) - nominal)
                    if worst is None or drop > worst[0]:
                        worst = (drop, row)
            if worst is None:
                raise Failure(f"{rail}_voltage.csv holds no node")
            drop, row = worst
            if abs(1000.0 * drop - reported[rail]) > 0.05:
                raise Failure(f"{rail}: worst node {1000.0 * drop:.2f} mV, report {reported[rail]} mV")
            percent = 100.0 * drop / supply
            print(f"drop_worst: {rail} {1000.0 * drop:.1f} mV, {percent:.2f}% (aim {args.aim:g}%), worst at "
                  f"{row['Instance']} {row['Terminal']} on {row['Layer']} ({float(row['X location']):.2f}, "
                  f"{float(row['Y location']):.2f}) um")
            if percent > args.aim:
                over.append(rail)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"drop_worst: FAIL {error}")
        return 1
    if over:
        print(f"drop_worst: FAIL, {' and '.join(over)} over the aim of {args.aim:g}%")
        return 1
    print(f"drop_worst: PASS, both rails within the aim of {args.aim:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
