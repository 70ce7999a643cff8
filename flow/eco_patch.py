# Margao-VP release 1.1 functional patch on the release 1.0 database
#
# Run with 'openroad -python'. The points of the patch are found by query on the 1.0 netlist: registers by name,
# and the tag compares and free flags by their function in a simulation of the netlist. The patched netlist is
# then simulated against the 1.1 synthesis, flop by flop, before the database is written.

import argparse
import glob
import os
import sys

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts"))
from eco_netlist import MASK, Netlist, Simulation, liberty_cells, plain  # noqa: E402

TABLES = 4
# The disable flops drive gates across the select and update units: an SDFHx1 there broke the slew limit by 62 ps
DISABLE_FLOP = "SDFHx4_ASAP7_75t_R"
HEAD_ENTRIES_MIN = 2


def fail(message):
    print("eco_patch: " + message)
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    """New cells and nets, and the pins that move onto them"""

    def __init__(self, block, design, report):
        self.block = block
        self.db = block.getDb()
        self.design = design
        self.report = report
        self.added = []
        self.moved_pins = []
        self.count = 0

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail("no master " + name)
        return master

    def inst(self, name):
        inst = self.block.findInst(escape(name))
        if inst is None:
            fail("no instance " + name)
        return inst

    def net_of(self, inst_name, pin):
        iterm = self.inst(inst_name).findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail("%s/%s has no net" % (inst_name, pin))
        return iterm.getNet()

    def new_net(self, name):
        net = odb.dbNet_create(self.block, "eco_net_" + name)
        if net is None:
            fail("net eco_net_%s exists already" % name)
        return net

    def gate(self, master, name, inputs, output_pin="Y"):
        """A new cell driving a new net, with its inputs on existing nets"""
        inst = odb.dbInst_create(self.block, self.master(master), "eco_" + name)
        if inst is None:
            fail("instance eco_%s exists already" % name)
        for pin, net in inputs.items():
            inst.findITerm(pin).connect(net)
        net = self.new_net(name)
        inst.findITerm(output_pin).connect(net)
        self.added.append((inst.getName(), master))
        return net

    def move_pin(self, inst_name, pin, net):
        """Move one input pin of a kept cell onto a new net"""
        iterm = self.inst(inst_name).findITerm(pin)
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        self.moved_pins.append((inst_name, pin, old.getName() if old else "-", net.getName()))

    def move_loads(self, old, new, exclude):
        """Move every load of a net onto a new net, apart from the new cell that reads it"""
        for iterm in list(old.getITerms()):
            if iterm.isOutputSignal() or plain(iterm.getInst().getName()) in exclude:
                continue
            self.move_pin(plain(iterm.getInst().getName()), iterm.getMTerm().getName(), new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.0 final database")
    parser.add_argument("--synth", required=True, help="release 1.1 synthesized netlist")
    parser.add_argument("--liberty", required=True, help="glob of the slow-corner Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the start database's wires")
    args = parser.parse_args()

    report = open(args.report, "w")

    def note(line):
        print("eco_patch: " + line)
        report.write(line + "\n")

    # Read the database and time it with the parasitics of its routed wires
    # The routing stage's SPEF holds the wires of the final database: the ECO of release 1.0 swapped flavours
    # only, and the via trim touched the grid alone.
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/common.tcl")
    design.evalTclString("open_checkpoint %s {SS}" % args.start)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("read_constraints")
    design.evalTclString("read_spef %s" % args.spef)
    block = design.getBlock()
    timing = Timing(design)
    patch = Patch(block, design, report)

    # Setup slack at every driver, read before any edit
    slacks = driver_slacks(block, timing)

    # Remove the fill
    fill_masters = set(design.evalTclString("return $fill_cells").split())
    fill = [inst for inst in block.getInsts() if inst.getMaster().getName() in fill_masters]
    for inst in fill:
        odb.dbInst_destroy(inst)
    note("fill cells removed: %d" % len(fill))

    cells = liberty_cells(sorted(glob.glob(args.liberty)))
    netlist = Netlist.from_block(block, cells)

    # Stimulus that reaches the tag matches and single head entries
    simulation = Simulation(netlist, cells, seed=11)
    bias(simulation)
    for net in list(netlist.driver):
        simulation.value(net)

    # Registers and ports the patch starts from
    # Registers are tapped on the copy of their output with the most slack, so that the new loads stay off the
    # paths of release 1.0. The core reset's QN drives a tree of buffers across the die.
    def qn(name):
        net = quiet_copy(block, patch.net_of(name, "QN"), slacks)
        note("tap: %s/QN on net %s, slack %.1f ps" % (name, plain(net.getName()), slacks.get(plain(net.getName()), 0)))
        return net

    request_n = qn("u_regs.u_request_sync.stage2_reg")
    ack_n = qn("u_regs.ack_level_reg")
    reset = qn("u_reset_sync.stage2_reg")
    we_n = qn("u_cfg_port.hold_we_reg")
    address_n = [qn("u_cfg_port.hold_addr[%d]_reg" % k) for k in range(8)]
    data_n = [qn("u_cfg_port.hold_wdata[%d]_reg" % (3 + k)) for k in range(TABLES)]

    # Decode the register accesses
    # perform = request & ~ack & ~reset, as the read data and the control flops see it
    ack = patch.gate("INVx1_ASAP7_75t_R", "ack_level", {"A": ack_n})
    perform = patch.gate("NOR3x1_ASAP7_75t_R", "perform", {"A": request_n, "B": ack, "C": reset})
    upper_n = patch.gate("NAND2x1_ASAP7_75t_R", "address_upper_n", {
        "A": patch.gate("AND4x1_ASAP7_75t_R", "address_7_4_zero", {
            "A": address_n[4], "B": address_n[5], "C": address_n[6], "D": address_n[7]}),
        "B": patch.gate("AND3x1_ASAP7_75t_R", "address_3_1_zero", {
            "A": address_n[1], "B": address_n[2], "C": address_n[3]})})
    read = patch.gate("AND2x2_ASAP7_75t_R", "read", {"A": perform, "B": we_n})
    write_n = patch.gate("NAND2x1_ASAP7_75t_R", "write_n", {
        "A": perform, "B": patch.gate("INVx1_ASAP7_75t_R", "hold_we", {"A": we_n})})
    select_id_n = patch.gate("OR2x2_ASAP7_75t_R", "select_id_n", {
        "A": upper_n, "B": patch.gate("INVx1_ASAP7_75t_R", "address_0", {"A": address_n[0]})})
    select_ctrl_n = patch.gate("OR2x2_ASAP7_75t_R", "select_ctrl_n", {"A": upper_n, "B": address_n[0]})
    read_id = patch.gate("NOR2x1_ASAP7_75t_R", "read_id", {
        "A": patch.gate("INVx1_ASAP7_75t_R", "read_n", {"A": read}), "B": select_id_n})
    read_id_n = patch.gate("INVx1_ASAP7_75t_R", "read_id_n", {"A": read_id})
    read_ctrl_n = patch.gate("NAND2x1_ASAP7_75t_R", "read_ctrl_n", {
        "A": read, "B": patch.gate("INVx1_ASAP7_75t_R", "select_ctrl", {"A": select_ctrl_n})})
    write_ctrl = patch.gate("NOR2x1_ASAP7_75t_R", "write_ctrl", {"A": write_n, "B": select_ctrl_n})
    write_ctrl_n = patch.gate("INVx1_ASAP7_75t_R", "write_ctrl_n", {"A": write_ctrl})

    # Table disable flops of CTRL, cleared by the core reset
    scan_enable = patch.net_of("u_regs.track_enable_reg", "SE")
    disable_n = []
    disable = []
    for k in range(TABLES):
        name = "u_regs.table_disable[%d]_reg" % k
        flop = odb.dbInst_create(block, patch.master(DISABLE_FLOP), escape(name))
        q_n = patch.new_net("table_disable_n_%d" % k)
        flop.findITerm("QN").connect(q_n)
        flop.findITerm("SE").connect(scan_enable)
        hold_n = patch.gate("AO22x1_ASAP7_75t_R", "table_disable_hold_n_%d" % k, {
            "A1": write_ctrl, "A2": data_n[k], "B1": write_ctrl_n, "B2": q_n})
        flop.findITerm("D").connect(patch.gate("NOR2x1_ASAP7_75t_R", "table_disable_next_%d" % k, {
            "A": hold_n, "B": reset}))
        patch.added.append((flop.getName(), flop.getMaster().getName()))
        disable_n.append(q_n)
        disable.append(patch.gate("INVx2_ASAP7_75t_R", "table_disable_%d" % k, {"A": q_n}))
    new_flops = ["u_regs.table_disable[%d]_reg" % k for k in range(TABLES)]

    # Read back CTRL bits 3 to 6 and the new ID revision
    for k in range(TABLES):
        flop = "u_regs.read_data[%d]_reg" % (3 + k)
        old = patch.net_of(flop, "D")
        term = patch.gate("NOR2x1_ASAP7_75t_R", "read_ctrl_%d" % (3 + k), {"A": read_ctrl_n, "B": disable_n[k]})
        patch.move_pin(flop, "D", patch.gate("OR2x2_ASAP7_75t_R", "read_data_next_%d" % (3 + k), {
            "A": old, "B": term}))
    old = patch.net_of("u_regs.read_data[0]_reg", "D")
    patch.move_pin("u_regs.read_data[0]_reg", "D", patch.gate("AND2x2_ASAP7_75t_R", "read_data_next_0", {
        "A": old, "B": read_id_n}))
    old = patch.net_of("u_regs.read_data[1]_reg", "D")
    patch.move_pin("u_regs.read_data[1]_reg", "D", patch.gate("OR2x2_ASAP7_75t_R", "read_data_next_1", {
        "A": old, "B": read_id}))

    # Lookup disables, registered in L1 beside each table's tag
    lookup_enable = []
    lookup_disable = []
    for t in range(TABLES):
        name = "u_select.l2_table_disable[%d]_reg" % t
        reference = "u_select.l2_table_tag[%d]_reg" % (12 * t)
        flop = odb.dbInst_create(block, patch.master(DISABLE_FLOP), escape(name))
        q_n = patch.new_net("l2_table_enable_%d" % t)
        flop.findITerm("QN").connect(q_n)
        flop.findITerm("SE").connect(patch.net_of(reference, "SE"))
        flop.findITerm("D").connect(disable[t])
        patch.added.append((flop.getName(), flop.getMaster().getName()))
        lookup_enable.append(q_n)
        lookup_disable.append(None)
        new_flops.append(name)

    # Force a miss into each copy of each tag compare, at its input with the most slack
    for t in range(TABLES):
        points = compare_points(simulation, netlist, slacks, t, note)
        for number, (net_name, constant, slack) in enumerate(points):
            net = block.findNet(escape(net_name)) or fail("no net " + net_name)
            if constant == 0:
                gated = patch.gate("AND2x2_ASAP7_75t_SL", "hit_enable_%d_%d" % (t, number), {
                    "A": net, "B": lookup_enable[t]})
            else:
                if lookup_disable[t] is None:
                    lookup_disable[t] = patch.gate("INVx1_ASAP7_75t_R", "l2_table_disable_%d" % t, {
                        "A": lookup_enable[t]})
                gated = patch.gate("OR2x2_ASAP7_75t_SL", "hit_enable_%d_%d" % (t, number), {
                    "A": net, "B": lookup_disable[t]})
            patch.move_loads(net, gated, exclude={"eco_hit_enable_%d_%d" % (t, number)})
            note("table %d compare: net %s held at %d when disabled, slack %.1f ps" % (t + 1, net_name, constant,
                                                                                      slack))

    # Ignore a disabled table's saved useful bit
    # Each free flag is held at 0 at the point of its own cone with the most slack.
    for t in range(TABLES):
        for number, (net_name, polarity) in enumerate(free_points(simulation, netlist, t)):
            point, constant, slack = exclusive_point(simulation, netlist, slacks, net_name, 0 if polarity else MASK)
            gate_point(patch, block, point, constant, disable_n[t], disable[t], "free_enable_%d_%d" % (t, number))
            note("table %d free flag: net %s (%s), held at net %s, slack %.1f ps" % (
                t + 1, net_name, "true" if polarity else "inverted", point, slack))

    # Never write a disabled table
    # The next state of each write register is held at 0 at the point of its own cone with the most slack.
    netlist = Netlist.from_block(block, cells)
    simulation = Simulation(netlist, cells, seed=12)
    bias(simulation)
    for t in range(TABLES):
        targets = []
        for register in ("c2_meta_write", "c2_table_reset", "c2_write_confidence", "c2_provider_update"):
            flop = "u_update.%s[%d]_reg" % (register, t)
            target = netlist.instances[flop][1]["D"]
            if netlist.loads.get(target) == [(flop, "D")]:
                targets.append(target)
                continue
            old = patch.net_of(flop, "D")
            patch.move_pin(flop, "D", patch.gate("AND2x2_ASAP7_75t_SL", "%s_enable_%d" % (register, t), {
                "A": old, "B": disable_n[t]}))
            note("%s: next state held at its pin" % flop)
        for number, (point, constant, slack, reach) in enumerate(group_points(simulation, netlist, slacks, targets)):
            gate_point(patch, block, point, constant, disable_n[t], disable[t], "write_enable_%d_%d" % (t, number))
            note("table %d writes: %s held at %d for %s, slack %.1f ps" % (
                t + 1, point, constant, " ".join(sorted(reach)), slack))

    # Stitch the new flops into the scan chain ahead of a kept flop of the same clock
    stitch(patch, new_flops, note)

    # Compare every flop, macro input, clock gate enable and output with the 1.1 synthesis
    patched = Netlist.from_block(block, cells)
    macro_outputs = {}
    for name, (master, pins) in patched.instances.items():
        if master.startswith("fake"):
            macro_outputs[master] = patched.output_pins[master]
    reference = Netlist.from_verilog(args.synth, cells, macro_outputs)
    compare(patched, reference, cells, note)

    note("cells added: %d" % len(patch.added))
    note("kept cell pins moved: %d" % len(patch.moved_pins))
    for name, master in patch.added:
        report.write("added\t%s\t%s\n" % (name, master))
    for inst, pin, old, new in patch.moved_pins:
        report.write("moved\t%s/%s\t%s\t%s\n" % (inst, pin, old, new))
    report.close()
    odb.write_db(design.getDb(), args.out)
    print("eco_patch: wrote " + args.out)


def bias(simulation):
    """Tags that match their slot in about half of the patterns, and sparse head selects"""
    netlist = simulation.netlist
    for t in range(TABLES):
        index = [simulation.flop("u_select.l2_table_index[%d]_reg" % (8 * t + k)) for k in range(2)]
        meta = "u_t%d_meta.u_macro" % (t + 1)
        match = simulation.random("match:%d" % t)
        for bit in range(12):
            slot = 0
            for row in range(4):
                select = (index[0] if row & 1 else MASK ^ index[0]) & (index[1] if row & 2 else MASK ^ index[1])
                slot |= select & simulation.pin(meta, "rdata_out[%d]" % (16 * row + 4 + bit))
            other = simulation.random("tag:%d:%d" % (t, bit))
            simulation.state["u_select.l2_table_tag[%d]_reg" % (12 * t + bit)] = (slot & match) | (other & ~match & MASK)
    for entry in range(64):
        name = "u_vq.head_select[%d]_reg" % entry
        if name in netlist.instances:
            value = MASK
            for k in range(5):
                value &= simulation.random("head:%d:%d" % (entry, k))
            simulation.state[name] = value
    simulation.values = {}


def compare_region(netlist, t):
    """Nets computed only from table t's lookup tag, index and metadata, and the compare's starting points"""
    starts = {"u_select.l2_table_tag[%d]_reg" % (12 * t + bit) for bit in range(12)}
    starts |= {"u_select.l2_table_index[%d]_reg" % (8 * t + k) for k in range(2)}
    meta = "u_t%d_meta.u_macro" % (t + 1)
    start_nets = set()
    for name in starts:
        start_nets |= {net for pin, net in netlist.instances[name][1].items() if pin in ("QN", "Q") and net}
    start_nets |= {net for pin, net in netlist.instances[meta][1].items() if pin.startswith("rdata_out") and net}
    region = set(start_nets)
    frontier = list(start_nets)
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads.get(net, ()):
            master, pins = netlist.instances[name]
            if master.startswith(("SDF", "DFF", "fake", "ICG")):
                continue
            inputs = [n for p, n in pins.items() if n and p not in netlist.output_pins[master]]
            if all(n in region for n in inputs):
                for output in netlist.output_pins[master]:
                    target = pins.get(output)
                    if target and target not in region:
                        region.add(target)
                        frontier.append(target)
    return region - start_nets, start_nets


def compare_points(simulation, netlist, slacks, t, note):
    """Nets inside table t's compare that force every copy of its result to a miss, one per copy"""
    region, starts = compare_region(netlist, t)
    index = [simulation.flop("u_select.l2_table_index[%d]_reg" % (8 * t + k)) for k in range(2)]
    equal = MASK
    meta = "u_t%d_meta.u_macro" % (t + 1)
    for bit in range(12):
        slot = 0
        for row in range(4):
            select = (index[0] if row & 1 else MASK ^ index[0]) & (index[1] if row & 2 else MASK ^ index[1])
            slot |= select & simulation.pin(meta, "rdata_out[%d]" % (16 * row + 4 + bit))
        tag = simulation.flop("u_select.l2_table_tag[%d]_reg" % (12 * t + bit))
        equal &= MASK ^ (slot ^ tag)
    if equal in (0, MASK):
        fail("table %d: the stimulus never or always matches" % (t + 1))

    # Tag bits that reach each net of the region
    tags = {}
    for bit in range(12):
        pins = netlist.instances["u_select.l2_table_tag[%d]_reg" % (12 * t + bit)][1]
        for start in (n for p, n in pins.items() if p in ("QN", "Q") and n):
            for net in simulation.fanout(start, region):
                tags.setdefault(net, set()).add(bit)

    # Metadata bits that reach each net
    read = set()
    for net in starts:
        if netlist.driver.get(net, ("",))[0] == meta:
            read |= simulation.fanout(net, region)

    # Each net's value when the tags miss: tag bit 0 set against the slot in every pattern
    slot = 0
    for row in range(4):
        select = (index[0] if row & 1 else MASK ^ index[0]) & (index[1] if row & 2 else MASK ^ index[1])
        slot |= select & simulation.pin(meta, "rdata_out[%d]" % (16 * row + 4))
    first = netlist.instances["u_select.l2_table_tag[%d]_reg" % (12 * t)][1]
    miss = dict(simulation.values)
    for pin, net in first.items():
        if pin in ("QN", "Q") and net:
            for target in simulation.fanout(net, region):
                miss.pop(target, None)
            miss[net] = slot if pin == "QN" else MASK ^ slot

    # Results: nets that leave the region and follow the compare
    # Slot bits that no tag reaches (confidence and useful), and tags that no slot reaches, leave it too.
    results = {}
    for net in sorted(region):
        leaves = any(any(pins.get(o) not in region for o in netlist.output_pins[master])
                     for master, pins in (netlist.instances[name] for name, pin in netlist.loads.get(net, ())))
        if not leaves or not tags.get(net) or net not in read:
            continue
        if len(tags[net]) < 12:
            fail("table %d: net %s leaves the compare with only tag bits %s" % (t + 1, net, sorted(tags[net])))
        missed = simulation.value(net, miss)
        if missed == simulation.values[net]:
            fail("table %d: net %s leaves the compare but does not follow it" % (t + 1, net))
        results[net] = missed
    if not results:
        fail("table %d: no compare result found" % (t + 1))

    # Candidates: nets whose constant value gives every result they reach its value on a miss
    candidates = []
    for net in sorted(region):
        reach = [r for r in simulation.fanout(net, region) | {net} if r in results]
        if not reach:
            continue
        for constant in (0, 1):
            values = simulation.forced(net, constant, region)
            if all(simulation.value(r, values) == results[r] for r in reach):
                candidates.append((slacks.get(net, -1e9), net, constant, set(reach)))
                break
    candidates.sort(key=lambda c: (-c[0], c[1]))

    # Cover every result, taking the points with the most slack first
    points, covered = [], set()
    for slack, net, constant, reach in candidates:
        if reach - covered and not any(r in simulation.fanout(p, region) | {p} for p, _, _ in points for r in [net]):
            points.append((net, constant, slack))
            covered |= reach
        if covered == set(results):
            break
    if covered != set(results):
        fail("table %d: results %s have no point that forces a miss" % (t + 1, sorted(set(results) - covered)))
    note("table %d compare: %d nets, %d results, %d points" % (t + 1, len(region), len(results), len(points)))
    return points


def driver_slacks(block, timing):
    """Worst setup slack at the driver of every net and at every input pin, in ps"""
    slacks = {}
    for net in block.getNets():
        values = [timing.getPinSlack(iterm, edge, Timing.Max) for iterm in net.getITerms() if iterm.isOutputSignal()
                  for edge in (Timing.Rise, Timing.Fall)]
        if values:
            slacks[plain(net.getName())] = min(values) * 1e12
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                values = [timing.getPinSlack(iterm, edge, Timing.Max) for edge in (Timing.Rise, Timing.Fall)]
                slacks["%s/%s" % (plain(iterm.getInst().getName()), iterm.getMTerm().getName())] = min(values) * 1e12
    return slacks


def quiet_copy(block, net, slacks):
    """The net or a buffered copy of it, whichever has the most slack"""
    best = net
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if slacks.get(plain(current.getName()), -1e9) > slacks.get(plain(best.getName()), -1e9):
            best = current
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None:
                    frontier.append(output.getNet())
    return best


def exclusive_cone(netlist, target, depth=6):
    """Nets whose every load leads only to the target net"""
    cone = {target}
    frontier = [target]
    for level in range(depth):
        grown = []
        for net in frontier:
            source = netlist.driver.get(net)
            if source is None:
                continue
            master, pins = netlist.instances[source[0]]
            if master.startswith(("SDF", "DFF", "ICG", "fake")):
                continue
            for pin, candidate in sorted(pins.items()):
                if not candidate or pin in netlist.output_pins[master] or candidate in cone:
                    continue
                loads = netlist.loads.get(candidate, [])
                outputs = [netlist.instances[name][1].get(o) for name, _ in loads
                           for o in netlist.output_pins[netlist.instances[name][0]]]
                if loads and all(o in cone for o in outputs) and len(outputs) == len(loads):
                    cone.add(candidate)
                    grown.append(candidate)
        frontier = grown
    return cone


def exclusive_point(simulation, netlist, slacks, target, wanted):
    """The net of the target's own cone, with the most slack, whose constant value forces the target to 'wanted'"""
    cone = exclusive_cone(netlist, target)
    candidates = []
    for net in sorted(cone):
        for constant in (0, 1):
            values = simulation.forced(net, constant, cone)
            if simulation.value(target, values) == wanted:
                candidates.append((slacks.get(net, -1e9), net, constant))
                break
    if not candidates:
        fail("no net of the cone of %s forces it to %s" % (target, "1" if wanted else "0"))
    slack, net, constant = max(candidates, key=lambda c: (c[0], c[1]))
    return net, constant, slack


def group_points(simulation, netlist, slacks, targets):
    """Points whose every load leads only to the targets, and whose constant value forces each target it reaches
    to 0, covering every target with the most slack first

    A point is a net of the targets' own cones, or an input pin there whose net also feeds other logic: a gate on
    that pin alone leaves the other loads as they are.
    """
    cone = set()
    for target in targets:
        cone |= exclusive_cone(netlist, target)
    candidates = []
    for net in sorted(cone):
        reach = {t for t in simulation.fanout(net, cone) | {net} if t in targets}
        source = netlist.driver.get(net)
        if not reach:
            continue
        for constant in (0, 1):
            values = simulation.forced(net, constant, cone)
            if all(simulation.value(t, values) == 0 for t in reach):
                candidates.append((slacks.get(net, -1e9), net, constant, reach))
                break
        if source is None or netlist.instances[source[0]][0].startswith(("SDF", "DFF", "ICG", "fake")):
            continue
        master, pins = netlist.instances[source[0]]
        for pin, shared in sorted(pins.items()):
            if shared is None or shared in cone or pin in netlist.output_pins[master]:
                continue
            for constant in (0, 1):
                values = simulation.forced_pin(source[0], pin, constant, cone)
                if all(simulation.value(t, values) == 0 for t in reach):
                    name = "%s/%s" % (source[0], pin)
                    candidates.append((slacks.get(name, -1e9), name, constant, reach))
                    break
    candidates.sort(key=lambda c: (-c[0], c[1]))
    points, covered = [], set()
    for slack, point, constant, reach in candidates:
        if reach - covered:
            points.append((point, constant, slack, reach))
            covered |= reach
    if covered != set(targets):
        fail("targets %s have no point that forces them to 0" % sorted(set(targets) - covered))
    return points


def gate_point(patch, block, point, constant, enable, disable, name):
    """Hold a net, or one gate's input pin, at its constant while the table is disabled"""
    inst, _, pin = point.rpartition("/")
    net = patch.net_of(inst, pin) if inst else block.findNet(escape(point)) or fail("no net " + point)
    if constant == 0:
        gated = patch.gate("AND2x2_ASAP7_75t_SL", name, {"A": net, "B": enable})
    else:
        gated = patch.gate("OR2x2_ASAP7_75t_SL", name, {"A": net, "B": disable})
    if inst:
        patch.move_pin(inst, pin, gated)
    else:
        patch.move_loads(net, gated, exclude={"eco_" + name})


def free_points(simulation, netlist, t):
    """Nets that carry table t's free flag (later than the provider, useful bit 0), where the flag is first formed"""
    provider = [0, 0, 0]
    useful = 0
    entries = 0
    while "u_vq.head_select[%d]_reg" % entries in netlist.instances:
        select = simulation.flop("u_vq.head_select[%d]_reg" % entries)
        for bit in range(3):
            provider[bit] |= select & simulation.flop("u_vq.entry[%d].provider_q[%d]_reg" % (entries, bit))
        useful |= select & simulation.flop("u_vq.entry[%d].useful_q[%d]_reg" % (entries, t))
        entries += 1
    if entries < HEAD_ENTRIES_MIN:
        fail("no queue entries found")
    later = 0
    for value in range(t + 1):
        select = MASK
        for bit in range(3):
            select &= provider[bit] if (value >> bit) & 1 else MASK ^ provider[bit]
        later |= select
    free = later & ~useful & MASK
    if free in (0, MASK):
        fail("table %d: the stimulus never or always gives a free flag" % (t + 1))
    carriers = {net: value == free for net, value in simulation.values.items() if value in (free, MASK ^ free)}
    points = []
    for net, polarity in sorted(carriers.items()):
        source = netlist.driver.get(net)
        if source is None:
            continue
        master, pins = netlist.instances[source[0]]
        if any(n in carriers for p, n in pins.items() if n and p not in netlist.output_pins[master]):
            continue
        points.append((net, polarity))
    if not points:
        fail("table %d: no net carries the free flag" % (t + 1))
    return points


def stitch(patch, new_flops, note):
    for name in new_flops:
        reference = patch.inst("u_regs.track_enable_reg" if name.startswith("u_regs") else
                               name.replace("l2_table_disable[", "l2_table_tag[").replace("]_reg", "]_reg"))
        flop = patch.inst(name)
        ahead = reference.findITerm("SI").getNet()
        flop.findITerm("SI").connect(ahead)
        patch.move_pin(reference.getName().replace("\\", ""), "SI", flop.findITerm("QN").getNet())
        note("scan: %s stitched ahead of %s" % (name, reference.getName().replace("\\", "")))


def compare(patched, reference, cells, note):
    """Next state of every flop, macro and clock gate inputs and outputs, on two stimulus draws"""
    points = []
    for name, (master, pins) in reference.instances.items():
        if master.startswith(("DFF", "SDF")):
            points.append((name, "D"))
        elif master.startswith(("fake", "ICG")):
            points += [(name, pin) for pin in pins if pin not in reference.output_pins.get(master, ())
                       and not pin.endswith("clk") and pin not in ("CLK",)]
    missing = [name for name, pin in points if name not in patched.instances]
    if missing:
        fail("%d points of the synthesis are not in the patched netlist, e.g. %s" % (len(missing), missing[:5]))
    for seed in (21, 22):
        runs = []
        for netlist in (patched, reference):
            simulation = Simulation(netlist, cells, seed)
            bias(simulation) if "u_vq.head_select[0]_reg" in netlist.instances else None
            runs.append(simulation)
        differ = []
        for name, pin in points:
            a = runs[0].pin(name, pin)
            b = runs[1].pin(name, pin)
            if a != b:
                differ.append("%s/%s" % (name, pin))
        if differ:
            fail("seed %d: %d points differ from the synthesis, e.g. %s" % (seed, len(differ), differ[:8]))
        note("seed %d: %d flop, macro and clock gate inputs equal the synthesis" % (seed, len(points)))


if __name__ == "__main__":
    main()
