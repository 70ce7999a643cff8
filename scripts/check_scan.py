#!/usr/bin/env python3
# Scan chain shift check

import argparse
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_sim import Failure, icarus, require_file, require_tool, simulator, undriven_delays

ROOT = Path(__file__).resolve().parent.parent
BENCH = Path("tests/scan/scan_tb.sv")
TOP = "margao_vp"
CHAINS = 16
CFG_CHAIN = 15
TAIL_CYCLES = 200
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_")
INSERTED = re.compile(r"^scan: (\S+) stitched ahead of (\S+)$")
USED_COLUMNS = ["cell", "pin", "old_net", "new_net"]


def say(message):
    print(f"check_scan: {message}", flush=True)


def cell_kind(master):
    base = CELL_SUFFIX.sub("", master)
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith("SDFL"):
        return "scan_negative"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "flop"
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:] if SIMPLE_NAME.match(token[1:]) else token
        tokens.append(token)
    return tokens


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.assigns = 0
        self.read(path)
        self.build()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b

    def read(self, path):
        tokens = tokenize(Path(path).read_text())
        modules = [i for i, token in enumerate(tokens) if token == "module"]
        names = [tokens[i + 1] for i in modules]
        if TOP not in names:
            raise Failure(f"{path} holds no module {TOP} (modules: {', '.join(names[:5]) or 'none'})")
        if len(names) > 1:
            say(f"note: {len(names) - 1} other modules in {Path(path).name} are read as cells, not descended into")
        start = modules[names.index(TOP)]
        end = tokens.index("endmodule", start)
        body = tokens[start:end]
        statement = []
        for token in body:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def parse_range(self, tokens, i):
        if i < len(tokens) and tokens[i] == "[":
            close = tokens.index("]", i)
            parts = tokens[i + 1:close]
            if len(parts) != 3 or parts[1] != ":":
                raise Failure(f"unparsed range {' '.join(parts)}")
            return (int(parts[0]), int(parts[2])), close + 1
        return None, i

    def statement(self, tokens):
        if not tokens or tokens[0] == "module":
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            i = 1
            while i < len(tokens) and tokens[i] in ("wire", "reg", "logic", "signed"):
                i += 1
            bits, i = self.parse_range(tokens, i)
            for name in tokens[i:]:
                if name == ",":
                    continue
                if bits is not None:
                    self.ranges[name] = bits
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
            return
        if head == "assign":
            self.assign(tokens[1:])
            return
        self.instance(tokens)

    def bits(self, name, bits):
        if bits is None:
            return [(name, None)]
        high, low = bits
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def constant(self, token):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token)
        if not match:
            return [("const", v) for v in format(int(token), "032b")]
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "").lower()
        base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
        if base == 0:
            text = format(int(digits), "b")
        else:
            text = "".join(d * base if d in "xz?" else format(int(d, 16), f"0{base}b") for d in digits)
        text = text.rjust(width, "0")[-width:]
        return [("const", v) for v in text]

    def expression(self, tokens, i):
        token = tokens[i]
        if token == "{":
            result = []
            i += 1
            if tokens[i + 1] == "{" and re.match(r"\d+$", tokens[i]):
                count = int(tokens[i])
                inner, i = self.expression(tokens, i + 1)
                if tokens[i] != "}":
                    raise Failure("unparsed replication")
                return inner * count, i + 1
            while tokens[i] != "}":
                part, i = self.expression(tokens, i)
                result.extend(part)
                if tokens[i] == ",":
                    i += 1
            return result, i + 1
        if token[0].isdigit() or token.startswith("'"):
            return self.constant(token), i + 1
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            close = tokens.index("]", i + 1)
            parts = tokens[i + 2:close]
            if len(parts) == 1:
                return [(token, int(parts[0]))], close + 1
            if len(parts) == 3 and parts[1] == ":":
                return self.bits(token, (int(parts[0]), int(parts[2]))), close + 1
            raise Failure(f"unparsed select {token} [{' '.join(parts)}]")
        return self.bits(token, self.ranges.get(token)), i + 1

    def assign(self, tokens):
        i = 0
        while i < len(tokens):
            left, i = self.expression(tokens, i)
            if tokens[i] != "=":
                raise Failure(f"unparsed assign near {' '.join(tokens[:8])}")
            right, i = self.expression(tokens, i + 1)
            if len(left) != len(right):
                raise Failure(f"assign of {len(right)} bits to {len(left)} bits near {' '.join(tokens[:8])}")
            for a, b in zip(left, right):
                self.join(a, b)
            self.assigns += 1
            if i < len(tokens) and tokens[i] == ",":
                i += 1

    def instance(self, tokens):
        master = tokens[0]
        i = 1
        if tokens[i] == "#":
            depth = 0
            i += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[i], 0)
                i += 1
                if depth == 0:
                    break
        name = tokens[i]
        if tokens[i + 1] != "(":
            raise Failure(f"unparsed statement near {' '.join(tokens[:8])}")
        pins = {}
        i += 2
        while tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
                continue
            if tokens[i] != ".":
                raise Failure(f"instance {name} connects by position, which is not read")
            pin = tokens[i + 1]
            if tokens[i + 2] != "(":
                raise Failure(f"unparsed pin {pin} of {name}")
            i += 3
            if tokens[i] == ")":
                pins[pin] = []
                i += 1
                continue
            pins[pin], i = self.expression(tokens, i)
            if tokens[i] != ")":
                raise Failure(f"unparsed connection of {name}.{pin}")
            i += 1
        self.instances[name] = (master, pins)

    def build(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for key in self.bits(name, self.ranges.get(name)):
                net = self.find(key)
                if direction == "input":
                    self.drivers[net].append(("port", key))
                else:
                    self.loads[net].append(("port", key))
        for name, (master, pins) in self.instances.items():
            for pin, keys in pins.items():
                for key in keys:
                    if key[0] == "const":
                        continue
                    net = self.find(key)
                    if pin in OUTPUT_PINS:
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def net(self, instance, pin):
        keys = self.instances[instance][1].get(pin, [])
        if len(keys) != 1:
            return None
        return self.find(keys[0])

    def port_net(self, name, index=None):
        return self.find((name, index))


def port_label(key):
    return key[0] if key[1] is None else f"{key[0]}[{key[1]}]"


def stitched_spares(path):
    # Find the spare flops whose SI and SE the used spares list moves onto signal nets
    lines = [line for line in require_file(path, "used spares list").read_text().splitlines() if line.strip()]
    if len(lines) < 2 or not lines[0].startswith("# Generated by") or lines[1].split("\t") != USED_COLUMNS:
        raise Failure(f"{path} has no header, or not the columns {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or "" in fields:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        used.setdefault(fields[0], {})[fields[1]] = fields[3]
    if not used:
        raise Failure(f"{path} lists no spare pin")
    return {cell.replace("\\", "") for cell, pins in used.items()
            if pins.get("SI", "-") != "-" and pins.get("SE", "-") != "-"}


# Chain tracing
def follow(netlist, start):
    # Find the scan inputs and scan_out ports that a net reaches through buffers and inverters
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin[0] == "scan_out":
                    found.append(("port", pin, inversions))
                continue
            kind = cell_kind(netlist.instances[instance][0])
            if kind in ("scan", "scan_negative") and pin == "SI":
                found.append((instance, pin, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = netlist.net(instance, "Y")
                if output is not None:
                    stack.append((output, inversions + (kind == "inverter")))
    return found


def trace_root(netlist, net, through_gates):
    # Walk back from a net through buffers, inverters and clock gates to the port that drives it
    inversions = 0
    for _ in range(10000):
        if net[0] == "const":
            return (f"constant {net[1]}", inversions)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return (f"{len(drivers)} drivers", inversions)
        instance, pin = drivers[0]
        if instance == "port":
            return (port_label(pin), inversions)
        kind = cell_kind(netlist.instances[instance][0])
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.net(instance, "A")
        elif kind == "gate" and through_gates:
            net = netlist.net(instance, "CLK")
        else:
            return (f"{netlist.instances[instance][0]} {instance}", inversions)
        if net is None:
            return ("an unconnected input", inversions)
    return ("a loop", inversions)


def trace_chain(netlist, chain):
    cells = []
    inversions = 0
    net = netlist.port_net("scan_in", chain)
    visited = set()
    while True:
        found = follow(netlist, net)
        if not found:
            where = cells[-1] if cells else f"scan_in[{chain}]"
            return cells, inversions, f"breaks after {where}: no scan input or scan_out follows"
        if len(found) > 1:
            names = ", ".join(port_label(item[1]) if item[0] == "port" else item[0] for item in found[:4])
            return cells, inversions, f"forks after {cells[-1] if cells else 'scan_in'} into {names}"
        instance, pin, path_inversions = found[0]
        inversions += path_inversions
        if instance == "port":
            if pin != ("scan_out", chain):
                return cells, inversions, f"ends at {port_label(pin)} instead of scan_out[{chain}]"
            return cells, inversions, None
        if instance in visited:
            return cells, inversions, f"loops back to {instance}"
        visited.add(instance)
        cells.append(instance)
        inversions += 1
        net = netlist.net(instance, "QN")
        if net is None:
            return cells, inversions, f"{instance} has no QN connection"


def static_checks(netlist, listing, log, inserted=None, stitched=None):
    problems = []
    used_list = stitched is not None
    stitched = stitched or set()
    kinds = Counter(cell_kind(master) for master, _ in netlist.instances.values())
    say(f"{len(netlist.instances)} instances, {kinds['scan']} scan flops, {kinds['flop']} other flops and latches, "
        f"{kinds['gate']} clock gates, {netlist.assigns} assigns")
    for name in ("scan_en", "scan_in", "scan_out", "clk", "cfg_clk"):
        if name not in netlist.ports:
            raise Failure(f"port {name} is missing")
    if netlist.ranges.get("scan_in") != (CHAINS - 1, 0) or netlist.ranges.get("scan_out") != (CHAINS - 1, 0):
        raise Failure(f"scan_in and scan_out must be [{CHAINS - 1}:0]")
    if kinds["scan"] == 0:
        raise Failure("the netlist has no SDFH scan flops, so it is not stitched")
    if kinds["scan_negative"]:
        problems.append(f"{kinds['scan_negative']} negative-edge scan flops")
    if kinds["flop"]:
        first = next(name for name, (master, _) in netlist.instances.items() if cell_kind(master) == "flop")
        problems.append(f"{kinds['flop']} flops or latches are not scan flops, first {first}")

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        cells, inversions, error = trace_chain(netlist, chain)
        expected_clock = "cfg_clk" if chain == CFG_CHAIN else "clk"
        parity = inversions % 2
        if error:
            problems.append(f"chain {chain} {error}")
        elif not cells:
            problems.append(f"chain {chain} holds no scan flop")
        clocks = Counter()
        enables = Counter()
        for instance in cells:
            clocks[trace_root(netlist, netlist.net(instance, "CLK"), True)] += 1
            enables[trace_root(netlist, netlist.net(instance, "SE"), False)] += 1
        wrong_clocks = {root: count for root, count in clocks.items() if root != (expected_clock, 0)}
        wrong_enables = {root: count for root, count in enables.items() if root != ("scan_en", 0)}
        for (root, inverted), count in wrong_clocks.items():
            problems.append(f"chain {chain}: {count} flops clocked from {root}"
                            f"{' inverted' if inverted % 2 else ''}, not {expected_clock}")
        for (root, inverted), count in wrong_enables.items():
            problems.append(f"chain {chain}: {count} scan enables driven from {root}"
                            f"{' inverted' if inverted % 2 else ''}, not scan_en")
        doubled = on_chain.intersection(cells)
        if doubled:
            problems.append(f"chain {chain} shares {len(doubled)} flops with another chain")

        # Hold each spare flop that the used list stitches to a clk chain, behind a flop on its own leaf net
        for index, instance in enumerate(cells):
            if instance.replace("\\", "") not in stitched:
                continue
            if chain == CFG_CHAIN:
                problems.append(f"spare flop {instance} is on the cfg_clk chain {chain}, not on a clk chain")
            elif index == 0 or netlist.net(cells[index - 1], "CLK") != netlist.net(instance, "CLK"):
                ahead = cells[index - 1] if index else f"scan_in[{chain}]"
                problems.append(f"spare flop {instance} on chain {chain} follows {ahead}, "
                                f"not a flop on the same clock leaf net")
        on_chain.update(cells)
        state = "broken" if error else "ok"
        roots = "+".join(sorted(root for root, _ in clocks)) or "none"
        say(f"chain {chain:2d}: {len(cells):5d} flops, {inversions:5d} inversions (parity {parity}), "
            f"clock {roots}, {state}")
        chains.append({"cells": cells, "parity": parity, "broken": bool(error) or not cells})

    # Every scan flop sits on a chain, apart from the spare flops, which join one only when an ECO uses them
    scan_flops = {name for name, (master, _) in netlist.instances.items() if cell_kind(master) == "scan"}
    spares = {name for name in scan_flops if SPARE.match(name.replace("\\", ""))}
    lost = sorted(scan_flops - spares - on_chain)
    if lost:
        problems.append(f"{len(lost)} scan flops are on no chain, first {lost[0]}")
    joined = {name for name in spares if name.replace("\\", "") in stitched}
    spares_on_chain = sorted((spares - joined) & on_chain)
    if spares_on_chain:
        problems.append(f"{len(spares_on_chain)} spare flops are on a chain, first {spares_on_chain[0]}"
                        + (", which the used list does not stitch" if used_list else ""))
    names = {name.replace("\\", "") for name in on_chain}
    off_chain = sorted(name for name in stitched if name not in names)
    if off_chain:
        problems.append(f"{len(off_chain)} spare flops have SI and SE in the used list but are on no chain, "
                        f"first {off_chain[0]}")
    say(f"{len(on_chain)} of {len(scan_flops)} scan flops on the {CHAINS} chains, "
        f"{len(spares - on_chain)} spare flops on none")
    if used_list:
        say(f"{len(joined & on_chain)} spare flops on a chain as the used list stitches them: "
            + (" ".join(sorted(joined & on_chain)) or "none"))

    # Compare with the flow's listing
    if listing is not None:
        listed = defaultdict(list)
        for number, line in enumerate(require_file(listing, "chain listing").read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise Failure(f"{listing}:{number}: unparsed line '{line}'")
            listed[int(fields[0])].append(fields[1].replace("\\", ""))
        extra = sorted(set(listed) - set(range(CHAINS)))
        if extra:
            problems.append(f"the listing names chains {extra} beyond the {CHAINS} of the design")
        for chain in range(CHAINS):
            traced = [name.replace("\\", "") for name in chains[chain]["cells"]]
            named = listed.get(chain, [])
            if len(named) != len(traced):
                problems.append(f"chain {chain}: the listing has {len(named)} flops and the netlist {len(traced)}")
            elif named != traced:
                position = next(i for i, (a, b) in enumerate(zip(named, traced)) if a != b)
                problems.append(f"chain {chain}: the listing differs from the netlist at position {position}, "
                                f"{named[position]} against {traced[position]}")
        say(f"listing {listing} compared")

    # Flops that an ECO stitched in, each directly ahead of a kept flop or of another such flop
    added = {}
    if inserted is not None:
        for line in require_file(inserted, "ECO report").read_text().splitlines():
            match = INSERTED.match(line.strip())
            if match:
                added[match.group(1)] = match.group(2)
        if not added:
            raise Failure(f"{inserted} names no stitched flop")
        position = {}
        for chain in range(CHAINS):
            for index, name in enumerate(chains[chain]["cells"]):
                position[name.replace("\\", "")] = (chain, index)
        for flop, reference in sorted(added.items()):
            if flop not in position or reference not in position:
                problems.append(f"{flop} or {reference}, stitched by the ECO, is on no chain")
                continue
            chain, index = position[flop]
            cells = [name.replace("\\", "") for name in chains[chain]["cells"]]
            following = cells[index + 1:]
            ahead = next((name for name in following if name not in added and name not in stitched), None)
            if position[reference][0] != chain or ahead != reference:
                problems.append(f"{flop} is not ahead of {reference} with only stitched flops between")
        say(f"{len(added)} flops stitched by the ECO found in place")

    # Compare with the flow's own report, counting the flops that an ECO stitched in
    if log is not None:
        eco_flops = set(added) | stitched
        for chain, (length, last) in sorted(flow_chains(log).items()):
            traced = chains[chain]["cells"]
            kept = [name for name in traced if name.replace("\\", "") not in eco_flops]
            length += len(traced) - len(kept)
            if len(traced) != length:
                problems.append(f"chain {chain}: the flow reports {length} flops, the netlist {len(traced)}")
            elif kept and kept[-1].replace("\\", "") != last:
                problems.append(f"chain {chain}: the flow reports {last} last and the netlist {kept[-1]}")
        say(f"chain report in {log} compared")
    return chains, problems


# Database input
def write_netlist(database, work):
    # Write the netlist of a flow checkpoint
    openroad = require_tool("openroad")
    netlist = work / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    say(f"writing the netlist of {database}")
    try:
        result = subprocess.run([openroad, "-no_splash", "-exit", "-threads", "4", str(script)],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise Failure("openroad took more than 1800 s to write the netlist")
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"openroad could not write the netlist of {database}, see {work / 'write_netlist.log'}")
    return netlist


def flow_chains(log):
    # Read the chain lengths and last flops that the placement step reports
    pattern = re.compile(r"^flow: chain (\d+) holds (\d+) flops, ending on (\S+)$")
    reported = {}
    for line in require_file(log, "flow log").read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""))
    if sorted(reported) != list(range(CHAINS)):
        raise Failure(f"{log} reports chains {sorted(reported)}, not 0 to {CHAINS - 1}")
    return reported


# Shift simulation
def map_flavours(netlist_path, work):
    # Map LVT and SLVT cells onto the RVT models
    # The kit ships behavioural models for RVT alone, and the three flavours share their logic functions.
    text = netlist_path.read_text()
    pattern = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")
    copy = work / "netlist_rvt.v"
    copy.write_text(pattern.sub(r"\1_R", text))
    return copy


def cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
    model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(models) < 5:
        raise Failure(f"expected five RVT cell model files in {model_dir}, found {len(models)}")
    macros = sorted(Path("views").glob("*.v"))
    if not macros:
        raise Failure("views/ holds no macro models")
    return models + [require_file(model_dir / "empty.v", "cell model")] + macros


def simulate(netlist_path, chains, work, timeout):
    lengths = [len(chain["cells"]) for chain in chains]
    cycles = max(lengths) + TAIL_CYCLES

    # Write a pattern per chain
    # Each chain gets its own pseudo-random sequence, so a chain that is longer or shorter than traced, or
    # that takes another chain's data, shows a mismatch within a few cycles.
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(7919 * (chain + 1))
        streams.append([generator.randint(0, 1) for _ in range(cycles)])
    stimulus = work / "stimulus.hex"
    with stimulus.open("w") as handle:
        for n in range(cycles):
            word = sum(streams[chain][n] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")

    # Compile and run
    iverilog = require_tool("iverilog")
    vvp = simulator(require_tool("iverilog"))
    icarus(iverilog, say)
    image = work / "scan.vvp"
    sources = [map_flavours(netlist_path, work)] + cell_models()
    command = [iverilog, "-g2012", "-s", "scan_tb", "-o", str(image), str(BENCH)] + [str(s) for s in sources]
    say("compiling the netlist with Icarus")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    undriven_delays((result.stdout + result.stderr).splitlines())
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[:20]:
            say(f"  {line}")
        raise Failure(f"Icarus could not read the netlist, see {work / 'iverilog.log'}")
    response = work / "response.txt"
    if response.exists():
        response.unlink()
    say(f"shifting {cycles} cycles through every chain")
    try:
        result = subprocess.run([vvp, "-n", str(image), f"+stimulus={stimulus}", f"+response={response}",
                                 f"+cycles={cycles}"], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the shift simulation ran past {timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("scan:"):
            print(f"  {line}", flush=True)
    if result.returncode != 0 or "scan: done" not in result.stdout or not response.is_file():
        raise Failure(f"the shift simulation did not finish, see {work / 'sim.log'}")
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise Failure(f"the response holds {len(lines)} lines of {cycles}, or lines of the wrong width")

    # Compare every chain's output with its input delayed by the chain
    problems = []
    for chain in range(CHAINS):
        observed = [line[CHAINS - 1 - chain] for line in lines]
        length = lengths[chain]
        parity = chains[chain]["parity"]
        expected = [str(bit ^ parity) for bit in streams[chain][:cycles - length]]
        mismatches = sum(1 for a, b in zip(observed[length:], expected) if a != b)
        if mismatches == 0:
            say(f"chain {chain:2d}: pattern out after exactly {length} cycles, parity {parity}")
            continue
        seen = measure(observed, streams[chain], cycles)
        problems.append(f"chain {chain}: {mismatches} of {cycles - length} output bits differ from the input "
                        f"delayed by {length} with parity {parity}. {seen}")
    return problems


def measure(observed, stream, cycles):
    # Find the delay and parity that the output does show
    for delay in range(0, cycles - 32):
        for parity in (0, 1):
            if all(observed[n] == str(stream[n - delay] ^ parity) for n in range(delay, cycles)):
                return f"The output shows the input after {delay} cycles with parity {parity}."
    unknown = sum(1 for value in observed[-TAIL_CYCLES:] if value not in "01")
    return f"No delay matches, and {unknown} bits are unknown in the last {TAIL_CYCLES} cycles."


def main():
    parser = argparse.ArgumentParser(
        description="Trace and shift every scan chain of a stitched netlist",
        epilog="A chain listing has one line per flop, the chain number and the instance name, in shift order "
               "from scan_in to scan_out.")
    parser.add_argument("netlist", type=Path, help="scan-stitched gate netlist, or a flow checkpoint (.odb)")
    parser.add_argument("--listing", type=Path, help="chain listing written by the flow")
    parser.add_argument("--flow-log", type=Path, help="placement log with the flow's chain report")
    parser.add_argument("--inserted", type=Path, help="ECO report naming the flops it stitched in")
    parser.add_argument("--used", type=Path, help="used spares list of a metal ECO, naming the spare flops that may "
                                                  "be on chains")
    parser.add_argument("--work", type=Path, default=Path("build/owncheck/scan"), help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    netlist_path = args.netlist.resolve()
    listing = args.listing.resolve() if args.listing else None
    log = args.flow_log.resolve() if args.flow_log else None
    inserted = args.inserted.resolve() if args.inserted else None
    used = args.used.resolve() if args.used else None
    work = args.work.resolve()
    os.chdir(ROOT)
    try:
        require_file(BENCH, "bench")
        require_file(netlist_path, "netlist")
        stitched = stitched_spares(used) if used else None
        work.mkdir(parents=True, exist_ok=True)
        if netlist_path.suffix == ".odb":
            netlist_path = write_netlist(netlist_path, work)
        say(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        chains, problems = static_checks(netlist, listing, log, inserted, stitched)
        for problem in problems:
            say(problem)
        if any(chain["broken"] for chain in chains):
            raise Failure(f"{sum(chain['broken'] for chain in chains)} chains are broken, so no shift was run")
        shift_problems = simulate(netlist_path, chains, work, args.timeout)
        for problem in shift_problems:
            say(problem)
        problems += shift_problems
        if problems:
            raise Failure(f"{len(problems)} problems, work files in {work}")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    total = sum(len(chain["cells"]) for chain in chains)
    say(f"PASS {CHAINS} chains, {total} flops, every pattern out after exactly its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
