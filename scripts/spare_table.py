# Spare cell table

import argparse
import hashlib
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
GROUP = {
    "nand0": "NAND2", "nand1": "NAND2", "nor0": "NOR2", "nor1": "NOR2", "inv0": "INV", "inv1": "INV",
    "buf0": "BUF", "aoi0": "AOI22", "flop0": "SDFH", "tiehi0": "TIEHI", "tielo0": "TIELO",
}
TIES = ("tiehi0", "tielo0")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV)")


class Failure(Exception):
    pass


def say(message):
    print(f"spare_table: {message}", flush=True)


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def clock_root(net):
    # Walk back from a clock net through buffers and inverters to the port
    # Clock gates end the walk, since a spare flop hangs on the ungated tree.
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return f"{inst.getMaster().getName()} {inst.getName()}"
        net = inst.findITerm("A").getNet()
    return None


def check_group(name, cells):
    # A group holds every kind once, in RVT, with its inputs on its own ties and its outputs open
    problems = []
    missing = sorted(set(GROUP) - set(cells))
    extra = sorted(set(cells) - set(GROUP))
    if missing:
        problems.append(f"{name} lacks {', '.join(missing)}")
    if extra:
        problems.append(f"{name} has unexpected cells {', '.join(extra)}")
    tie_nets = {}
    for kind in TIES:
        if kind not in cells:
            continue
        outputs = [iterm for iterm in cells[kind].getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1 or outputs[0].getNet() is None:
            problems.append(f"{cells[kind].getName()} drives no net")
        else:
            tie_nets[outputs[0].getNet().getName()] = kind
    for kind, inst in sorted(cells.items()):
        master = inst.getMaster().getName()
        if kind in GROUP and not master.startswith(GROUP[kind]):
            problems.append(f"{inst.getName()} is a {master}, not a {GROUP[kind]}")
        if not master.endswith("_ASAP7_75t_R"):
            problems.append(f"{inst.getName()} is a {master}, not RVT")
        if not inst.isPlaced():
            problems.append(f"{inst.getName()} is not placed")
        if kind in TIES:
            continue
        gate = not kind.startswith("flop")
        if gate and not inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is not dont_touch")
        if not gate and inst.isDoNotTouch():
            problems.append(f"{inst.getName()} is dont_touch, which stops the tree builder")
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                problems.append(f"{inst.getName()}/{pin} drives {net.getName()}, so the cell is in use")
            if not iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK":
                continue
            if net is None or net.getName() not in tie_nets:
                where = "nothing" if net is None else net.getName()
                problems.append(f"{inst.getName()}/{pin} is on {where}, not on a tie of {name}")
    return problems


def write_table(args):
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.database)
    if database is None or database.getChip() is None:
        raise Failure(f"{args.database} holds no block")
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()
    digest = hashlib.sha256(open(args.database, "rb").read()).hexdigest()

    # Collect the spares by group
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            row, column, kind, index = match.groups()
            groups.setdefault((int(row), int(column)), {})[kind + index] = inst
    if not groups:
        raise Failure(f"{args.database} holds no spare cells")
    say(f"{len(groups)} groups, {sum(len(cells) for cells in groups.values())} cells in {args.database}")

    # Check every group and its flop's clock
    problems = []
    rows = []
    for (row, column), cells in sorted(groups.items()):
        name = f"spare_{row}_{column}"
        problems += check_group(name, cells)
        clock = "-"
        if "flop0" in cells:
            net = cells["flop0"].findITerm("CLK").getNet()
            root = clock_root(net)
            if net is None:
                problems.append(f"{name}_flop0 has no clock")
            elif root != "clk":
                problems.append(f"{name}_flop0 is clocked from {root}, not from a buffer of the clk tree")
            elif net.getBTerms():
                problems.append(f"{name}_flop0 hangs on the clk port, not on a leaf")
            else:
                clock = net.getName()
        points = [centre(inst, dbu) for inst in cells.values()]
        group_x = sum(x for x, _ in points) / len(points)
        group_y = sum(y for _, y in points) / len(points)
        for kind in sorted(cells, key=lambda kind: (list(GROUP).index(kind) if kind in GROUP else len(GROUP), kind)):
            inst = cells[kind]
            x, y = centre(inst, dbu)
            rows.append((name, f"{group_x:.2f}", f"{group_y:.2f}", kind, inst.getName(), inst.getMaster().getName(),
                         f"{x:.3f}", f"{y:.3f}", clock if kind == "flop0" else "-"))
    for problem in problems[:20]:
        say(problem)
    if problems:
        raise Failure(f"{len(problems)} problems in the spare groups")

    # Write the table
    masters = {}
    for row in rows:
        masters[row[5]] = masters.get(row[5], 0) + 1
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write(f"# Generated by scripts/spare_table.py from {args.database} (sha256 {digest}). Do not edit.\n")
        handle.write("group\tgroup_x\tgroup_y\tkind\tinstance\tmaster\tx\ty\tclock\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    say(", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    say(f"{len(groups)} groups, {len(rows)} cells written to {args.table}")


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table of a database (run in openroad -python)")
    parser.add_argument("database")
    parser.add_argument("--table", required=True, help="table to write")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.database):
            raise Failure(f"{args.database} is missing")
        write_table(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
