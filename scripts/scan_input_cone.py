#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from collections import deque
from pathlib import Path

SCAN_INPUT = re.compile(r"scan_in\[(\d+)\]$")
LOCKUP_PREFIX = "scan_lockup_"


class CheckError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return path.open(errors="replace")


def bare(expression):
    return re.sub(r"[\s()]", "", expression)


# CELL LIBRARY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = set()
        self.functions = {}
        self.storage = None
        self.data_in = None
        self.next_state = None
        self.classified = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.classified is None:
            self.classified = self.classify()
        return self.classified

    def classify(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.storage is None and len(inputs) == 1 and len(outputs) == 1:
            function = bare(self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        if self.storage == "latch":
            return "latch"
        if self.storage == "ff" and {"SI", "SE"} <= set(inputs) and self.scan_selects():
            return "scan_flop"
        if self.storage == "ff":
            return "flop"
        return "other"

    def scan_selects(self):
        """Whether SE picks SI over D in the next state, for every value of the other inputs."""
        if not self.next_state:
            return False
        inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", self.next_state)) | {"D", "SI", "SE"})
        for values in itertools.product((False, True), repeat=len(inputs)):
            levels = dict(zip(inputs, values))
            state = evaluate(self.next_state, levels)
            if state != evaluate(self.next_state, dict(levels, SI=not levels["SI"])) and not levels["SE"]:
                return False
            if state != evaluate(self.next_state, dict(levels, D=not levels["D"])) and levels["SE"]:
                return False
        return True


def evaluate(expression, levels):
    """A Liberty function: ! and ' for not, * & or a space for and, + | for or, ^ for xor."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        if token is None:
            raise CheckError(f"function {expression!r} ends early")
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if peek() != ")":
                raise CheckError(f"function {expression!r} lacks a )")
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        elif token in levels:
            value = levels[token]
        else:
            raise CheckError(f"function {expression!r} has {token!r}")
        while peek() == "'":
            position += 1
            value = not value
        return value

    def both():
        nonlocal position
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                position += 1
            value = primary() and value
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = both()
            value = value != other if operator == "^" else value or other
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"function {expression!r} has text after its end")
    return value


def read_liberty(path, cells):
    group = re.compile(r'^\s*(cell|pin|bus|pg_pin|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|data_in|next_state)\s*:\s*"?([^";]*?)"?\s*;')
    depth = 0
    cell = None
    cell_depth = pin_depth = None
    pin = None
    with open_text(path) as stream:
        for line in stream:
            opens = line.count("{")
            head = group.match(line) if opens else None
            if head:
                kind, name = head.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus") and pin is None:
                    pin, pin_depth = name, depth
                    if kind == "bus":
                        cell.buses.add(name)
                elif cell is not None and kind in ("ff", "latch") and depth == cell_depth + 1:
                    cell.storage = kind
            elif cell is not None and ("direction" in line or "function" in line or "data_in" in line
                                       or "next_state" in line):
                setting = attribute.match(line)
                if setting:
                    key, value = setting.groups()
                    if key == "direction" and pin is not None and depth == pin_depth + 1:
                        cell.directions[pin] = value
                    elif key == "function" and pin is not None and depth == pin_depth + 1:
                        cell.functions[pin] = value
                    elif key == "data_in":
                        cell.data_in = value
                    elif key == "next_state":
                        cell.next_state = value
            depth += opens - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise CheckError(f"{path}: unbalanced braces")


def read_lef(path, cells):
    """Pin directions of cells that the Liberty files do not hold, such as tap cells."""
    macro = pin = None
    found = {}
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = found.setdefault(words[1], Cell(words[1]))
            elif words[0] == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                macro.directions[pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                macro.directions.pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro.name:
                    macro = None
    for name, cell in found.items():
        cells.setdefault(name, cell)


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(path):
    with open_text(path) as stream:
        text = stream.read()
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.constants = set()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"unparsed text {self.peek()[1]!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name"))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(module)
            else:
                self.error(f"unparsed statement at {word!r}")

    def range(self):
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """The bits of an expression, most significant first. A constant bit is None."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            width = token[1].partition("'")[0]
            return [None] * (int(width) if width else 1)
        if token[0] == "number":
            self.error(f"unsized constant {token[1]}")
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take(kind="number"))
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right) or None in left:
            self.error("assign with unequal widths or a constant on the left")
        for target, source in zip(left, right):
            if source is None:
                module.constants.add(target)
            else:
                module.aliases[target] = source

    def instance(self, module):
        cell = self.take(kind="name")
        name = self.take(kind="name")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.error(f"expected , or ) after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.error(f"instance {name} twice")
        module.instances[name] = (cell, connections)


# DESIGN
class Level:
    """One module with its pins resolved to single bits, directions known and nets made canonical."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.masters = {}
        self.outputs = {}
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{module.name}: port {port} has no direction")
            for bit in module.bits(port):
                net = module.canonical(bit)
                if module.directions[port] == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.outputs.setdefault(net, []).append(bit)
        for instance, (master, connections) in module.instances.items():
            self.masters[instance] = master
            pins = {}
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    name = self.pin_name(master, pin, len(bits), len(bits) - 1 - index, instance)
                    direction = self.direction(master, name, instance)
                    if bit is None:
                        pins[name] = None
                        continue
                    net = module.canonical(bit)
                    pins[name] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, name))
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            self.pins[instance] = pins

    def pin_name(self, master, pin, width, index, instance):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) != width:
                raise CheckError(f"{self.module.name}: {instance} connects {width} bits to {master} port {pin} "
                                 f"of {len(bits)}")
            return bits[len(bits) - 1 - index]
        if master not in self.cells:
            raise CheckError(f"{self.module.name}: {instance} is of the unknown cell {master}")
        if pin in self.cells[master].buses:
            return f"{pin}[{index}]"
        if width != 1:
            raise CheckError(f"{self.module.name}: {instance} connects {width} bits to {master} pin {pin}")
        return pin

    def direction(self, master, pin, instance):
        if master in self.modules:
            direction = self.modules[master].directions.get(pin.partition("[")[0])
            if direction is None:
                raise CheckError(f"{self.module.name}: {instance} connects {pin}, which {master} does not have")
            return direction
        cell = self.cells[master]
        direction = cell.directions.get(pin) or cell.directions.get(pin.partition("[")[0])
        if direction is None:
            raise CheckError(f"{self.module.name}: {instance} connects {pin}, which {master} does not have")
        return direction

    def kind(self, instance):
        master = self.masters[instance]
        if master in self.modules:
            return "partition"
        return self.cells[master].kind()

    def net_of(self, bit):
        return self.module.canonical(bit)


class Design:
    def __init__(self, top, levels):
        self.top = top
        self.levels = levels

    def level(self, context):
        """The module that a hierarchical context, a tuple of instance names, stands in."""
        name = self.top
        for instance in context:
            name = self.levels[name].masters[instance]
        return self.levels[name]


def full(context, name):
    return "/".join(context + (name,))


# SCAN ENABLE CONE
def scan_enable_cone(design, port):
    """Every net reached from the scan enable port through buffers and inverters, with the parity of
    inverters on the way. The cone enters a partition only at its scan enable port."""
    top = design.level(())
    if port not in top.module.directions:
        raise CheckError(f"{design.top} has no port {port}")
    cone = {}
    queue = deque([((), top.net_of(port), 0)])
    while queue:
        context, net, parity = queue.popleft()
        parities = cone.setdefault((context, net), set())
        if parity in parities:
            continue
        parities.add(parity)
        level = design.level(context)
        for instance, pin in level.loads.get(net, []):
            kind = level.kind(instance)
            if kind == "partition" and pin == port:
                inner = context + (instance,)
                queue.append((inner, design.level(inner).net_of(port), parity))
            elif kind in ("buffer", "inverter"):
                step = 1 if kind == "inverter" else 0
                for output in level.cells[level.masters[instance]].outputs():
                    net_out = level.pins[instance].get(output)
                    if net_out is not None:
                        queue.append((context, net_out, parity ^ step))
    return cone


def enable_fault(design, cone, context, instance):
    """Why the scan enable of a scan flop can be 1 with the scan enable port at 0, or None."""
    level = design.level(context)
    net = level.pins[instance].get("SE")
    if net is None:
        return "its SE pin is tied to a constant or open"
    parities = cone.get((context, net), set())
    if parities == {0}:
        return None
    if parities:
        return "its SE pin is inverted from scan_en"
    if net in level.module.constants:
        return "its SE pin is assigned a constant"
    drivers = level.drivers.get(net, [])
    if not drivers:
        return f"its SE net {full(context, net)} has no driver"
    source, pin = drivers[0]
    if source == "port":
        return f"its SE pin comes from the port {full(context, pin)}, not from scan_en"
    master = level.masters[source]
    if master not in design.levels and re.match(r"TIE", master):
        return f"its scan enable is tied by {master} {full(context, source)}"
    return f"its SE pin is driven by {master} {full(context, source)}/{pin}, outside the scan_en tree"


# SCAN INPUT CONES
def follow(design, port, cone, result):
    """Walk forward from one scan input port and sort every load that it reaches."""
    top = design.level(())
    queue = deque([((), top.net_of(port))])
    seen = set()
    endpoints = []
    while queue:
        context, net = queue.popleft()
        if (context, net) in seen:
            continue
        seen.add((context, net))
        level = design.level(context)
        for bit in level.outputs.get(net, []):
            endpoints.append(full(context, bit))
            where = "output port" if not context else "partition output port"
            result["failures"].append(f"{port}: {where} {full(context, bit)} is reached without a scan flop")
        for instance, pin in level.loads.get(net, []):
            kind = level.kind(instance)
            master = level.masters[instance]
            name = full(context, instance)
            if kind in ("buffer", "inverter"):
                for output in level.cells[master].outputs():
                    if level.pins[instance].get(output) is not None:
                        queue.append((context, level.pins[instance][output]))
                continue
            if kind == "partition":
                if SCAN_INPUT.match(pin):
                    inner = context + (instance,)
                    queue.append((inner, design.level(inner).net_of(pin)))
                    result["crossings"].add(f"{name}/{pin}")
                    continue
                endpoints.append(f"{name}/{pin}")
                result["failures"].append(f"{port}: partition pin {name}/{pin} is reached")
                continue
            if kind == "latch" and instance.startswith(LOCKUP_PREFIX) and pin == level.cells[master].data_in:
                result["latches"].add(name)
                endpoints.append(f"{name}/{pin}")
                for output in level.cells[master].outputs():
                    if level.pins[instance].get(output) is not None:
                        queue.append((context, level.pins[instance][output]))
                continue
            endpoints.append(f"{name}/{pin}")
            if kind == "scan_flop" and pin == "SI":
                result["flops"].setdefault(name, []).append(port)
                fault = enable_fault(design, cone, context, instance)
                if fault:
                    result["failures"].append(f"{port}: scan flop {name}/SI ({master}) is not deselected by scan_en, {fault}")
                continue
            if kind == "scan_flop" and pin == "D":
                reason = "a functional D pin"
            elif kind in ("scan_flop", "flop", "latch") and pin in ("CLK", "GCLK", "CK"):
                reason = "a clock pin"
            elif kind in ("scan_flop", "flop"):
                reason = f"the {pin} pin of a register"
            elif kind == "latch":
                reason = "a latch that is not a lockup latch" if pin == level.cells[master].data_in else \
                    f"the {pin} pin of a latch"
            else:
                reason = "a logic input"
            result["failures"].append(f"{port}: {name}/{pin} ({master}) is {reason}")
    return endpoints


def scan_enable_coverage(design, cone, context=()):
    """Scan flops by the source of their SE pin, for the report."""
    level = design.level(context)
    counts = {"scan_en": 0, "spare": 0, "other": 0}
    for instance in level.masters:
        kind = level.kind(instance)
        if kind == "partition":
            for key, value in scan_enable_coverage(design, cone, context + (instance,)).items():
                counts[key] += value
        elif kind == "scan_flop":
            if enable_fault(design, cone, context, instance) is None:
                counts["scan_en"] += 1
            else:
                counts["spare" if instance.startswith("spare_") else "other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan inputs reach only scan inputs of scan flops.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="a netlist; the top's and each partition's")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-inputs", type=int, required=True, help="the number of scan input ports")
    parser.add_argument("--partitions", type=int, default=0, help="the number of partition instances in the top")
    parser.add_argument("--flops", type=int, default=0, help="the number of scan flops that the scan inputs reach")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    try:
        summary, lines, failures = run(arguments)
    except CheckError as error:
        report.write_text(f"FAIL {error}\n")
        sys.exit(f"scan_input_cone: FAIL {error}")
    status = "FAIL" if failures else "PASS"
    report.write_text("\n".join([f"{status} {summary}"] + [f"FAIL {line}" for line in failures] + lines) + "\n")
    for line in failures[:40]:
        print(f"scan_input_cone: FAIL {line}")
    if len(failures) > 40:
        print(f"scan_input_cone: {len(failures) - 40} more failures in {report}")
    print(f"scan_input_cone: {status} {summary}")
    sys.exit(1 if failures else 0)


def run(arguments):
    cells = {}
    if not arguments.liberty:
        raise CheckError("no Liberty files given")
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.lef:
        read_lef(path, cells)

    modules = {}
    for path in arguments.netlist:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is in two netlists")
            modules[name] = module
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in the netlists")
    levels = {name: Level(module, cells, modules) for name, module in modules.items()}
    design = Design(arguments.top, levels)
    top = levels[arguments.top]

    partitions = [instance for instance, master in top.masters.items() if master in modules]
    if len(partitions) < arguments.partitions:
        raise CheckError(f"{len(partitions)} partition instances in {arguments.top}, not {arguments.partitions}")
    ports = [bit for bit in top.module.bits("scan_in") if SCAN_INPUT.match(bit)] \
        if top.module.directions.get("scan_in") == "input" else []
    ports.sort(key=lambda bit: int(SCAN_INPUT.match(bit)[1]))
    if len(ports) < arguments.scan_inputs:
        raise CheckError(f"{len(ports)} scan input ports in {arguments.top}, not {arguments.scan_inputs}")

    cone = scan_enable_cone(design, arguments.scan_enable)
    result = {"failures": [], "flops": {}, "latches": set(), "crossings": set()}
    lines = ["", "ENDPOINTS BY SCAN INPUT"]
    endpoints = 0
    for port in ports:
        before = len(result["flops"])
        reached = follow(design, port, cone, result)
        endpoints += len(reached)
        flops = len(result["flops"]) - before
        lines.append(f"{port} {' '.join(reached)}")
        if flops == 0:
            result["failures"].append(f"{port}: reaches no scan flop")

    shared = [name for name, found in result["flops"].items() if len(found) > 1]
    for name in shared:
        result["failures"].append(f"{' '.join(result['flops'][name])}: all reach {name}/SI")
    if len(result["flops"]) < arguments.flops:
        result["failures"].append(f"{len(result['flops'])} scan flops are reached, not {arguments.flops}")
    expected_crossings = sum(len(modules[top.masters[instance]].bits("scan_in")) for instance in partitions)
    if len(result["crossings"]) < expected_crossings:
        result["failures"].append(f"{len(result['crossings'])} of {expected_crossings} partition scan inputs are reached")

    summary = (f"{len(ports)} scan inputs followed, {len(result['crossings'])} partition scan inputs crossed, "
               f"{endpoints} endpoints, {len(result['flops'])} scan flops, "
               f"{len(result['latches'])} lockup latches, {len(result['failures'])} failures")
    counts = scan_enable_coverage(design, cone)
    lines += ["", "SE PINS OF ALL SCAN FLOPS",
              f"{counts['scan_en']} from scan_en, {counts['spare']} spares and {counts['other']} others not from scan_en"]
    return summary, lines, result["failures"]


if __name__ == "__main__":
    main()
