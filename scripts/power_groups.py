#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def read_text(path):
    need_file(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# NETLIST
# A flat netlist as the layout writes it: declarations, assigns and cell instances, nothing else.
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(\S+)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;", text, re.S)
        if not module or "endmodule" not in text:
            fail(f"{path}: no module with an endmodule")
        self.name = module.group(1)
        body = text[module.end():text.rindex("endmodule")]
        line = text[:module.end()].count("\n") + 1
        for statement in body.split(";"):
            here = line
            line += statement.count("\n")
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = DECLARATION.match(statement)
            if match:
                if match.group(1) != "wire":
                    self.ports[plain(match.group(3))] = (match.group(1), match.group(2))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[plain(match.group(1))] = plain(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}:{here}: unparsed statement '{statement[:80]}'")
            name = plain(match.group(2))
            connections = {}
            rest = match.group(3)
            for pin, net in CONNECTION.findall(rest + " "):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            if CONNECTION.sub("", rest).replace(",", "").strip():
                fail(f"{path}:{here}: unparsed connections of {name}")
            self.cells[name] = match.group(1)
            self.pins[name] = connections


# LIBERTY
# Groups are read as a tree, for the cells that the netlist uses.
def liberty_cells(paths, wanted):
    cells = {}
    brace = re.compile(r"[{}]")
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match.group(1) in cells or match.group(1) not in wanted:
                continue
            depth = 1
            for found in brace.finditer(text, match.end()):
                depth += 1 if found.group() == "{" else -1
                if not depth:
                    break
            if depth:
                fail(f"{path}: cell {match.group(1)} has no closing brace")
            cells[match.group(1)] = (path, text[match.end():found.start()])
    return cells


def parse_group(text):
    items = []
    position = 0
    token = re.compile(r"\s*(?:([\w$.]+)\s*\(([^()]*)\)\s*(\{|;)?|([\w$.]+)\s*:\s*(\"[^\"]*\"|[^;\n]*?)[ \t]*[;\n]|(\}))", re.S)
    stack = [items]
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            fail(f"liberty: unparsed text '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                fail("liberty: unbalanced braces")
        elif match.group(4):
            stack[-1].append((match.group(4), match.group(5).strip('"'), None))
        elif match.group(3) == "{":
            children = []
            stack[-1].append((match.group(1), match.group(2).strip().strip('"'), children))
            stack.append(children)
        else:
            stack[-1].append((match.group(1), match.group(2).strip(), None))
    return items


def attribute(group, name, default=None):
    for key, value, children in group:
        if key == name and children is None:
            return value
    return default


def subgroups(group, name):
    return [(value, children) for key, value, children in group if key == name and children is not None]


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.tree = parse_group(text)
        self.sequential = bool(subgroups(self.tree, "ff") or subgroups(self.tree, "latch"))
        self.leakage = float(attribute(self.tree, "cell_leakage_power", "0"))
        self.pins = {}
        for kind in ("pin", "bus"):
            for value, children in subgroups(self.tree, kind):
                self.pins[value] = children
                for inner, grand in subgroups(children, "pin"):
                    self.pins[inner] = grand
        self.inputs = [pin for pin, body in self.pins.items() if attribute(body, "direction") == "input"]
        self.outputs = [pin for pin, body in self.pins.items() if attribute(body, "direction") == "output"]
        self.clocks = [pin for pin, body in self.pins.items() if attribute(body, "clock") == "true"]

    def capacitance(self, pin):
        body = self.pins.get(pin)
        if body is None:
            body = self.pins.get(re.sub(r"\[\d+\]$", "", pin))
        if body is None:
            fail(f"liberty: {self.name} has no pin {pin}")
        return float(attribute(body, "capacitance", "0"))

    def pin_energy(self, pin, slew, state=None, related=None, load=0.0, edges=("rise_power", "fall_power")):
        # Energy of one cycle on the pin in fJ (pJ for the memories), summed over its supply pins.
        total = 0.0
        for _, power in subgroups(self.pins[pin], "internal_power"):
            when = attribute(power, "when")
            if state is not None and when is not None and not evaluate(when, state):
                continue
            if attribute(power, "related_pin") != related:
                continue
            for edge in edges:
                for _, table in subgroups(power, edge):
                    total += lookup(table, slew, load)
        return total

    def hold_energy(self, slew):
        # A clock cycle in which the register keeps its value, averaged over both values.
        clock = self.clocks[0]
        data = "D" if "D" in self.pins else None
        output = next((pin for pin in ("QN", "Q") if pin in self.outputs), None)
        energies = []
        for value in (0, 1):
            state = {pin: 0 for pin in self.inputs if pin != clock}
            for pin in self.inputs:
                if re.match(r"(RESET|SET|CLR|PRE)", pin):
                    state[pin] = 1
            if data:
                state[data] = value
            if output:
                state[output] = value if output == "Q" else 1 - value
            energies.append(self.pin_energy(clock, slew, state))
        return sum(energies) / len(energies)


def evaluate(expression, state):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name, value in state.items():
        python = re.sub(rf"\b{name}\b", str(bool(value)), python)
    try:
        return eval(python, {"__builtins__": {}})
    except Exception:
        fail(f"liberty: cannot evaluate when '{expression}' in {state}")


def interpolate(points, values, at):
    if len(values) == 1 or at <= points[0]:
        return values[0]
    for low, high, first, second in zip(points, points[1:], values, values[1:]):
        if at <= high:
            return first + (second - first) * (at - low) / (high - low)
    return values[-1]


def lookup(table, slew, load=0.0):
    values = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", attribute(table, "values", "0"))]
    first = attribute(table, "index_1")
    second = attribute(table, "index_2")
    if first is None or len(values) == 1:
        return values[0]
    slews = [float(number) for number in first.strip('"').split(",")]
    if second is None:
        return interpolate(slews, values[:len(slews)], slew)
    loads = [float(number) for number in second.strip('"').split(",")]
    if len(values) != len(slews) * len(loads):
        fail("liberty: table size does not match its indexes")
    rows = [interpolate(loads, values[row * len(loads):(row + 1) * len(loads)], load) for row in range(len(slews))]
    return interpolate(slews, rows, slew)


# SIGN-OFF FOLDER
class Signoff:
    def __init__(self, folder):
        self.folder = folder
        report = json.loads(read_text(os.path.join(folder, "report.json")))
        self.figures = report.get("figures")
        if not isinstance(self.figures, dict) or "power_mw" not in self.figures:
            fail(f"{folder}/report.json has no power figures")
        self.name = report.get("name", "")
        self.power = {}
        path = os.path.join(folder, "power", "instances.tsv")
        lines = read_text(path).split("\n")
        if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{lines[0][:80]}'")
        if lines[-1] != "":
            fail(f"{path}:{len(lines)}: last line has no end, the table is cut off")
        for number, line in enumerate(lines[1:-1], start=2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line '{line[:80]}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            self.power[fields[0]] = (fields[1], internal, switching, leakage, total)
        script = read_text(os.path.join(folder, "power", "power.tcl"))
        match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", script)
        if not match:
            fail(f"{folder}/power/power.tcl: no library list")
        self.libraries = []
        for library in re.findall(r"\"([^\"]+)\"", match.group(1)):
            own = os.path.join(folder, "power", os.path.basename(library))
            self.libraries.append(own if os.path.isfile(own) else need_file(library))
        self.clocks = {}
        for line in read_text(os.path.join(folder, "power", "clocks.log")).splitlines():
            if line.startswith("CLOCK "):
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{folder}/power/clocks.log: unparsed line '{line}'")
                self.clocks[fields[1]] = float(fields[2]) * 1e9
        if not self.clocks:
            fail(f"{folder}/power/clocks.log: no clock")

    def figure(self, name):
        value = self.figures.get(name)
        return None if value is None else float(value)


# SIMULATION COUNTS
def read_counts(path):
    edges = defaultdict(dict)
    groups = defaultdict(dict)
    memories = defaultdict(dict)
    window = None
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("POWER_"):
            continue
        fields = line.split()
        try:
            if fields[0] == "POWER_WINDOW" and len(fields) == 3:
                window = (float(fields[1]), float(fields[2]))
            elif fields[0] == "POWER_EDGES" and len(fields) == 5:
                edges[fields[2]][fields[1]] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "POWER_GROUP" and len(fields) == 6:
                groups[(fields[2], fields[3])][fields[1]] = (int(fields[4]), int(fields[5]))
            elif fields[0] == "POWER_SRAM" and len(fields) == 5:
                memories[fields[1]][fields[2]] = (int(fields[3]), int(fields[4]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line[:80]}'")
    if window is None or not edges:
        fail(f"{path}: no POWER_WINDOW or POWER_EDGES lines, the simulation did not run to its end")
    return window, edges, groups, memories


# GROUPS
STAGES = ["IN", "H1", "H2", "RD", "RQ", "SK", "MN", "SB", "DB", "CB", "AI", "AG", "GI", "VO"]
PIPE_GROUPS = [f"stage {stage}" for stage in STAGES] + [
    "sketch ages", "bucket row ages", "sketch bypass", "bucket bypass", "class buckets",
    "configuration and thresholds", "statistics counters", "timebase", "MBIST collars", "spare flops", "other"]
TOP_GROUPS = ["aggregate buckets", "ring bridge and irl_regs", "TAP", "MBIST sequencer", "port registers", "other"]


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


def stage(edge):
    return f"stage {STAGES[edge]}"


def pipe_group(instance):
    name = register_name(instance)
    if name.startswith("spare"):
        return "spare flops"
    if re.search(r"\.u_(sram|bucket_sram|profile_sram)\.", name) or re.match(r"mbist_\w+_q\b", name) \
            or re.match(r"(drain_q|unavailable_q)\b", name):
        return "MBIST collars"
    match = re.match(r"(valid_q|live_q|class_q|source_steal_q|destination_steal_q|steal_q|offender_q|source_pass_q)\[(\d+)\]", name)
    if match:
        return stage(int(match.group(2)))
    match = re.match(r"time_q\[(\d+)\]", name)
    if match:
        return stage(int(match.group(1)) + 1)
    if re.match(r"desc_\w+_q\b", name):
        return stage(0)
    if name.startswith("agg_grant_q"):
        return stage(12)
    if name.startswith("destination_pass_q"):
        return stage(9)
    if re.match(r"destination_(row|tag|profile)_q\b", name):
        return stage(3)
    if re.match(r"cfg_\w+_q\b", name) or name.startswith("u_regs."):
        return "configuration and thresholds"
    if re.match(r"u_hash\.(source_low_q|source_high_q|destination_low_q|destination_high_q|group_q|class_q)\b", name):
        return stage(1)
    if name.startswith("u_hash."):
        return stage(2)
    match = re.match(r"g_row\[\d+\]\.u_sketch_row\.(\w+)", name)
    if match:
        field = match.group(1)
        if field == "age_q" or re.match(r"g_age\[\d+\]\.age_q", name.split(".u_sketch_row.", 1)[1]):
            return "sketch ages"
        if re.match(r"(write|first|second)_", field):
            return "sketch bypass"
        if field.startswith("read_"):
            return stage(3)
        if re.match(r"(update_|from_)", field):
            return stage(4)
        if field == "count":
            return stage(5)
        return "other"
    if name.startswith("u_sketch_min."):
        return stage(6)
    match = re.match(r"u_(source|destination)_table\.(\w+)", name)
    if match:
        base = 0 if match.group(1) == "source" else 1
        field = match.group(2)
        if field == "row_age_q" or re.match(r"g_age\[\d+\]\.row_age_q", name.split("_table.", 1)[1]):
            return "bucket row ages"
        if re.match(r"(write|first|second)_", field):
            return "bucket bypass"
        if re.match(r"(buffer_|profile_valid_q)", field):
            return "configuration and thresholds"
        for prefix, edge in (("read_", 3), ("steal", 3), ("fetch_", 4), ("compare_", 5), ("base_", 5), ("refill_", 6),
                             ("pass", 7), ("collision", 7)):
            if field.startswith(prefix):
                return stage(edge + base)
        return "other"
    if name.startswith("u_class_buckets."):
        return "class buckets"
    if re.match(r"u_verdict\.(g_count|u_source_collisions|u_destination_collisions)\b", name):
        return "statistics counters"
    match = re.match(r"u_verdict\.(valid_q|reason_q)\[(\d+)\]", name)
    if match:
        return stage(int(match.group(2)))
    if name.startswith("u_verdict."):
        return stage(13)
    if name.startswith("u_timebase."):
        return "timebase"
    return "other"


def top_group(instance):
    name = register_name(instance)
    if re.match(r"u_agg\.(in_valid|in_class|in_same|in_count|grant)\b", name):
        return "port registers"
    if name.startswith("u_agg."):
        return "aggregate buckets"
    if name.startswith("u_ring_bridge.") or name.startswith("u_regs."):
        return "ring bridge and irl_regs"
    if name.startswith("u_tap."):
        return "TAP"
    if name.startswith("u_mbist_seq."):
        return "MBIST sequencer"
    return "other"


LEVELS = {"pipe": (PIPE_GROUPS, pipe_group), "top": (TOP_GROUPS, top_group)}


# CLOCK TREE
class ClockTree:
    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        loads = defaultdict(list)
        drivers = {}
        for instance, connections in netlist.pins.items():
            if not connections:
                continue
            cell = cells[netlist.cells[instance]]
            for pin, net in connections.items():
                if pin in cell.outputs:
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
        self.level = {}
        self.clock_of = {}
        self.parent = {}
        self.sinks = []
        frontier = []
        for clock in clocks:
            if clock not in netlist.ports:
                fail(f"{netlist.path}: clock {clock} is no port")
            frontier.append((clock, clock, None, 0))
        seen = set()
        while frontier:
            net, clock, parent, depth = frontier.pop()
            for instance, pin in loads.get(net, []):
                cell = cells[netlist.cells[instance]]
                if cell.sequential or not cell.outputs or len(cell.outputs) > 1 or cell.name.startswith(("fake", "irl_")):
                    self.sinks.append((instance, pin, parent, clock, cell.capacitance(pin)))
                    continue
                if instance in seen:
                    continue
                seen.add(instance)
                self.level[instance] = depth + 1
                self.clock_of[instance] = clock
                self.parent[instance] = parent
                output = netlist.pins[instance].get(cell.outputs[0])
                if output:
                    frontier.append((output, clock, instance, depth + 1))
        self.flop_clock = {instance: clock for instance, _, _, clock, _ in self.sinks}

    def attribute(self, group_of):
        # Each buffer's power goes to the groups in proportion to the sink pin capacitance below it.
        below = defaultdict(lambda: defaultdict(float))
        leaf = defaultdict(lambda: defaultdict(float))
        for instance, _, parent, _, capacitance in self.sinks:
            group = group_of(instance)
            if parent is not None:
                leaf[parent][group] += capacitance
            node = parent
            while node is not None:
                below[node][group] += capacitance
                node = self.parent[node]
        return below, leaf


# FORMAT
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("--pipe-netlist", required=True)
    probe.add_argument("--top-netlist", required=True)
    probe.add_argument("--pipe-signoff", required=True)
    probe.add_argument("--top-signoff", required=True)
    probe.add_argument("--output", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("--level", choices=LEVELS, required=True)
    tables.add_argument("--netlist", required=True)
    tables.add_argument("--synth", required=True)
    tables.add_argument("--rest", required=True, help="sign-off folder of the whole run")
    tables.add_argument("--flood", required=True, help="sign-off folder of the flood window")
    tables.add_argument("--counts", required=True, help="simulation log of the probes")
    tables.add_argument("--limits", help="sign-off limits with the stated macro power")
    tables.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    tables.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            write_probe(arguments)
        else:
            write_tables(arguments)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)


# TABLES
def load_shares(model, groups_counts, edges_counts):
    # Mean over the instances of the level (the eight partitions) of changed edges over edges.
    shares = {}
    spread = {}
    labels = {group.replace(" ", "_"): group for group in model.groups}
    for (group, clock), by_instance in groups_counts.items():
        if group not in labels:
            fail(f"unknown group {group} in the simulation counts")
        label = labels[group]
        values = {"rest": [], "flood": []}
        for instance, (whole, window) in by_instance.items():
            edges = edges_counts[clock].get(instance)
            if edges is None:
                fail(f"no POWER_EDGES line for {instance} on {clock}")
            values["rest"].append(whole / edges[0])
            values["flood"].append(window / edges[1] if edges[1] else 0.0)
        shares[(label, clock)] = {key: sum(value) / len(value) for key, value in values.items()}
        spread[(label, clock)] = {key: (min(value), max(value)) for key, value in values.items()}
    return shares, spread


def enabled_registers(path):
    return {name for name in Netlist(path).cells if re.search(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_", name)}


def write_tables(arguments):
    rest = Signoff(arguments.rest)
    flood = Signoff(arguments.flood)
    runs = {"rest": rest, "flood": flood}
    model = Level(arguments.level, arguments.netlist, rest)
    window, edges_counts, groups_counts, memories = read_counts(arguments.counts)
    module = {"pipe": "irl_pipe", "top": "irl_top"}[arguments.level]
    own = {key: {instance: value for instance, value in by_instance.items()
                 if (".u_pipe" in instance) == (arguments.level == "pipe")}
           for key, by_instance in groups_counts.items()}
    own = {key: value for key, value in own.items() if value}
    if not own:
        fail(f"{arguments.counts}: no POWER_GROUP lines of {module}")
    shares, spread = load_shares(model, own, edges_counts)
    enabled = enabled_registers(arguments.synth)
    for name, run in runs.items():
        missing = [instance for instance in model.netlist.cells if instance not in run.power]
        if missing:
            fail(f"{run.folder}/power/instances.tsv has no row for {len(missing)} cells of the netlist, "
                 f"{missing[0]} first")
    period = {clock: value for clock, value in rest.clocks.items()}
    slew = rest.figure("clock_slew_ps") or 20.0
    out = []

    def group_of(instance):
        if instance in model.macros:
            return "partitions" if model.netlist.cells[instance] == "irl_pipe" else "SRAMs"
        return model.group_of(instance)

    def key_of(instance):
        return (group_of(instance), model.tree.flop_clock.get(instance, ""))

    # POWER SUMMARY
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"]
    rows = []
    for name in names:
        values = [run.figure(name) for run in (flood, rest)]
        rows.append([name] + ["not reported" if value is None else f"{value:.3f}" for value in values])
    out.append(f"Sign-off figures of {module}, flood window ({flood.folder}) and whole run ({rest.folder})\n")
    out.append(rst_table(["Figure", "Flood", "Rest"], rows))

    # GROUP POWER
    flops = defaultdict(list)
    for instance in model.flops:
        flops[key_of(instance)].append(instance)
    below, leaf = model.tree.attribute(key_of)
    clock_power = {name: defaultdict(float) for name in runs}
    leaf_power = {name: defaultdict(float) for name in runs}
    tree_total = {name: 0.0 for name in runs}
    for buffer in model.tree.level:
        for name, run in runs.items():
            power = run.power[buffer][4]
            tree_total[name] += power
            total = sum(below[buffer].values())
            for key, capacitance in below[buffer].items():
                clock_power[name][key] += power * capacitance / total if total else 0.0
            for key, capacitance in leaf[buffer].items():
                leaf_power[name][key] += power * capacitance / total if total else 0.0
    sequential = {name: sum(run.power[instance][4] for instance in model.flops) for name, run in runs.items()}
    keys = []
    for group in model.groups + ["SRAMs", "partitions"]:
        for clock in sorted(period):
            key = (group, clock)
            if flops.get(key) or clock_power["rest"].get(key):
                keys.append(key)
    rows = []
    share_rows = []
    table = {}
    for key in keys:
        members = flops.get(key, [])
        group, clock = key
        with_enable = sum(1 for instance in members if instance in enabled)
        share = shares.get(key)
        if members and share is None and any(has_rtl(instance) for instance in members):
            fail(f"{arguments.counts}: no load counts for {group} on {clock}")
        share = share or {"rest": 0.0, "flood": 0.0}
        seq = {name: sum(run.power[instance][4] for instance in members) for name, run in runs.items()}
        table[key] = (members, with_enable, share, seq)
        label = group if len(period) == 1 else f"{group} ({clock})"
        rows.append([label, len(members) or "-", f"{with_enable} / {len(members) - with_enable}" if members else "-",
                     f"{100 * share['flood']:.1f}" if members else "-", f"{100 * share['rest']:.1f}" if members else "-",
                     f"{1e3 * seq['flood']:.3f}", f"{1e3 * clock_power['flood'][key]:.3f}",
                     f"{1e3 * seq['rest']:.3f}", f"{1e3 * clock_power['rest'][key]:.3f}"])
        share_rows.append([label, f"{percent(seq['flood'], sequential['flood']):.1f}",
                           f"{percent(clock_power['flood'][key], tree_total['flood']):.1f}",
                           f"{percent(seq['rest'], sequential['rest']):.1f}",
                           f"{percent(clock_power['rest'][key], tree_total['rest']):.1f}"])
    rows.append(["total", len(model.flops), f"{sum(1 for i in model.flops if i in enabled)} / "
                 f"{sum(1 for i in model.flops if i not in enabled)}", "", "",
                 f"{1e3 * sequential['flood']:.3f}", f"{1e3 * tree_total['flood']:.3f}",
                 f"{1e3 * sequential['rest']:.3f}", f"{1e3 * tree_total['rest']:.3f}"])
    out.append(f"\nRegister groups of {module} (load share in % of edges, mean over {len(next(iter(own.values())))} "
               f"instances; power in mW)\n")
    out.append(rst_table(["Group", "Flops", "Enable / none", "Load flood", "Load rest", "Seq flood", "Clock flood",
                          "Seq rest", "Clock rest"], rows))
    out.append(f"\nShares of sequential and clock power of {module} (%)\n")
    out.append(rst_table(["Group", "Seq flood", "Clock flood", "Seq rest", "Clock rest"], share_rows))
    out.append(f"\nSign-off's sequential figure {flood.figure('sequential_power_mw'):.3f} / "
               f"{rest.figure('sequential_power_mw'):.3f} mW and clock figure {flood.figure('clock_power_mw'):.3f} / "
               f"{rest.figure('clock_power_mw'):.3f} mW (flood / rest) against the sums above.\n")
    spread_rows = [[f"{key[0]} ({key[1]})", f"{100 * low:.1f} to {100 * high:.1f}",
                    f"{100 * spread[key]['rest'][0]:.1f} to {100 * spread[key]['rest'][1]:.1f}"]
                   for key, (low, high) in ((key, spread[key]["flood"]) for key in spread)]
    if arguments.level == "pipe":
        out.append("\nLoad share over the eight partitions, lowest to highest (%)\n")
        out.append(rst_table(["Group", "Flood", "Rest"], spread_rows))

    # CLOCK TREE BY LEVEL
    rows = []
    by_level = defaultdict(list)
    for buffer, depth in model.tree.level.items():
        by_level[(model.tree.clock_of[buffer], depth)].append(buffer)
    for (clock, depth), buffers in sorted(by_level.items()):
        cells = defaultdict(int)
        for buffer in buffers:
            cells[model.netlist.cells[buffer].replace("_ASAP7_75t", "")] += 1
        leaves = sum(1 for buffer in buffers if leaf[buffer])
        rows.append([clock, depth, len(buffers), leaves, ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())),
                     f"{1e3 * sum(flood.power[b][4] for b in buffers):.3f}",
                     f"{1e3 * sum(rest.power[b][4] for b in buffers):.3f}"])
    out.append(f"\nClock tree of {module} by level from the clock port (power in mW)\n")
    out.append(rst_table(["Clock", "Level", "Cells", "Leaves", "Kinds", "Flood", "Rest"], rows))

    # GATING ESTIMATE
    library = liberty_cells(rest.libraries, {arguments.gate_cell})
    if arguments.gate_cell not in library:
        fail(f"gate cell {arguments.gate_cell} is in no library of the sign-off power run")
    gate = Cell(arguments.gate_cell, library[arguments.gate_cell][1])
    enable_pin = next(pin for pin in gate.inputs if pin.startswith("EN"))
    test_pins = [pin for pin in gate.inputs if pin not in (gate.clocks[0], enable_pin)]
    output = gate.outputs[0]

    def gate_energy(on, load):
        state = {enable_pin: on, output: 0}
        state.update({pin: 0 for pin in test_pins})
        energy = gate.pin_energy(gate.clocks[0], slew, state)
        if on:
            energy += gate.pin_energy(output, slew, {enable_pin: 1, **{pin: 0 for pin in test_pins}},
                                      related=gate.clocks[0], load=load)
        return energy

    rows = []
    totals = {name: 0.0 for name in runs}
    for key in keys:
        members, with_enable, share, seq = table[key]
        if not with_enable:
            continue
        group, clock = key
        frequency = 1e3 / period[clock]
        gated = [instance for instance in members if instance in enabled]
        clusters = defaultdict(list)
        for instance, pin, parent, _, capacitance in model.tree.sinks:
            if instance in enabled and key_of(instance) == key:
                clusters[parent].append(capacitance)
        cells = {model.netlist.cells[instance] for instance in gated}
        hold = {cell: model.cells[cell].hold_energy(slew) for cell in cells}
        result = []
        for name in ("flood", "rest"):
            stopped = 1.0 - share[name]
            flop_saving = sum(hold[model.netlist.cells[instance]] for instance in gated) * frequency * stopped * 1e-6
            tree_saving = leaf_power[name][key] * 1e3 * with_enable / len(members) * stopped
            cost = sum(share[name] * gate_energy(1, sum(loads)) + stopped * gate_energy(0, sum(loads))
                       for loads in clusters.values()) * frequency * 1e-6
            net = flop_saving + tree_saving - cost
            totals[name] += max(net, 0.0)
            result += [f"{flop_saving + tree_saving:.3f}", f"{cost:.3f}", f"{net:.3f}"]
        rows.append([group if len(period) == 1 else f"{group} ({clock})", with_enable, len(clusters)] + result)
    rows.append(["total of the groups that gain", "", "", "", "", f"{totals['flood']:.3f}", "", "", f"{totals['rest']:.3f}"])
    out.append(f"\nGating the flops that have an enable in the RTL, stopped in the edges without a load, one "
               f"{arguments.gate_cell} a leaf cluster (mW; {gate_energy(1, 8.0):.3f} fJ an enabled edge at 8 fF, "
               f"{gate_energy(0, 8.0):.3f} fJ a stopped edge; flop hold "
               f"{model.cells['SDFHx1_ASAP7_75t_R'].hold_energy(slew) if 'SDFHx1_ASAP7_75t_R' in model.cells else 0:.3f} fJ)\n")
    out.append(rst_table(["Group", "Flops", "Gates", "Saved flood", "Gates flood", "Net flood", "Saved rest",
                          "Gates rest", "Net rest"], rows))

    # MEMORIES
    if model.macros and arguments.level == "pipe":
        stated = {}
        if arguments.limits:
            limits = tomllib.loads(read_text(arguments.limits))
            stated = limits.get("power", {}).get("macro_mw", {})
        rows = []
        counts = defaultdict(lambda: defaultdict(lambda: [0, 0]))
        instances = defaultdict(set)
        for path, counters in memories.items():
            match = re.search(r"\.u_pipe\d+\.(.*)\.u_power_probe$", path)
            if not match:
                fail(f"{arguments.counts}: unexpected probe path {path}")
            for counter, (whole, flooded) in counters.items():
                counts[match.group(1)][counter][0] += whole
                counts[match.group(1)][counter][1] += flooded
                instances[match.group(1)].add(path)
        for macro in sorted(model.macros):
            wrapper = macro.rsplit(".u_macro", 1)[0]
            cell = model.cells[model.netlist.cells[macro]]
            counter = counts.get(wrapper)
            if counter is None:
                fail(f"{arguments.counts}: no access counts of {wrapper}")
            for name, index in (("flood", 1), ("rest", 0)):
                run = runs[name]
                _, internal, switching, leakage, total = run.power[macro]
                edges = counter["edges"][index]
                frequency = 1e3 / period["clk"]
                ports = {}
                for pin in cell.clocks:
                    ports[pin] = cell.pin_energy(pin, slew) * frequency * 1e-3
                clock_pins = sum(ports.values())
                reads = counter["reads"][index] / edges
                writes = counter["writes"][index] / edges
                if len(cell.clocks) == 2:
                    read_clock = next(pin for pin in cell.clocks if pin.startswith("r"))
                    write_clock = next(pin for pin in cell.clocks if pin.startswith("w"))
                    split = (ports[read_clock] * reads, ports[write_clock] * writes,
                             ports[read_clock] * (1 - reads) + ports[write_clock] * (1 - writes))
                else:
                    split = (clock_pins * reads, clock_pins * writes, clock_pins * (1 - reads - writes))
                rows.append([f"{wrapper} ({name})", f"{100 * reads:.1f}", f"{100 * writes:.1f}",
                             f"{split[0]:.3f}", f"{split[1]:.3f}", f"{split[2]:.3f}",
                             f"{max(1e3 * (internal - clock_pins * 1e-3) + 1e3 * switching, 0.0):.3f}", f"{1e3 * leakage:.3f}",
                             f"{float(stated.get(cell.name, 0.0)):.3f}", f"{1e3 * total + float(stated.get(cell.name, 0.0)):.3f}"])
        out.append(f"\nMemories of {module}: clock-pin power split by the edges with a read, a write or neither, "
                   f"the other pins and outputs, leakage and the stated power of the sign-off limits (mW; "
                   f"read and write shares in % of edges, summed over the partitions)\n")
        out.append(rst_table(["Memory", "Reads", "Writes", "Read clk", "Write clk", "Idle clk", "Pins", "Leakage",
                              "Stated", "Total"], rows))
        rows = []
        for wrapper, counter in sorted(counts.items()):
            pipes = len(instances[wrapper])
            for name, (whole, flooded) in sorted(counter.items()):
                if name in ("edges", "both"):
                    continue
                rows.append([wrapper, name, pipes, flooded, whole])
        out.append(f"\nAccess counts summed over the partitions, edges in {window[0]:.0f} to {window[1]:.0f} ns "
                   f"(flood) and in the whole run (rest)\n")
        out.append(rst_table(["Unit", "Count", "Partitions", "Flood", "Rest"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_groups: {module} tables in {arguments.output}")



# LEVEL
class Level:
    def __init__(self, level, netlist_path, signoff):
        self.level = level
        self.groups, self.group_of = LEVELS[level]
        self.netlist = Netlist(netlist_path)
        used = set(self.netlist.cells.values())
        library = liberty_cells(signoff.libraries, used)
        self.cells = {}
        for name in sorted(used):
            if name in library:
                self.cells[name] = Cell(name, library[name][1])
        # Fill and tap cells have no view and no pins. Any other cell without one is an error.
        for instance, cell in self.netlist.cells.items():
            if cell not in self.cells:
                if self.netlist.pins[instance]:
                    fail(f"{netlist_path}: cell {cell} of {instance} is in no library of the sign-off power run")
        self.physical = {instance for instance, cell in self.netlist.cells.items() if cell not in self.cells}
        self.tree = ClockTree(self.netlist, self.cells, sorted(signoff.clocks))
        self.flops = [name for name, cell in self.netlist.cells.items()
                      if name not in self.physical and self.cells[cell].sequential]
        self.macros = [name for name, cell in self.netlist.cells.items()
                       if name not in self.physical and not self.cells[cell].sequential and self.cells[cell].clocks
                       and not cell.startswith("ICG")]
        missing = [name for name in self.flops if name not in self.tree.flop_clock]
        if missing:
            fail(f"{netlist_path}: {len(missing)} registers take no clock from the tree, {missing[0]} first")


def has_rtl(name):
    return not re.match(r"(spare|scan_lockup)", name)


# PROBE
def write_probe(arguments):
    out = []
    for level, path, folder, module in (("pipe", arguments.pipe_netlist, arguments.pipe_signoff, "irl_pipe"),
                                        ("top", arguments.top_netlist, arguments.top_signoff, "irl_top")):
        signoff = Signoff(folder)
        model = Level(level, path, signoff)
        clocks = sorted(signoff.clocks)
        variables = defaultdict(lambda: defaultdict(list))
        for name in model.flops:
            if not has_rtl(name):
                continue
            register = register_name(name)
            variable = re.sub(r"(\[\d+\])+$", "", register)
            key = (model.group_of(name), model.tree.flop_clock[name])
            variables[variable][key].append(register)
        terms = defaultdict(list)
        for variable, by_key in sorted(variables.items()):
            # Names go up through the module's own name, which finds the bound instance's parent.
            if len(by_key) == 1:
                terms[next(iter(by_key))].append("{>>{%s.%s}}" % (module, variable))
            else:
                for key, registers in by_key.items():
                    terms[key].extend(f"{module}.{register}" for register in sorted(set(registers)))
        ports = ", ".join(f"input logic {clock}" for clock in clocks)
        out.append(f"module power_groups_{level} ({ports});")
        out.append("  real from_ns, to_ns;")
        out.append("")
        out.append("  initial begin")
        out.append("    if (!$value$plusargs(\"power_from_ns=%f\", from_ns)) from_ns = 0.0;")
        out.append("    if (!$value$plusargs(\"power_to_ns=%f\", to_ns)) to_ns = 1.0e12;")
        out.append("  end")
        final = []
        for clock in clocks:
            out.append("")
            out.append(f"  // {clock.upper()} EDGES")
            out.append(f"  real {clock}_edge;")
            out.append(f"  longint {clock}_whole = 0, {clock}_window = 0;")
            out.append(f"  always @(posedge {clock}) begin")
            out.append(f"    {clock}_edge = $realtime;")
            out.append(f"    {clock}_whole++;")
            out.append(f"    if ({clock}_edge > from_ns && {clock}_edge <= to_ns) {clock}_window++;")
            out.append("  end")
            final.append(f"    $display(\"POWER_EDGES %m {clock} %0d %0d\", {clock}_whole, {clock}_window);")
        index = 0
        for group in model.groups:
            for clock in clocks:
                body = terms.get((group, clock))
                if not body:
                    continue
                index += 1
                signal = f"group_{index}"
                joined = ",\n      ".join(body)
                out.append("")
                out.append(f"  // {group.upper()} ON {clock.upper()}")
                out.append(f"  wire [$bits({{\n      {joined}}})-1:0] {signal} = {{\n      {joined}}};")
                out.append(f"  logic [$bits({signal})-1:0] {signal}_held;")
                out.append(f"  longint {signal}_whole = 0, {signal}_window = 0;")
                out.append(f"  always @(negedge {clock}) begin")
                out.append(f"    if ({signal} !== {signal}_held) begin")
                out.append(f"      {signal}_whole++;")
                out.append(f"      if ({clock}_edge > from_ns && {clock}_edge <= to_ns) {signal}_window++;")
                out.append("    end")
                out.append(f"    {signal}_held = {signal};")
                out.append("  end")
                label = group.replace(" ", "_")
                final.append(f"    $display(\"POWER_GROUP %m {label} {clock} %0d %0d\", {signal}_whole, {signal}_window);")
        out.append("")
        out.append("  final begin")
        if level == "top":
            out.append("    $display(\"POWER_WINDOW %0.3f %0.3f\", from_ns, to_ns);")
        out.extend(final)
        out.append("  end")
        out.append("endmodule")
        out.append("")
        connections = ", ".join(f".{clock}({clock})" for clock in clocks)
        out.append(f"bind {module} power_groups_{level} u_power_groups ({connections});")
        out.append("")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_groups: probe {arguments.output}")


if __name__ == "__main__":
    main()
