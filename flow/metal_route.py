#!/usr/bin/env python3
"""Margao-VP metal-only routing"""

import argparse
import json
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print("metal_route: " + message, flush=True)
    sys.exit(1)


def say(message):
    print("metal_route: " + message, flush=True)


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(path + " holds no block")
    return db, db.getChip().getBlock()


def pin_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


def wire_boxes(wire):
    """Every metal and cut rectangle of a wire, as (layer, x1, y1, x2, y2)"""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            x = shape.xMin() - outline.xMin()
            y = shape.yMin() - outline.yMin()
            for box in via.getBoxes():
                boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def wire_parts(wire):
    """Segments as (layer, x1, y1, x2, y2) and vias as (via, x, y) at their origins"""
    segments, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            vias.append((via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()))
    return segments, vias


def lengthened(box, extension):
    """A routing layer's box extended at both ends along the layer's direction"""
    layer, x1, y1, x2, y2 = box
    if layer.getType() != "ROUTING":
        return box
    if layer.getDirection() == "HORIZONTAL":
        return (layer, x1 - extension, y1, x2 + extension, y2)
    return (layer, x1, y1 - extension, x2, y2 + extension)


def overlaps(box, area):
    return box[1] < area[2] and box[3] > area[0] and box[2] < area[3] and box[4] > area[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True, help="patched database")
    parser.add_argument("--nets", required=True, help="nets to route, from the patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, default=15.0, help="routing area margin around the pins, um")
    parser.add_argument("--attempts", type=int, default=3, help="routing attempts")
    parser.add_argument("--attempt", type=int, default=0, help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Route in attempts, each in a session of its own
    # A kept wire that its new branch can't meet cleanly (an end-of-line rule against the wire itself, in trials)
    # is routed whole in the next attempt.
    if args.attempt == 0:
        plan = json.load(open(args.nets))
        for attempt in range(1, args.attempts + 1):
            nets = "%s.attempt%d.json" % (args.report, attempt)
            json.dump(plan, open(nets, "w"), indent=1, sort_keys=True)
            command = ["openroad", "-python", "-no_splash", "-exit", __file__,
                       "--in", args.input, "--nets", nets, "--out", args.out, "--report", args.report,
                       "--margin", str(args.margin), "--attempt", str(attempt)]
            say("attempt %d" % attempt)
            if subprocess.run(command).returncode == 0:
                return
            drc = open(args.report + ".drc").read() if attempt and os.path.exists(args.report + ".drc") else ""
            named = set(re.findall(r"net:(\S+)", drc))
            kept = sorted(name for name in named if plan["nets"].get(name, {}).get("keep_wire"))
            if not kept:
                fail("attempt %d failed, and no kept wire is among the nets of its violations" % attempt)
            for name in kept:
                plan["nets"][name] = {"keep_wire": False, "pins": []}
                say("%s is routed whole in the next attempt" % name)
        fail("routing failed %d times" % args.attempts)

    plan = json.load(open(args.nets))["nets"]
    report = open(args.report, "a" if args.attempt > 1 else "w")

    def note(line):
        say(line)
        report.write(line + "\n")

    note("attempt %d" % args.attempt)

    # Open the patched database
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    design.evalTclString("read_db %s" % args.input)
    block = design.getBlock()
    dbu = block.getDefUnits()

    # Collect the pins that each net is routed to
    routed = {}
    for name, entry in sorted(plan.items()):
        net = block.findNet(name) or fail("no net " + name)
        pins = [pin_name(iterm) for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if entry["keep_wire"]:
            missing = [pin for pin in entry["pins"] if pin not in pins]
            if missing:
                fail("net %s has no pin %s" % (name, missing[0]))
            pins = entry["pins"]
        routed[name] = pins

    # Bound the routing area by the routed pins and a margin
    area = None
    for name, pins in routed.items():
        for pin in pins:
            inst_name, term = pin.rsplit("/", 1)
            box = block.findInst(inst_name).findITerm(term).getBBox()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            area = corners if area is None else (min(area[0], corners[0]), min(area[1], corners[1]),
                                                 max(area[2], corners[2]), max(area[3], corners[3]))
    die = block.getDieArea()
    margin = int(args.margin * dbu)
    area = (max(die.xMin(), area[0] - margin), max(die.yMin(), area[1] - margin),
            min(die.xMax(), area[2] + margin), min(die.yMax(), area[3] + margin))
    note("routing area %.2f %.2f %.2f %.2f um" % tuple(value / dbu for value in area))

    # Add a copy of each held metal shape lengthened along its layer's direction by the end-of-line keep-out
    # The router applies no end-of-line rule to a held shape's end, and a new wire ended 50 nm from one on M4 in a
    # trial, inside the rule's keep-out of 48 nm. The shape itself stays too, since the router keeps corner
    # spacing only to the corners of an obstruction.
    end_of_line = int(0.048 * dbu)

    # Take every other net out of the router's sight
    # Each held net's wire is detached and its cell pins disconnected, and the shapes of the wire inside the
    # routing area stand both as special wires of the net and as obstructions. In trials the router kept only some
    # rules to each kind: against obstructions alone it left end-of-line and spacing errors, against special wires
    # alone corner spacing errors. A kept wire of a routed net stands as obstructions, and its net is routed from
    # one of its pins to the new ones. Everything is put back after routing.
    untouchable = [inst for inst in block.getInsts() if inst.isDoNotTouch()]
    for inst in untouchable:
        inst.setDoNotTouch(False)
    untouchable_nets = [net for net in block.getNets() if net.isDoNotTouch()]
    for net in untouchable_nets:
        net.setDoNotTouch(False)
    saved_wires = {}
    saved_pins = []
    special = []
    shapes = 0
    arrays = 0
    obstructions = []
    held = 0
    for net in list(block.getNets()):
        if net.isSpecial():
            continue
        name = net.getName()
        keep = name not in routed or plan[name]["keep_wire"]
        net.clearGuides()
        wire = net.getWire()
        if wire is not None:
            if name in routed and keep:
                for box in wire_boxes(wire):
                    if overlaps(box, area):
                        obstructions.append(odb.dbObstruction_create(block, box[0], box[1], box[2], box[3], box[4]))
            elif keep:
                segments, vias = wire_parts(wire)
                segments = [box for box in segments if overlaps(box, area)]
                vias = [via for via in vias if area[0] <= via[1] <= area[2] and area[1] <= via[2] <= area[3]]
                if segments or vias:
                    swire = odb.dbSWire_create(net, "ROUTED")
                    for box in segments:
                        odb.dbSBox_create(swire, box[0], box[1], box[2], box[3], box[4], "NONE")
                    for via, x, y in vias:
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                    for box in wire_boxes(wire):
                        if overlaps(box, area):
                            obstructions.append(odb.dbObstruction_create(block, *box))
                            if box[0].getType() == "ROUTING":
                                obstructions.append(odb.dbObstruction_create(block, *lengthened(box, end_of_line)))
                    special.append(net)
                    shapes += len(segments) + len(vias)
            if keep:
                wire.detach()
                saved_wires[name] = wire
            else:
                odb.dbWire_destroy(wire)
        for iterm in list(net.getITerms()):
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if name in routed and pin_name(iterm) in routed[name]:
                continue
            saved_pins.append((iterm, net))
            iterm.disconnect()
        if name not in routed:
            held += 1
    for net in special:
        net.setSpecial()
    note("%d nets held, %d of them as special nets with %d shapes, %d obstructions" % (
        held, len(special), shapes, len(obstructions)))

    # Block every routing layer outside the area
    layers = [layer for layer in block.getDb().getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    outside = [(die.xMin(), die.yMin(), area[0], die.yMax()), (area[2], die.yMin(), die.xMax(), die.yMax()),
               (area[0], die.yMin(), area[2], area[1]), (area[0], area[3], area[2], die.yMax())]
    for layer in layers:
        for box in outside:
            if box[2] > box[0] and box[3] > box[1]:
                obstructions.append(odb.dbObstruction_create(block, layer, *box))

    # Keep signal vias clear of the grid's V1 arrays
    # The technology LEF does not hold the corner-to-corner rule of V1 (30 nm), so each array inside the area
    # gets an obstruction that much larger.
    clearance = int(0.030 * dbu)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                cuts = [box for box in via.getBoxes() if box.getTechLayer() is not None
                        and box.getTechLayer().getName() == "V1"]
                if not cuts:
                    continue
                box = (cuts[0].getTechLayer(), x + min(cut.xMin() for cut in cuts) - clearance,
                       y + min(cut.yMin() for cut in cuts) - clearance, x + max(cut.xMax() for cut in cuts) + clearance,
                       y + max(cut.yMax() for cut in cuts) + clearance)
                if overlaps(box, area):
                    obstructions.append(odb.dbObstruction_create(block, *box))
                    arrays += 1
    note("%d V1 arrays of the grid kept clear" % arrays)

    # Route the nets
    # Detailed routing runs on eight threads, as in the routing stage.
    design.evalTclString("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
    design.evalTclString("set_thread_count 8")
    design.evalTclString("global_route -verbose")
    design.evalTclString("detailed_route -output_drc %s.drc -verbose 1 -min_access_points 6" % args.report)
    violations = design.evalTclString("detailed_route_num_drvs").strip()
    if not violations.isdigit():
        fail("detailed routing did not run: " + violations)
    violations = int(violations)
    note("%d routing violations" % violations)

    # Put the held nets back, and splice each new branch into its kept wire
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    for net in special:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
    for iterm, net in saved_pins:
        iterm.connect(net)
    for name, wire in saved_wires.items():
        net = block.findNet(name)
        branch = net.getWire()
        if branch is not None:
            branch.detach()
        wire.attach(net)
        if branch is not None:
            wire.append(branch)
            odb.dbWire_destroy(branch)
            note("%s: branch appended to its kept wire" % name)
    for name in sorted(routed):
        net = block.findNet(name)
        if net.getWire() is None:
            fail("net %s has no wire after routing" % name)
        if not plan[name]["keep_wire"]:
            note("%s: routed whole" % name)
    for inst in untouchable:
        inst.setDoNotTouch(True)
    for net in untouchable_nets:
        net.setDoNotTouch(True)
    if violations:
        odb.write_db(block.getDb(), args.out + ".failed")
        fail("routing left %d violations, database kept as %s.failed" % (violations, args.out))
    odb.write_db(block.getDb(), args.out)
    note("wrote " + args.out)


if __name__ == "__main__":
    main()
