#!/usr/bin/env python3
"""Margao-VP metal-only patch with spare cells"""

import argparse
import glob
import hashlib
import json
import os
import sys

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts"))
from eco_netlist import MASK, Netlist, Simulation, liberty_cells, plain  # noqa: E402
from metal_route import wire_boxes  # noqa: E402

MIN_TAP_SLACK = 30.0
ALLOCATION_GATES = "u_vq.entry[%d].u_alloc_gate.u_icg"
KINDS = {"nand": ("NAND2x1", ("A", "B")), "nor": ("NOR2x1", ("A", "B")), "inv": ("INVx2", ("A",)),
         "aoi": ("AOI22x1", ("A1", "A2", "B1", "B2"))}
VALIDS = ["lkp_valid_q_reg", "u_select.l2_valid_reg", "u_select.l3_valid_reg", "cmt_valid_q_reg",
          "u_update.c2_base_write_reg"]
ADDRESS_BITS = 8


def fail(message):
    print("metal_patch: " + message, flush=True)
    sys.exit(1)


def pin_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


class Spares:
    """Spare groups by place, and the cells taken from them"""

    def __init__(self, block, access):
        self.block = block
        self.access = access
        self.groups = {}
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith("spare_"):
                continue
            row, column, cell = name.split("_")[1:4]
            group = self.groups.setdefault("spare_%s_%s" % (row, column), {"cells": {}, "free": {}})
            group["cells"][cell] = inst
            kind = cell.rstrip("0123456789")
            group["free"].setdefault(kind, []).append(inst)
        if not self.groups:
            fail("the database holds no spare groups")
        for name, group in self.groups.items():
            boxes = [inst.getBBox() for inst in group["cells"].values()]
            group["x"] = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
            group["y"] = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
            for kind in group["free"]:
                group["free"][kind].sort(key=lambda inst: inst.getName())
        self.used = []

    def reachable(self, inst):
        """Every signal pin of a spare has at least two free M2 tracks over it"""
        ties = {self.tie_net(inst, kind) for kind in ("hi", "lo")}
        pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND", "CLOCK")
                and iterm.getMTerm().getName() != "CLK"]
        return all(self.access.free_tracks(iterm, ties) >= 2 for iterm in pins)

    def tie_net(self, inst, kind):
        group = inst.getName().rsplit("_", 1)[0]
        return "%s_%s" % (group, kind)

    def nearest(self, x, y, kind):
        """The group nearest to a point that still has a free cell of a kind with reachable pins"""
        for group in self.groups.values():
            group["free"][kind] = [inst for inst in group["free"].get(kind, []) if self.reachable(inst)]
        choices = [(abs(group["x"] - x) + abs(group["y"] - y), name) for name, group in self.groups.items()
                   if group["free"].get(kind)]
        if not choices:
            fail("no spare %s is left" % kind)
        return min(choices)[1]

    def take(self, group_name, kind):
        inst = self.groups[group_name]["free"][kind].pop(0)
        inst.setDoNotTouch(False)
        self.used.append(inst)
        return inst

    def tie(self, group_name, kind):
        net = self.groups[group_name]["cells"]["tie" + kind + "0"].getITerms()
        return next(iterm.getNet() for iterm in net if iterm.isOutputSignal())


class Access:
    """Free M2 tracks over a cell pin, counted against every wire and rail on M2 and V1"""

    BIN = 2000

    def __init__(self, block):
        self.block = block
        self.boxes = {}
        for net in block.getNets():
            shapes = []
            wire = net.getWire()
            if wire is not None:
                shapes = [box for box in wire_boxes(wire) if box[0].getName() in ("M2", "V1")]
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        continue
                    layer = sbox.getTechLayer()
                    if layer is not None and layer.getName() == "M2":
                        shapes.append((layer, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
            for box in shapes:
                for bin_x in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                    for bin_y in range(box[2] // self.BIN, box[4] // self.BIN + 1):
                        self.boxes.setdefault((bin_x, bin_y), []).append((net.getName(),) + tuple(box[1:]))
        grid = block.findTrackGrid(block.getDb().getTech().findLayer("M2"))
        self.tracks = sorted(grid.getGridY())

    def free_tracks(self, iterm, ignored=()):
        """M2 tracks over the pin where a via and its landing fit without touching another net"""
        box = iterm.getBBox()
        window = 80
        x1, x2 = box.xMin() - window, box.xMax() + window
        near = []
        for bin_x in range(x1 // self.BIN, x2 // self.BIN + 1):
            for bin_y in range(box.yMin() // self.BIN, box.yMax() // self.BIN + 1):
                near += self.boxes.get((bin_x, bin_y), [])
        own = iterm.getNet().getName() if iterm.getNet() is not None else None
        free = 0
        for y in self.tracks:
            if y < box.yMin() or y > box.yMax():
                continue
            clear = True
            for name, bx1, by1, bx2, by2 in near:
                if name == own or name in ignored:
                    continue
                if bx1 < x2 and bx2 > x1 and by1 < y + 9 + 18 and by2 > y - 9 - 18:
                    clear = False
                    break
            free += clear
        return free



class Patch:
    """Pin moves on the database, each written to the list of changed pins"""

    def __init__(self, block):
        self.block = block
        self.changes = []
        self.count = 0

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            iterm.disconnect()
        iterm.connect(net)
        self.changes.append((iterm, old.getName() if old is not None else "-", net.getName()))

    def new_net(self, name):
        net = odb.dbNet_create(self.block, "metal_eco_" + name)
        if net is None:
            fail("net metal_eco_%s exists" % name)
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1 final database")
    parser.add_argument("--spef", required=True, help="parasitics of the start database's wires")
    parser.add_argument("--synth", required=True, help="release 1.2 synthesized netlist")
    parser.add_argument("--liberty", required=True, help="glob of the slow-corner Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", required=True, help="list of used spare pins to write")
    parser.add_argument("--nets", required=True, help="nets to route, for the routing stage")
    args = parser.parse_args()

    report = open(args.report, "w")

    def note(line):
        print("metal_patch: " + line, flush=True)
        report.write(line + "\n")

    # Read the database and time it on its routed wires
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/common.tcl")
    design.evalTclString("open_checkpoint %s {SS}" % args.start)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_constraints")
    design.evalTclString("read_spef %s" % args.spef)
    block = design.getBlock()
    timing = Timing(design)
    dbu = block.getDefUnits()

    # Setup slack at every driver, read before any edit
    slacks = {}
    for net in block.getNets():
        values = [timing.getPinSlack(iterm, edge, Timing.Max) for iterm in net.getITerms()
                  if iterm.isOutputSignal() for edge in (Timing.Rise, Timing.Fall)]
        if values:
            slacks[net.getName()] = min(values) * 1e12

    cells = liberty_cells(sorted(glob.glob(args.liberty)))
    netlist = Netlist.from_block(block, cells)
    access = Access(block)
    spares = Spares(block, access)
    patch = Patch(block)

    # Simulate with register accesses to the addresses that the change reads
    simulation = Simulation(netlist, cells, seed=31)
    bias_register_port(simulation)
    state = simulation.flop

    def signal(name):
        return state(name)

    reset = MASK ^ signal("u_reset_sync.stage2_reg")
    perform = signal("u_regs.u_request_sync.stage2_reg") & (MASK ^ signal("u_regs.ack_level_reg")) & (MASK ^ reset)
    write_enable = signal("u_cfg_port.hold_we_reg")
    address = [signal("u_cfg_port.hold_addr[%d]_reg" % k) for k in range(ADDRESS_BITS)]

    def select(value):
        result = MASK
        for k in range(ADDRESS_BITS):
            result &= address[k] if value >> k & 1 else MASK ^ address[k]
        return result

    functions = {
        "write_ctrl": perform & write_enable & select(1),
        "write_err": perform & write_enable & select(6),
        "read_err": perform & (MASK ^ write_enable) & select(6),
        "data_5": signal("u_cfg_port.hold_wdata[5]_reg"),
        "reset": reset,
        "queue_empty": queue_empty(netlist, cells),
    }
    for name in VALIDS:
        functions[name] = signal(name)

    # Find every net that carries each function or its complement
    for net in list(netlist.driver):
        simulation.value(net)
    by_value = {}
    for net, value in simulation.values.items():
        if net in netlist.driver:
            by_value.setdefault(value, []).append(net)
    functions["read"] = perform & (MASK ^ write_enable)
    functions["select_err"] = select(6)
    carriers = {}
    for name, value in functions.items():
        carriers[name] = [(net, True) for net in by_value.get(value, ())]
        carriers[name] += [(net, False) for net in by_value.get(MASK ^ value, ())]
        note("function %s: %d nets carry it (%s)" % (name, len(carriers[name]), ", ".join(
            "%s%s" % ("" if polarity else "~", net) for net, polarity in carriers[name][:6])))

    # Keep taps off the allocation clock gate enables
    enable_cone = fanin_cone(netlist, [netlist.instances[ALLOCATION_GATES % entry][1]["ENA"]
                                       for entry in range(64) if ALLOCATION_GATES % entry in netlist.instances])
    note("allocation clock gate enables: %d nets in their fan-in" % len(enable_cone))

    # Choose the spare flop and the chain flop that it follows
    # The spare flop must share its clock leaf with a chain flop, and goes right behind it on the chain.
    anchor = block.findInst(escape("u_regs.read_data[5]_reg")) or fail("no read data flop 5")
    anchor_x, anchor_y = centre(anchor)
    home = None
    for distance, group_name in sorted((abs(group["x"] - anchor_x) + abs(group["y"] - anchor_y), name)
                                       for name, group in spares.groups.items()):
        flop = spares.groups[group_name]["cells"]["flop0"]
        if not spares.reachable(flop):
            note("%s: a pin of its spare flop has no free M2 track" % group_name)
            continue
        leader = chain_leader(block, flop, slacks)
        if leader is not None:
            home = group_name
            break
        note("%s: no chain flop on the leaf of its spare flop" % group_name)
    if home is None:
        fail("no spare flop shares a clock leaf with a chain flop")
    flop = spares.take(home, "flop")
    leader, follower = leader
    note("CTRL_BUSY flop: %s in %s, %.1f um from %s" % (flop.getName(), home, distance / dbu, anchor.getName()))
    note("scan: behind %s (leaf %s), ahead of %s" % (leader.getName(), flop.findITerm("CLK").getNet().getName(),
                                                       follower.getName()))
    home_x, home_y = spares.groups[home]["x"], spares.groups[home]["y"]

    # Pick a tap for each function near the new logic
    def tap(name):
        choices = []
        for net_name, polarity in carriers[name]:
            net = block.findNet(escape(net_name))
            slack = slacks.get(net.getName(), -1e9)
            if slack < MIN_TAP_SLACK or net_name in enable_cone:
                continue
            driver = netlist.driver[net_name][0]
            buffered = netlist.instances[driver][0].startswith(("BUF", "INV"))
            x, y = nearest_pin(net, home_x, home_y)
            choices.append((not buffered, abs(x - home_x) + abs(y - home_y), net_name, polarity, net, slack, x, y))
        if not choices:
            exceptions.append(name)
            for net_name, polarity in carriers[name]:
                net = block.findNet(escape(net_name))
                slack = slacks.get(net.getName(), -1e9)
                x, y = nearest_pin(net, home_x, home_y)
                choices.append((True, -slack, net_name, polarity, net, slack, x, y))
                note("no tap for %s meets the rule: %s%s has %.1f ps, %s the allocation enables" % (
                    name, "" if polarity else "~", net_name, slack, "feeds" if net_name in enable_cone else
                    "does not feed"))
        if not choices:
            fail("no net carries " + name)
        choices.sort(key=lambda choice: choice[:3])
        unbuffered, _, net_name, polarity, net, slack, x, y = choices[0]
        distance = abs(x - home_x) + abs(y - home_y)
        note("tap %s: %s%s, %s, slack %.1f ps, %.1f um from the home group" % (
            name, "" if polarity else "~", net_name, "driven by its register or logic" if unbuffered else "buffered",
            slack, distance / dbu))
        return Signal(net, polarity, x, y)

    exceptions = []
    logic = Logic(block, spares, patch, note)

    # Build the idle detection from the registered valids and the queue count
    literals = [tap(name) for name in VALIDS] + [tap("queue_empty").inverted()]
    busy = logic.or_tree(literals, home_x, home_y, "not_idle")

    # Set, hold and clear CTRL_BUSY
    busy_n = patch.new_net("ctrl_busy_n")
    patch.connect(flop.findITerm("QN"), busy_n)
    ctrl_busy = Signal(busy_n, False, home_x, home_y)
    clear = logic.and2(tap("write_err"), tap("data_5"), "clear")
    hold = logic.ao22(tap("write_ctrl"), busy, ctrl_busy, clear.inverted(), "hold_n")
    next_state = logic.and2(tap("reset").inverted(), hold, "next")
    patch.connect(flop.findITerm("D"), logic.materialize(next_state, True, "next").net)

    # Join the scan chain behind the leader
    scan_net = leader.findITerm("QN").getNet()
    patch.connect(flop.findITerm("SI"), scan_net)
    patch.connect(flop.findITerm("SE"), leader.findITerm("SE").getNet())
    patch.connect(follower.findITerm("SI"), busy_n)

    # Read CTRL_BUSY back in ERR bit 5
    # The bit joins the register value ahead of the read data mux, at the net of the read cone that carries bit 5
    # of the addressed register. The mux's own path starts at the core reset and has no slack for more stages.
    # Release 1.1 added CTRL bit 5 at the mux's output, so reads of CTRL are left out of the search.
    read_flop = anchor
    value_5 = register_value(netlist, cells, 5)
    point = value_point(netlist, simulation, "u_regs.read_data[5]_reg", value_5, MASK ^ select(1))
    if point is None:
        fail("no net of the read cone of ERR bit 5 carries the register value")
    gate_name, gate_pin, net_name, polarity = point
    note("ERR bit 5: register value on %s%s at %s/%s, slack %.1f ps" % (
        "" if polarity else "~", net_name, gate_name, gate_pin, slacks.get(escape(net_name), float("nan"))))
    read_x, read_y = centre(read_flop)
    value = Signal(block.findNet(escape(net_name)), polarity, read_x, read_y)
    term = logic.and2(tap("select_err"), ctrl_busy, "read_busy", want=False)
    merged = logic.or2(value, term, "read_value_5", want=polarity)
    patch.connect(block.findInst(escape(gate_name)).findITerm(gate_pin), logic.materialize(merged, polarity,
                                                                                            "read_value_5").net)

    # Bypass the revision gate of ID bit 0
    reference = Netlist.from_verilog(args.synth, cells, macro_outputs(netlist))
    reference_simulation = Simulation(reference, cells, seed=31)
    bias_register_port(reference_simulation)
    wanted = reference_simulation.pin("u_regs.read_data[0]_reg", "D")
    id_flop = block.findInst(escape("u_regs.read_data[0]_reg"))
    gate = id_flop.findITerm("D").getNet()
    driver = next(iterm for iterm in gate.getITerms() if iterm.isOutputSignal())
    bypass = [iterm.getNet() for iterm in driver.getInst().getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None
              and simulation.value(plain(iterm.getNet().getName())) == wanted]
    if not bypass:
        fail("no input of %s carries ID bit 0 of release 1.2" % driver.getInst().getName())
    patch.connect(id_flop.findITerm("D"), bypass[0])
    patch.changes.append((driver, gate.getName(), "-"))
    driver.disconnect()
    note("ID bit 0: %s bypassed, read data flop 0 on %s" % (driver.getInst().getName(), bypass[0].getName()))

    # Compare the patched netlist with the release 1.2 synthesis
    patched = Netlist.from_block(block, cells)
    compare(patched, reference, cells, {plain(flop.getName()): "u_regs.error[5]_reg"}, note)

    # List the used spare pins and the nets to route
    used_names = {inst.getName() for inst in spares.used}
    with open(args.spares, "w") as handle:
        handle.write("# Generated by flow/metal_patch.py from %s. Do not edit.\n" % args.start)
        handle.write("cell\tpin\told_net\tnew_net\n")
        for iterm, old_net, new_net in patch.changes:
            if iterm.getInst().getName() in used_names:
                handle.write("%s\t%s\t%s\t%s\n" % (iterm.getInst().getName(), iterm.getMTerm().getName(), old_net,
                                                     new_net))
    plan = route_plan(block, patch, access, note)
    json.dump({"start": args.start, "nets": plan}, open(args.nets, "w"), indent=1, sort_keys=True)

    note("spare cells used: %d in %d groups" % (len(spares.used), len({
        inst.getName().rsplit("_", 1)[0] for inst in spares.used})))
    note("pins moved: %d, nets to route: %d (%d keep their wires)" % (
        len(patch.changes), len(plan), sum(1 for entry in plan.values() if entry["keep_wire"])))
    changed = {old_net for _, old_net, _ in patch.changes} | {new_net for _, _, new_net in patch.changes}
    note("nets whose pins changed: %d" % len(changed - {"-"}))
    for iterm, old_net, new_net in patch.changes:
        report.write("moved\t%s\t%s\t%s\n" % (pin_name(iterm), old_net, new_net))
    report.close()
    odb.write_db(design.getDb(), args.out)
    print("metal_patch: wrote " + args.out)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def nearest_pin(net, x, y):
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return min(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))


def fanin_cone(netlist, nets):
    """Nets from which any of the given nets is reached through logic"""
    cone, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        master, pins = netlist.instances[source[0]]
        if master.startswith(("SDF", "DFF", "ICG", "fake")):
            continue
        for pin, input_net in pins.items():
            if input_net is not None and pin not in netlist.output_pins.get(master, ()):
                stack.append(input_net)
    return cone


def chain_leader(block, spare_flop, slacks):
    """The chain flop on the spare flop's clock leaf whose scan net has the most slack, with its follower"""
    leaf = spare_flop.findITerm("CLK").getNet()
    choices = []
    for iterm in leaf.getITerms():
        inst = iterm.getInst()
        if inst == spare_flop or iterm.getMTerm().getName() != "CLK" or inst.getName().startswith("spare_"):
            continue
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        output = inst.findITerm("QN").getNet()
        if output is None:
            continue
        followers = [load.getInst() for load in output.getITerms()
                     if load.getMTerm().getName() == "SI" and load.getInst().getMaster().getName().startswith("SDF")]
        if len(followers) != 1:
            continue
        choices.append((-slacks.get(output.getName(), -1e9), inst.getName(), inst, followers[0]))
    if not choices:
        return None
    choices.sort(key=lambda choice: choice[:2])
    return choices[0][2], choices[0][3]


def macro_outputs(netlist):
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("fake"):
            outputs[master] = netlist.output_pins[master]
    return outputs


class Signal:
    """A logic value on a net, true or inverted, and the place it is taken from"""

    def __init__(self, net, polarity, x, y):
        self.net = net
        self.polarity = polarity
        self.x = x
        self.y = y

    def inverted(self):
        return Signal(self.net, not self.polarity, self.x, self.y)


class Logic:
    """Gates built from spare cells, each in the free group nearest to its inputs"""

    def __init__(self, block, spares, patch, note):
        self.block = block
        self.spares = spares
        self.patch = patch
        self.note = note
        self.count = 0
        self.inverse = {}

    def gate(self, kind, inputs, label):
        x = sum(signal.x for signal in inputs) / len(inputs)
        y = sum(signal.y for signal in inputs) / len(inputs)
        group = self.spares.nearest(x, y, kind)
        inst = self.spares.take(group, kind)
        self.count += 1
        output = self.patch.new_net("%s_%d" % (label, self.count))
        pins = KINDS[kind][1]
        for pin, signal in zip(pins, inputs):
            self.patch.connect(inst.findITerm(pin), signal.net)
        self.patch.connect(inst.findITerm("Y"), output)
        self.note("gate %s (%s) in %s: %s" % (inst.getName(), label, group, ", ".join(
            "%s=%s" % (pin, signal.net.getName()) for pin, signal in zip(pins, inputs))))
        group_data = self.spares.groups[group]
        return Signal(output, True, group_data["x"], group_data["y"])

    def materialize(self, signal, polarity, label):
        if signal.polarity == polarity:
            return signal
        name = signal.net.getName()
        if name not in self.inverse:
            self.inverse[name] = self.gate("inv", [Signal(signal.net, True, signal.x, signal.y)], label + "_inv")
        output = self.inverse[name]
        return Signal(output.net, polarity, output.x, output.y)

    def and2(self, first, second, label, want=None):
        """AND of two signals; with want, the inputs are matched so that the output has that polarity"""
        if want is not None:
            first = self.materialize(first, not want, label)
            second = self.materialize(second, not want, label)
        elif first.polarity != second.polarity:
            second = self.materialize(second, first.polarity, label)
        if first.polarity:
            output = self.gate("nand", [first, second], label)
            return Signal(output.net, False, output.x, output.y)
        output = self.gate("nor", [first, second], label)
        return Signal(output.net, True, output.x, output.y)

    def or2(self, first, second, label, want=None):
        return self.and2(first.inverted(), second.inverted(), label, None if want is None else not want).inverted()

    def ao22(self, first, second, third, fourth, label):
        inputs = [self.materialize(signal, True, label) for signal in (first, second, third, fourth)]
        output = self.gate("aoi", inputs, label)
        return Signal(output.net, False, output.x, output.y)

    def or_tree(self, literals, x, y, label):
        """OR of the literals, pairing those of one polarity and the nearest first"""
        items = list(literals)
        while len(items) > 1:
            best = None
            for i in range(len(items)):
                for j in range(i + 1, len(items)):
                    a, b = items[i], items[j]
                    cost = (a.polarity != b.polarity, abs(a.x - b.x) + abs(a.y - b.y))
                    if best is None or cost < best[0]:
                        best = (cost, i, j)
            _, i, j = best
            merged = self.or2(items[i], items[j], label)
            items = [item for k, item in enumerate(items) if k not in (i, j)] + [merged]
        return items[0]


def route_plan(block, patch, access, note):
    """Nets whose pins changed: those that only gained pins keep their wires and get a branch"""
    gained, lost = {}, {}
    for iterm, old_net, new_net in patch.changes:
        if new_net != "-":
            gained.setdefault(new_net, []).append(pin_name(iterm))
        if old_net != "-":
            lost.setdefault(old_net, []).append(pin_name(iterm))
    plan = {}
    for name in sorted(set(gained) | set(lost)):
        net = block.findNet(name)
        if net is None:
            continue
        pins = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if len(pins) + len(list(net.getBTerms())) < 2:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            for iterm in pins:
                iterm.disconnect()
            odb.dbNet_destroy(net)
            note("net %s is left with %d pins and is removed with its wire" % (name, len(pins)))
            continue
        if name in lost or net.getWire() is None:
            plan[name] = {"keep_wire": False, "pins": []}
            continue
        added = gained[name]
        boxes = [block.findInst(pin.rsplit("/", 1)[0]).findITerm(pin.rsplit("/", 1)[1]).getBBox() for pin in added]
        x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
        y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
        kept = [iterm for iterm in pins if pin_name(iterm) not in added]
        start = min(kept, key=lambda iterm: (access.free_tracks(iterm) < 3,
                                             abs((iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 - x)
                                             + abs((iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 - y)))
        plan[name] = {"keep_wire": True, "pins": [pin_name(start)] + added}
    return plan


def compare(patched, reference, cells, renamed, note):
    """Next state of every flop, macro and clock gate inputs and outputs, on two stimulus draws"""
    points = []
    for name, (master, pins) in reference.instances.items():
        if master.startswith(("DFF", "SDF")):
            points.append((name, "D"))
        elif master.startswith(("fake", "ICG")):
            points += [(name, pin) for pin in pins if pin not in reference.output_pins.get(master, ())
                       and not pin.endswith("clk") and pin != "CLK"]
    back = {new: old for old, new in renamed.items()}
    missing = [name for name, pin in points if back.get(name, name) not in patched.instances]
    if missing:
        fail("%d points of the synthesis are not in the patched netlist, e.g. %s" % (len(missing), missing[:5]))
    for seed in (41, 42):
        runs = []
        for netlist in (patched, reference):
            simulation = Simulation(netlist, cells, seed)
            bias_register_port(simulation)
            for old, new in renamed.items():
                if old in netlist.instances:
                    simulation.state[old] = simulation.flop(new)
            simulation.values = {}
            runs.append(simulation)
        differ = []
        for name, pin in points:
            if runs[0].pin(back.get(name, name), pin) != runs[1].pin(name, pin):
                differ.append("%s/%s" % (name, pin))
        if differ:
            fail("seed %d: %d points differ from the synthesis, e.g. %s" % (seed, len(differ), differ[:8]))
        note("seed %d: %d flop, macro and clock gate inputs equal the synthesis" % (seed, len(points)))



def bias_register_port(simulation):
    """Register accesses performed in most patterns, to the addresses of ID, CTRL, ERR and STATUS"""
    ones = MASK
    for k in range(3):
        ones &= simulation.random("perform:%d" % k) | simulation.random("perform:%d:b" % k)
    simulation.state["u_regs.u_request_sync.stage2_reg"] = ones
    simulation.state["u_regs.ack_level_reg"] = MASK ^ (simulation.random("ack:0") & simulation.random("ack:1"))
    simulation.state["u_reset_sync.stage2_reg"] = simulation.random("reset:0") | simulation.random("reset:1")
    choice = [simulation.random("address:%d" % k) for k in range(3)]
    for k in range(ADDRESS_BITS):
        value = 0
        for pattern_kind, address in enumerate((0, 1, 6, 7, 1, 6, 6, None)):
            pick = MASK
            for bit in range(3):
                pick &= choice[bit] if pattern_kind >> bit & 1 else MASK ^ choice[bit]
            if address is None:
                value |= pick & simulation.random("address:other:%d" % k)
            elif address >> k & 1:
                value |= pick
        simulation.state["u_cfg_port.hold_addr[%d]_reg" % k] = value
    simulation.values = {}



def forced_read(netlist, cells, address=None):
    """A simulation in which a read is performed, of one address or of the drawn ones

    The read data flops' next state is then the addressed register, which no flop of the register port feeds.
    """
    forced = Simulation(netlist, cells, seed=31)
    bias_register_port(forced)
    forced.state["u_regs.u_request_sync.stage2_reg"] = MASK
    forced.state["u_regs.ack_level_reg"] = 0
    forced.state["u_reset_sync.stage2_reg"] = MASK
    forced.state["u_cfg_port.hold_we_reg"] = 0
    if address is not None:
        for k in range(ADDRESS_BITS):
            forced.state["u_cfg_port.hold_addr[%d]_reg" % k] = MASK if address >> k & 1 else 0
    return forced


def register_value(netlist, cells, bit):
    """Patterns of one bit of the addressed register"""
    return forced_read(netlist, cells).pin("u_regs.read_data[%d]_reg" % bit, "D")


def value_point(netlist, simulation, flop, wanted, care=MASK, depth=4):
    """The gate input nearest to a flop's D that carries a function or its complement where care is set"""
    frontier = [(flop, "D")]
    for _ in range(depth):
        found = []
        following = []
        for inst, pin in frontier:
            net = netlist.instances[inst][1].get(pin)
            if net is None:
                continue
            value = simulation.value(net)
            if not (value ^ wanted) & care or not (value ^ MASK ^ wanted) & care:
                found.append((inst, pin, net, not (value ^ wanted) & care))
                continue
            source = netlist.driver.get(net)
            if source is None:
                continue
            master, pins = netlist.instances[source[0]]
            if master.startswith(("SDF", "DFF", "ICG", "fake")):
                continue
            following += [(source[0], input_pin) for input_pin in sorted(pins)
                          if input_pin not in netlist.output_pins.get(master, ()) and pins[input_pin] is not None]
        if found:
            return sorted(found)[0]
        frontier = following
    return None


def queue_empty(netlist, cells):
    """Patterns in which STATUS reads an empty queue

    The count does not depend on the register port's flops, so the patterns of a forced read of STATUS hold for
    the first simulation too.
    """
    forced = forced_read(netlist, cells, address=7)
    count = 0
    for k in range(6):
        count |= forced.pin("u_regs.read_data[%d]_reg" % k, "D")
    return MASK ^ count


if __name__ == "__main__":
    main()
