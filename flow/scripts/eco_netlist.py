"""Gate netlists for the functional ECO: read from a database or from Verilog, and simulated 2,048 patterns at a time"""

import hashlib
import random
import re

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("SDF", "DFF", "ICG")
CONSTANT = {"TIEHI": MASK, "TIELO": 0}


def plain(name):
    """Name without escapes, as both the database and the Verilog spell it"""
    return name.replace("\\", "").strip()


def liberty_cells(paths):
    """Output functions and pin directions of every cell in the Liberty files"""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"functions": {}, "outputs": set()})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == "output":
                cells[cell]["outputs"].add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                cells[cell]["functions"][pin] = compile(expression, cell + "/" + pin, "eval")
    return cells


class Netlist:
    """Instances as (master, {pin: net}) with every name unescaped, and the driver of each net"""

    def __init__(self, instances, outputs, inputs):
        self.instances = instances
        self.output_pins = outputs
        self.input_ports = set(inputs)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @classmethod
    def from_block(cls, block, cells):
        instances = {}
        outputs = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pins[iterm.getMTerm().getName()] = plain(net.getName()) if net else None
            instances[plain(inst.getName())] = (master.getName(), pins)
            if master.getName() not in outputs:
                outputs[master.getName()] = {m.getName() for m in master.getMTerms() if m.getIoType() == "OUTPUT"}
        inputs = [plain(b.getNet().getName()) for b in block.getBTerms() if b.getIoType() == "INPUT"]
        return cls(instances, outputs, inputs)

    @classmethod
    def from_verilog(cls, path, cells, macro_outputs):
        text = open(path).read()
        module = text[text.index(");") + 2:]
        inputs = []
        for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", module):
            name = plain(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs += ["%s[%d]" % (name, k) for k in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
        instances = {}
        statement = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        for match in statement.finditer(module):
            master, name, body = match.groups()
            if master in ("wire", "input", "output", "assign", "reg"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", body.strip(), re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    parts = [plain(part) for part in value.strip("{}").split(",")]
                    width = len(parts)
                    for k, part in enumerate(parts):
                        pins["%s[%d]" % (pin.group(1), width - 1 - k)] = part or None
                else:
                    pins[pin.group(1)] = plain(value) if value else None
            instances[plain(name)] = (master, pins)
        outputs = {name: set(cell["outputs"]) for name, cell in cells.items()}
        for master, pins in macro_outputs.items():
            outputs[master] = set(pins)
        return cls(instances, outputs, inputs)


class Simulation:
    """Bit-parallel simulation from named starting points

    Flop states, input ports and macro outputs draw their patterns from a hash of their names, so two netlists
    with the same names see the same patterns. Callers may set any of them first.
    """

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.state = {}
        self.fixed = {}
        self.values = {}

    def random(self, key):
        digest = hashlib.sha256(("%s:%s" % (self.seed, key)).encode()).digest()
        return random.Random(digest).getrandbits(WIDTH)

    def flop(self, name):
        if name not in self.state:
            self.state[name] = self.random("flop:" + name)
        return self.state[name]

    def value(self, net, forced=None):
        values = self.values if forced is None else forced
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                values[current] = self.fixed.get(current, None)
                if values[current] is None:
                    values[current] = self.random("net:" + current)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.instances[name]
            if master.startswith(SEQUENTIAL):
                if master.startswith("ICG"):
                    values[current] = self.random("clock:" + current)
                else:
                    state = self.flop(name)
                    values[current] = state if pin.startswith("Q") and pin != "QN" else MASK ^ state
                stack.pop()
                continue
            kind = next((prefix for prefix in CONSTANT if master.startswith(prefix)), None)
            if kind:
                values[current] = CONSTANT[kind]
                stack.pop()
                continue
            function = self.cells.get(master, {}).get("functions", {}).get(pin)
            if function is None:
                values[current] = self.random("macro:%s/%s" % (name, pin))
                stack.pop()
                continue
            needed = [n for p, n in pins.items() if n is not None and p not in self.netlist.output_pins.get(master, ())
                      and n not in values]
            if needed:
                stack.extend(needed)
                continue
            inputs = {p: values[n] for p, n in pins.items()
                      if n is not None and p not in self.netlist.output_pins.get(master, ())}
            values[current] = eval(function, {}, inputs) & MASK
            stack.pop()
        return values[net]

    def fanout(self, net, within):
        """Nets inside 'within' that a change of net reaches"""
        reached, stack = set(), [net]
        while stack:
            for name, pin in self.netlist.loads.get(stack.pop(), ()):
                master, pins = self.netlist.instances[name]
                for output in self.netlist.output_pins.get(master, ()):
                    target = pins.get(output)
                    if target in within and target not in reached:
                        reached.add(target)
                        stack.append(target)
        return reached

    def forced(self, net, constant, within):
        """Values with one net held at a constant, for the nets inside 'within'"""
        values = dict(self.values)
        for target in self.fanout(net, within):
            values.pop(target, None)
        values[net] = MASK if constant else 0
        return values

    def forced_pin(self, inst, pin, constant, within):
        """Values with one input pin of a gate held at a constant, for the nets inside 'within'"""
        master, pins = self.netlist.instances[inst]
        outputs = self.netlist.output_pins[master]
        output = pins[next(iter(outputs))]
        values = dict(self.values)
        for target in self.fanout(output, within):
            values.pop(target, None)
        inputs = {p: (MASK if constant else 0) if p == pin else self.value(n)
                  for p, n in pins.items() if n is not None and p not in outputs}
        values[output] = eval(self.cells[master]["functions"][next(iter(outputs))], {}, inputs) & MASK
        return values

    def pin(self, inst, pin):
        net = self.netlist.instances[inst][1].get(pin)
        return 0 if net is None else self.value(net)
