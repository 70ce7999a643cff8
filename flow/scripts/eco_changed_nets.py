#!/usr/bin/env python3
"""Nets whose pins changed between two databases

Run with 'openroad -python'. A net counts as changed when it is new, when it gained or lost a pin, or when a cell
on it moved, flipped or took a master of another base cell. A flavour swap keeps the outline and pins, so it leaves
the net as it was. Supply nets are never listed.
"""

import argparse
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"eco_changed_nets: {path} holds no block")
    return db, db.getChip().getBlock()


def net_pins(block):
    # Each signal net's pins, with the place, orientation and base cell of their instances
    pins = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        items = set()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            x, y = inst.getLocation()
            items.add((inst.getName(), iterm.getMTerm().getName(), FLAVOUR.sub("", inst.getMaster().getName()),
                       x, y, inst.getOrient(), inst.isPlaced()))
        for bterm in net.getBTerms():
            items.add((bterm.getName(),))
        pins[net.getName()] = items
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_odb")
    parser.add_argument("in_odb")
    parser.add_argument("net_list")
    args = parser.parse_args()

    # Both databases stay open while their blocks are read
    reference_db, reference = read_block(args.reference_odb)
    before = net_pins(reference)
    in_db, block = read_block(args.in_odb)
    after = net_pins(block)

    changed = sorted(name for name, items in after.items() if before.get(name) != items)
    with open(args.net_list, "w") as handle:
        for name in changed:
            handle.write(name + "\n")
    new = sum(1 for name in changed if name not in before)
    print(f"eco_changed_nets: {len(changed)} of {len(after)} signal nets changed ({new} new), "
          f"{len(set(before) - set(after))} removed, wrote {args.net_list}")


if __name__ == "__main__":
    main()
