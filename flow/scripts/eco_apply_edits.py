#!/usr/bin/env python3
"""Apply the ECO repair's edits to the routed database as read from disk

Run with 'openroad -python'. The repair session times on extracted parasitics, which leaves its own database
unfit to write, so it lists its edits instead. Each line is one of:

    net      NAME
    inst     NAME MASTER X Y ORIENT
    master   NAME OLD NEW
    connect  INSTANCE PIN NET
    disconnect INSTANCE PIN

with fields separated by tabs and coordinates in database units. Nets and instances are created first, then
masters are swapped and pins connected, in the order of the list. Wires are left as they are: flow/eco_route.tcl
reroutes every net whose pins changed.
"""

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("in_odb")
    parser.add_argument("edits")
    parser.add_argument("out_odb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.in_odb) is None or db.getChip() is None:
        sys.exit(f"eco_apply_edits: {args.in_odb} holds no block")
    block = db.getChip().getBlock()

    with open(args.edits) as handle:
        lines = [(number, line.rstrip("\n").split("\t")) for number, line in enumerate(handle, 1) if line.strip()]

    def fail(number, text):
        sys.exit(f"eco_apply_edits: {args.edits}:{number}: {text}")

    counts = {}
    for number, fields in lines:
        if fields[0] not in ("net", "inst", "master", "connect", "disconnect"):
            fail(number, f"unknown edit {fields[0]}")
        counts[fields[0]] = counts.get(fields[0], 0) + 1

    # Create the nets and cells
    for number, fields in lines:
        if fields[0] == "net":
            if block.findNet(fields[1]) is not None or odb.dbNet_create(block, fields[1]) is None:
                fail(number, f"net {fields[1]} exists already")
        elif fields[0] == "inst":
            name, master_name, x, y, orient = fields[1:]
            master = db.findMaster(master_name)
            if master is None:
                fail(number, f"no master {master_name}")
            inst = odb.dbInst_create(block, master, name)
            if inst is None:
                fail(number, f"instance {name} exists already")
            inst.setOrient(orient)
            inst.setLocation(int(x), int(y))
            inst.setPlacementStatus("PLACED")

    # Swap masters and connect pins
    for number, fields in lines:
        if fields[0] == "master":
            name, old, new = fields[1:]
            inst = block.findInst(name)
            if inst is None or inst.getMaster().getName() != old:
                fail(number, f"{name} is no {old}")
            master = db.findMaster(new)
            if master is None or not inst.swapMaster(master):
                fail(number, f"swapping {name} to {new} failed")
        elif fields[0] in ("connect", "disconnect"):
            inst = block.findInst(fields[1])
            iterm = inst.findITerm(fields[2]) if inst is not None else None
            if iterm is None:
                fail(number, f"no pin {fields[1]}/{fields[2]}")
            if iterm.getNet() is not None:
                iterm.disconnect()
            if fields[0] == "connect":
                net = block.findNet(fields[3])
                if net is None:
                    fail(number, f"no net {fields[3]}")
                iterm.connect(net)

    odb.write_db(db, args.out_odb)
    summary = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("net", "inst", "master", "connect", "disconnect"))
    print(f"eco_apply_edits: {summary} edits applied, wrote {args.out_odb}")


if __name__ == "__main__":
    main()
