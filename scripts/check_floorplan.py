# Floorplan and scan targets

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_figures as figures  # noqa: E402

VALUE_MACROS = ["u_base_val0", "u_base_val1"] + [f"u_t{table}_val{half}" for table in range(1, 5) for half in range(2)]
META_MACROS = [f"u_t{table}_meta" for table in range(1, 5)]
SOUTH_GROUPS = ["bro_", "bfl_", "lkp_", "pred_", "clk", "rst_n", "vfl_", "cmt_", "wb0_", "wb1_"]
NORTH_GROUPS = ["cfg_", "scan_"]
SCAN_CHAINS = 16
CFG_CHAIN = 15
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")


class Report:
    def __init__(self):
        self.problems = []

    def say(self, text):
        print(f"check_floorplan: {text}")

    def fail(self, text):
        self.problems.append(text)
        print(f"check_floorplan: FAIL {text}")


def base_name(name):
    return name.split("[")[0]


def port_group(name, groups):
    for index, prefix in enumerate(groups):
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return index
    return None


def edge_of(box, die):
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


# Outline and utilization
def check_outline(report, block, args):
    die = block.getDieArea()
    width = figures.microns(block, die.dx())
    height = figures.microns(block, die.dy())
    report.say(f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    if abs(width / height - 1.5) > 0.03:
        report.fail(f"outline ratio {width / height:.3f} is not 1.5 with the long edge east-west")

    percent, used, core = figures.utilization(block)
    report.say(f"utilization at floorplan {percent:.2f}% (cells {used['cells']:.1f}, taps {used['taps']:.1f}, "
               f"macros {used['macros']:.1f} um2 over {core:.1f} um2)")
    if used["cells"] <= 0:
        report.fail("the floorplan database holds no standard cells")
    if abs(percent - args.utilization) > args.tolerance:
        report.fail(f"utilization at floorplan {percent:.2f}% is outside {args.utilization:g} +- {args.tolerance:g}")


# Macro row
def find_macros(report, block):
    found = {}
    for inst in block.getInsts():
        if figures.is_macro(inst):
            found[inst.getName()] = inst
    expected = {}
    for name in VALUE_MACROS + META_MACROS:
        master = "fakeregfile_128x64" if name in VALUE_MACROS else "fakeregfile_64x64"
        matches = [inst for key, inst in found.items() if key in (f"{name}.u_macro", f"{name}/u_macro")]
        if len(matches) != 1:
            report.fail(f"macro {name}.u_macro not found")
            continue
        if matches[0].getMaster().getName() != master:
            report.fail(f"{matches[0].getName()} is a {matches[0].getMaster().getName()}, not a {master}")
        expected[name] = matches[0]
    extra = set(found) - {inst.getName() for inst in expected.values()}
    if extra:
        report.fail(f"unexpected macros: {' '.join(sorted(extra))}")
    report.say(f"{len(expected)} of {len(VALUE_MACROS) + len(META_MACROS)} macros found")
    return expected


def check_macro_row(report, block, macros):
    core = block.getCoreArea()
    tops = []
    spans = []
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        tops.append(box.yMax())
        spans.append((box.xMin(), box.xMax(), inst.getName()))
        report.say(f"{inst.getName():24s} {orient:3s} x {figures.microns(block, box.xMin()):8.3f} "
                   f"top {figures.microns(block, box.yMax()):8.3f} {inst.getPlacementStatus()}")
        if orient not in ("R0", "MY"):
            report.fail(f"{inst.getName()} is placed {orient}, not N or FN")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED"):
            report.fail(f"{inst.getName()} is not placed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            report.fail(f"{inst.getName()} is not inside the core")
        if figures.microns(block, core.yMax() - box.yMax()) > 5.0:
            report.fail(f"{inst.getName()} top edge is {figures.microns(block, core.yMax() - box.yMax()):.2f} um "
                        "below the core's north edge")
    # Allow one M4 track between top edges, since origins snap to the track pitch
    if tops and figures.microns(block, max(tops) - min(tops)) > 0.048:
        report.fail(f"macro top edges differ by {figures.microns(block, max(tops) - min(tops)):.3f} um, not one row")
    spans.sort()
    for left, right in zip(spans, spans[1:]):
        if right[0] < left[1]:
            report.fail(f"{left[2]} and {right[2]} overlap")


# Keep-outs
def pin_edge(inst):
    box = inst.getBBox()
    votes = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = edge_of(iterm.getBBox(), box)
        votes[edge] = votes.get(edge, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


def keepout_boxes(block):
    boxes = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        halo = inst.getHalo()
        if halo is not None:
            box = inst.getBBox()
            boxes.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                          box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    return boxes


def covered(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def check_keepouts(report, block, macros, depth_um):
    boxes = keepout_boxes(block)
    depth = int(depth_um * block.getDbUnitsPerMicron())
    for name, inst in sorted(macros.items()):
        edge = pin_edge(inst)
        box = inst.getBBox()
        if edge not in ("west", "east"):
            report.fail(f"{inst.getName()} has its pins on the {edge} edge")
            continue
        if edge == "west":
            strip = (box.xMin() - depth, box.xMin())
        else:
            strip = (box.xMax(), box.xMax() + depth)
        points = [(strip[0] + (strip[1] - strip[0]) * i // 4, box.yMin() + (box.yMax() - box.yMin()) * j // 10)
                  for i in range(1, 4) for j in range(0, 11)]
        missing = sum(1 for x, y in points if not covered(boxes, x, y))
        report.say(f"{inst.getName():24s} pins {edge}, keep-out {depth_um:g} um deep "
                   f"{'covered' if not missing else f'open at {missing} of {len(points)} points'}")
        if missing:
            report.fail(f"{inst.getName()} has no keep-out {depth_um:g} um deep in front of its {edge} pin edge")


# Pins
def read_pin_order(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    order = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in ("south", "north", "east", "west"):
                raise ValueError(f"{path}:{number}: expected 'EDGE PORT', read '{text}'")
            order.setdefault(fields[0], []).append(fields[1])
    return order


def check_pins(report, block, order):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            report.fail(f"port {bterm.getName()} has no pin shape")
            continue
        box = boxes[0]
        layers = {shape.getTechLayer().getName() for shape in boxes}
        if edge_of(box, die) == "south" and layers != {"M5"}:
            report.fail(f"port {bterm.getName()} is on {' '.join(sorted(layers))}, not M5")
        if any(figures.layer_number(name) > 7 for name in layers):
            report.fail(f"port {bterm.getName()} is above M7")
        placed[bterm.getName()] = (edge_of(box, die), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    listed = [port for edge in order for port in order[edge]]
    missing = sorted(set(placed) - set(listed))
    unknown = sorted(set(listed) - set(placed))
    if missing:
        report.fail(f"{len(missing)} ports are not in the pin order file, first {missing[0]}")
    if unknown:
        report.fail(f"{len(unknown)} names in the pin order file are not ports, first {unknown[0]}")

    for edge, ports in sorted(order.items()):
        wrong = [port for port in ports if port in placed and placed[port][0] != edge]
        if wrong:
            report.fail(f"{len(wrong)} ports listed on the {edge} edge lie elsewhere, first {wrong[0]} "
                        f"on the {placed[wrong[0]][0]} edge")
        axis = 1 if edge in ("south", "north") else 2
        present = [port for port in ports if port in placed]
        actual = sorted(present, key=lambda port: placed[port][axis])
        if actual != present:
            first = next(index for index, (a, b) in enumerate(zip(actual, present)) if a != b)
            report.fail(f"{edge} edge order differs from the pin order file at position {first}: "
                        f"{actual[first]} where {present[first]} is listed")
        report.say(f"{edge} edge: {len(present)} ports in the listed order" if actual == present else
                   f"{edge} edge: order differs")

    south = sorted((placed[port][1], port) for port in placed if placed[port][0] == "south")
    groups = [port_group(base_name(port), SOUTH_GROUPS) for _, port in south]
    if None in groups:
        report.fail(f"port {south[groups.index(None)][1]} does not belong on the south edge")
    elif groups != sorted(groups):
        report.fail("south edge groups are not in the order bro, bfl, lkp, pred, clk, rst_n, vfl, cmt, wb0, wb1")
    else:
        report.say(f"south edge: {len(south)} ports, groups in order west to east")
    for port, (edge, _, _) in sorted(placed.items()):
        if port_group(base_name(port), NORTH_GROUPS) is not None and edge != "north":
            report.fail(f"port {port} is on the {edge} edge, not the north edge")
    north = [port for port in placed if placed[port][0] == "north"]
    report.say(f"north edge: {len(north)} ports")
    other = [port for port in placed if placed[port][0] in ("east", "west")]
    if other:
        report.fail(f"{len(other)} ports on the east or west edge, first {other[0]}")


# Routing layers
def check_layers(report, block, settings):
    low = settings.get("min_routing_layer")
    high = settings.get("max_routing_layer")
    report.say(f"signal routing layers {low} to {high}")
    if low is None or high is None:
        report.fail("the flow settings name no signal routing layers")
        return
    if figures.layer_number(low) < 1 or figures.layer_number(high) > 7:
        report.fail(f"signal routing layers {low} to {high} leave M1 to M7")
    clock = settings.get("min_clock_layer")
    if clock is not None and figures.layer_number(clock) > 7:
        report.fail(f"clock layer {clock} is above M7")

    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
                if layer.startswith("M") and figures.layer_number(layer) > 7:
                    report.fail(f"net {net.getName()} is routed on {layer}")
                    break
    report.say(f"{wired} signal nets carry wires")


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm, limit=64):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        if bterms:
            return bterms[0]
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master):
            source = "A"
        elif master.startswith("ICG"):
            source = "CLK"
        else:
            return None
        net = inst.findITerm(source).getNet()
    return None


def scan_sinks(net, seen=None):
    # Follow buffers and inverters to the scan inputs and ports that a net feeds
    seen = seen or set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif PASS_THROUGH.match(master):
            output = [term for term in inst.getITerms() if term.isOutputSignal()]
            if output:
                found.extend(scan_sinks(output[0].getNet(), seen))
    return found


def check_chains(report, block, allow_unstitched, sync_pattern):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    # Spare flops have SE and SI tied low, and join a chain only when an ECO uses them
    spares = [inst for inst in flops if inst.getName().startswith("spare_")]
    flops = [inst for inst in flops if not inst.getName().startswith("spare_")]
    scan = [inst for inst in flops if inst.findITerm("SI") is not None]
    report.say(f"{len(flops)} registers, {len(scan)} scan flops, {len(spares)} spare flops left out")
    if not flops:
        report.fail("the database holds no registers")
        return
    if not scan:
        if allow_unstitched:
            report.say("scan: not yet swapped or stitched at this checkpoint")
        else:
            report.fail("no scan flops: the chains are not stitched")
        return
    plain = [inst for inst in flops if inst.findITerm("SI") is None]
    if plain:
        report.fail(f"{len(plain)} registers are not scan flops, first {plain[0].getName()}")

    # Check every scan enable and clock gate test enable
    scan_names = {inst.getName() for inst in scan}
    enables = [inst.findITerm("SE") for inst in block.getInsts() if inst.findITerm("SE") is not None
               and (inst.getName() in scan_names or inst.getMaster().getName().startswith("ICG"))]
    stray = [iterm.getInst().getName() for iterm in enables if clock_root(iterm) != "scan_en"]
    report.say(f"{len(enables) - len(stray)} of {len(enables)} scan and test enables driven by scan_en")
    if stray:
        report.fail(f"{len(stray)} scan or test enables are not driven by scan_en, first {stray[0]}")

    visited = set()
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None:
            report.fail(f"port scan_in[{chain}] is missing")
            continue
        expected_clock = "cfg_clk" if chain == CFG_CHAIN else "clk"
        sinks = scan_sinks(bterm.getNet())
        length = 0
        end = None
        last = None
        while True:
            if len(sinks) != 1:
                report.fail(f"chain {chain} branches or breaks after {length} flops "
                            f"({len(sinks)} scan sinks)")
                break
            kind, target = sinks[0]
            if kind == "port":
                end = target
                break
            if target.getName() in visited:
                report.fail(f"chain {chain} reaches {target.getName()} a second time")
                break
            visited.add(target.getName())
            length += 1
            last = target
            clock = clock_root(target.findITerm("CLK"))
            if clock != expected_clock:
                report.fail(f"chain {chain} holds {target.getName()} on clock {clock}, not {expected_clock}")
                break
            outputs = [term for term in target.getITerms() if term.isOutputSignal()]
            sinks = [sink for term in outputs for sink in scan_sinks(term.getNet())]
        if end is not None:
            if end != f"scan_out[{chain}]":
                report.fail(f"chain {chain} ends at {end}")
            elif last is not None and sync_pattern.search(last.getName()):
                report.fail(f"chain {chain} ends on synchronizer stage {last.getName()}")
            else:
                report.say(f"chain {chain:2d}: {length:5d} flops on {expected_clock}, scan_in[{chain}] to {end}")
    left = [inst.getName() for inst in scan if inst.getName() not in visited]
    if left:
        report.fail(f"{len(left)} scan flops are on no chain, first {left[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and scan to their targets.")
    parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="database written by the placement stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pins", default="flow/margao_vp.pins")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--unstitched", action="store_true", help="allow a checkpoint before the scan swap")
    parser.add_argument("--sync-stage", default=r"sync\.stage1", help="name pattern of a synchronizer first stage")
    args = parser.parse_args(sys.argv[1:])
    report = Report()

    # Read inputs
    try:
        floorplan = figures.read_block(args.floorplan)
        placed = figures.read_block(args.placed)
        settings = figures.read_settings(args.settings, [
            "min_routing_layer", "max_routing_layer", "min_clock_layer", "macro_keepout"])
        order = read_pin_order(args.pins)
    except (OSError, RuntimeError, ValueError) as error:
        report.say(str(error))
        report.say("FAIL (inputs missing)")
        return 1
    report.say(f"floorplan {args.floorplan}, placed {args.placed}")

    check_outline(report, floorplan, args)
    macros = find_macros(report, placed)
    check_macro_row(report, placed, macros)
    keepout = settings.get("macro_keepout")
    if keepout is None:
        report.fail("the flow settings give no macro_keepout depth")
    else:
        check_keepouts(report, placed, macros, float(keepout))
    check_pins(report, placed, order)
    check_layers(report, placed, settings)
    check_chains(report, placed, args.unstitched, re.compile(args.sync_stage))

    if report.problems:
        report.say(f"FAIL ({len(report.problems)} of the checks above)")
        return 1
    report.say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
