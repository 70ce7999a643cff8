# Scan chain table

import argparse
import hashlib
import os
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHECK_LINE = re.compile(r"^check_scan: chain\s+(\d+):\s+(\d+) flops,\s+(\d+) inversions \(parity (\d)\), "
                        r"clock (\S+), (\S+)$")


class Failure(Exception):
    pass


def say(message):
    print(f"scan_chains: {message}", flush=True)


def bus_ports(block, name):
    # Return the bits of a bus port by index
    bits = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            bits[int(match.group(1))] = bterm
    if not bits or sorted(bits) != list(range(len(bits))):
        raise Failure(f"{name} has bits {sorted(bits)}, not 0 to {len(bits) - 1}")
    return bits


def next_stops(net):
    # Find the scan inputs and scan_out ports that a net reaches through buffers and inverters
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out[") and bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append((iterm, inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    stack.append((output, inversions + bool(INVERTER.match(master))))
    return found


def clock_root(iterm):
    # Walk back from a clock pin through buffers, inverters and clock gates to the port
    inversions = 0
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return None, inversions
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inversions
        driver = net.getFirstOutput()
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            inversions += bool(INVERTER.match(master))
            net = inst.findITerm("A").getNet()
        else:
            return f"{master} {inst.getName()}", inversions
    return None, inversions


def trace(block, index, scan_in, scan_out):
    # Follow one chain from its scan input to its scan output
    flops = []
    visited = set()
    inverters = 0
    net = scan_in.getNet()
    if net is None:
        raise Failure(f"{scan_in.getName()} is not connected")
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            where = flops[-1].getName() if flops else scan_in.getName()
            raise Failure(f"chain {index} has {len(stops)} next stops after {where}")
        stop, inversions = stops[0]
        inverters += inversions
        if isinstance(stop, type(scan_in)):
            if stop.getName() != scan_out.getName():
                raise Failure(f"chain {index} ends at {stop.getName()}, not {scan_out.getName()}")
            return flops, inverters
        inst = stop.getInst()
        if inst.getName() in visited:
            raise Failure(f"chain {index} loops back to {inst.getName()}")
        visited.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            raise Failure(f"{inst.getName()} has no QN connection")


def write_table(args):
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.database)
    if database is None or database.getChip() is None:
        raise Failure(f"{args.database} holds no block")
    block = database.getChip().getBlock()
    inputs = bus_ports(block, "scan_in")
    outputs = bus_ports(block, "scan_out")
    if len(inputs) != len(outputs):
        raise Failure(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs")
    digest = hashlib.sha256(open(args.database, "rb").read()).hexdigest()

    # Trace every chain and its clock
    rows = []
    order = []
    on_chain = set()
    for index in range(len(inputs)):
        flops, inverters = trace(block, index, inputs[index], outputs[index])
        if not flops:
            raise Failure(f"chain {index} holds no flop")
        clocks = set()
        for inst in flops:
            master = inst.getMaster().getName()
            if not master.startswith("SDFH"):
                raise Failure(f"{inst.getName()} on chain {index} is a {master}, not a rising-edge SDFH")
            clocks.add(clock_root(inst.findITerm("CLK")))
        if len(clocks) != 1:
            raise Failure(f"chain {index} has flops on clocks {sorted(map(str, clocks))}")
        clock, clock_inversions = clocks.pop()
        if clock is None or clock_inversions % 2:
            raise Failure(f"chain {index} is clocked from {clock}, {clock_inversions} inversions on the way")
        names = [inst.getName().replace("\\", "") for inst in flops]
        doubled = on_chain.intersection(names)
        if doubled:
            raise Failure(f"chain {index} shares {len(doubled)} flops with another chain")
        on_chain.update(names)
        parity = (len(flops) + inverters) % 2
        rows.append((index, clock, inputs[index].getName(), outputs[index].getName(), len(flops), inverters, parity,
                     names[0], names[-1]))
        order += [(index, position, name) for position, name in enumerate(names, 1)]
        say(f"chain {index:2d}: {len(flops)} flops on {clock}, {inverters} inverters, parity {parity}")

    # Every scan flop sits on one chain, apart from the spare flops, which join one only when an ECO uses them
    scan_flops = {inst.getName().replace("\\", "") for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    if scan_flops - spares != on_chain:
        raise Failure(f"{len(scan_flops - spares - on_chain)} scan flops are on no chain")
    if spares & on_chain:
        raise Failure(f"{len(spares & on_chain)} spare flops are on a chain")
    say(f"{len(spares)} spare flops on no chain")

    # Write the table and the shift order
    # Names are written as the netlist and the timer give them, without the database's escapes.
    header = f"# Generated by scripts/scan_chains.py from {args.database} (sha256 {digest}). Do not edit."
    with open(args.table, "w") as handle:
        handle.write(header + "\n")
        handle.write("chain\tclock\tscan_in\tscan_out\tlength\tinverters\tparity\tfirst\tlast\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    with open(args.order, "w") as handle:
        handle.write(header + "\n")
        handle.write("# chain instance, in shift order from scan_in to scan_out\n")
        for index, _, name in order:
            handle.write(f"{index} {name}\n")
    say(f"{len(rows)} chains, {len(on_chain)} flops written to {args.table} and {args.order}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# Generated by"):
        raise Failure(f"{path} has no header")
    columns = lines[1].split("\t")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(columns, fields))
        rows[int(row["chain"])] = row
    return rows


def compare(args):
    # Hold the table to the chains that check_scan.py traced and shifted
    rows = read_table(args.table)
    traced = {}
    shifted = {}
    passed = False
    for line in open(args.log).read().splitlines():
        line = line.strip()
        match = CHECK_LINE.match(line)
        if match:
            chain, length, inversions, parity, clock, state = match.groups()
            traced[int(chain)] = (int(length), int(inversions) - int(length), int(parity), clock, state)
        match = re.match(r"^check_scan: chain\s+(\d+): pattern out after exactly (\d+) cycles, parity (\d)$", line)
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if line.startswith("check_scan: PASS "):
            passed = True
    if not passed:
        raise Failure(f"check_scan.py did not pass, see {args.log}")
    if sorted(traced) != sorted(rows) or sorted(shifted) != sorted(rows):
        raise Failure(f"the table has chains {sorted(rows)}, check_scan.py traced {sorted(traced)} "
                      f"and shifted {sorted(shifted)}")
    problems = 0
    for chain, row in sorted(rows.items()):
        ours = (int(row["length"]), int(row["inverters"]), int(row["parity"]), row["clock"], "ok")
        if traced[chain] != ours or shifted[chain] != (ours[0], ours[2]):
            say(f"chain {chain}: the table gives {ours[:4]}, check_scan.py traced {traced[chain][:4]} "
                f"and shifted {shifted[chain]}")
            problems += 1
    if problems:
        raise Failure(f"{problems} chains differ from check_scan.py")
    total = sum(int(row["length"]) for row in rows.values())
    say(f"{len(rows)} chains, {total} flops, lengths, clocks and parities agree with check_scan.py")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of a final database, or compare it")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="trace the chains in the database (run in openroad -python)")
    table.add_argument("database")
    table.add_argument("--table", required=True, help="chain table to write")
    table.add_argument("--order", required=True, help="shift order to write, one flop a line")
    check = commands.add_parser("compare", help="hold a table to a log of scripts/check_scan.py")
    check.add_argument("table")
    check.add_argument("log")
    args = parser.parse_args()
    try:
        if args.command == "table":
            if not os.path.isfile(args.database):
                raise Failure(f"{args.database} is missing")
            write_table(args)
        else:
            compare(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
