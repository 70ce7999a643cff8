#!/usr/bin/env python3
"""Stop the flow when the netlist's validation queue depth differs from the RTL's or the settings'

The depth of the netlist is the number of the queue's entries, u_vq.entry[0] to u_vq.entry[N-1], that its cell
and net names hold. The RTL's is the default of VQ_DEPTH in the top that the design description names first, and
the settings' is the value that make passes to synthesis.
"""

import argparse
import json
import re
import sys

ENTRY = re.compile(r"u_vq\.entry\[(\d+)\]")
DEPTH_DEFAULT = re.compile(r"\bparameter\s+int\s+VQ_DEPTH\s*=\s*(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--design", default="design.json", help="design description naming the RTL top")
    parser.add_argument("--settings-depth", type=int, required=True, help="vq_depth of the flow's settings")
    args = parser.parse_args()

    try:
        top = json.load(open(args.design))["files"][0]
        defaults = DEPTH_DEFAULT.findall(open(top).read())
        indices = {int(index) for index in ENTRY.findall(open(args.netlist).read())}
    except (OSError, KeyError, IndexError, ValueError) as error:
        sys.exit("check_depth: FAIL, cannot read the inputs: %s" % error)
    if len(defaults) != 1:
        sys.exit("check_depth: FAIL, %s has %d defaults of VQ_DEPTH, not one" % (top, len(defaults)))
    rtl = int(defaults[0])
    if not indices:
        sys.exit("check_depth: FAIL, %s names no queue entry u_vq.entry[N]" % args.netlist)
    netlist = max(indices) + 1
    if indices != set(range(netlist)):
        missing = sorted(set(range(netlist)) - indices)
        sys.exit("check_depth: FAIL, %s lacks queue entries %s" % (args.netlist, missing))
    print("check_depth: netlist %d entries, RTL default %d (%s), settings %d"
          % (netlist, rtl, top, args.settings_depth))
    if not netlist == rtl == args.settings_depth:
        sys.exit("check_depth: FAIL, the queue depths differ")
    print("check_depth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
