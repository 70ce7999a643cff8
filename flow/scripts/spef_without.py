#!/usr/bin/env python3
"""Copy of a SPEF file without the nets that a list names, or only their nets with the names written out"""

import argparse
import json
import re
import sys


def convert(line, part, scale):
    """A D_NET line with its capacitance and resistance values scaled"""
    words = line.split()
    if not words or words[0] in ("*CAP", "*RES", "*CONN", "*END"):
        return line
    if part == "*D_NET":
        words[2] = "%.6g" % (float(words[2]) * scale["C"])
    elif part == "*CAP":
        words[-1] = "%.6g" % (float(words[-1]) * scale["C"])
    elif part == "*RES":
        words[-1] = "%.6g" % (float(words[-1]) * scale["R"])
    elif part == "*CONN" and "*L" in words:
        index = words.index("*L") + 1
        words[index] = "%.6g" % (float(words[index]) * scale["C"])
    return " ".join(words) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="JSON with the nets to drop under 'nets'")
    parser.add_argument("out")
    parser.add_argument("--only", action="store_true", help="keep the listed nets and drop the others")
    args = parser.parse_args()

    dropped = set(json.load(open(args.nets))["nets"])
    part = None
    names = {}
    written = {}
    section = None
    kept = removed = 0
    skipping = False
    # Values are written in pF and ohm, the units of the flow's extraction
    scale = {"C": 1.0, "R": 1.0}
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            unit = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
            if unit:
                factor = float(unit.group(2)) * {"FF": 1e-3, "PF": 1.0, "KOHM": 1e3, "OHM": 1.0}[unit.group(3).upper()]
                scale[unit.group(1)] = factor
            if line.startswith(("*CAP", "*RES", "*CONN")):
                part = line.strip()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                index, _, name = line.strip().partition(" ")
                names[index] = name.replace("\\", "")
                written[index] = name
            if line.startswith("*D_NET"):
                section = "body"
                name = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                skipping = (name in {net.replace("\\", "") for net in dropped}) != args.only
                removed += skipping
                kept += not skipping
            if args.only and not line.startswith("*D_NET") and not skipping and section != "body":
                pass
            elif args.only:
                if not skipping:
                    target.write(convert(re.sub(r"\*(\d+)", lambda match: written.get("*" + match.group(1),
                                                                                         match.group(0)), line),
                                         part if not line.startswith("*D_NET") else "*D_NET", scale))
            elif not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    print("spef_without: %d nets kept, %d dropped" % (kept, removed))
    if (kept if args.only else removed) == 0:
        sys.exit("spef_without: none of the nets is in " + args.spef)


if __name__ == "__main__":
    main()
