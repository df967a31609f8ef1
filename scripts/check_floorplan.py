#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_64x28.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# TARGETS
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
LANE_UM = 14.0
CHAIN_SPREAD = 0.05
CHANNEL_UM = 8.0
EDGE_UM = 1.0
LEGAL_ORIENTS = {"N", "FN", "FS", "S"}

LEVELS = {
    "irl_pipe": {"top_layer": "M6", "chains": [f"scan_in[{bit}]" for bit in range(8)]},
    "irl_top": {"top_layer": "M7", "chains": [f"scan_in[{bit}]" for bit in range(64, 68)]},
}
PIPE_SIDES = {
    "west": re.compile(r"(desc_|verdict_|scan_in|scan_out)"),
    "east": re.compile(r"(agg_|cfg_|mbist_|rst_n$|scan_en$|test_mode$|clk$)"),
}
PIPE_WEST = {"desc_*", "verdict_*", "scan_in*", "scan_out*"}
PIPE_EAST = {"agg_*", "cfg_*", "mbist_*", "rst_n", "scan_en", "test_mode"}
PIPE_FIELDS = {"desc_valid": 1, "desc_src": 64, "desc_dst": 64, "desc_vrf": 12, "desc_class": 3, "desc_icmp": 16,
               "verdict_valid": 1, "verdict_allow": 1, "verdict_reason": 3, "scan_in": 8, "scan_out": 8}
SOUTH_PORTS = re.compile(r"(ring_|tck$|tms$|tdi$|tdo$|tdo_en$|trst_n$|clk$)")


# LEF
def read_lef(path, masters, sites):
    master = pin = layer = site = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2:
            site = words[1]
        elif words[0] == "MACRO":
            master = {"size": (0.0, 0.0), "class": "", "pins": {}}
            masters[words[1]] = master
            pin = site = None
        elif site is not None:
            if words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END":
                site = None
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and pin is None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = master["pins"].setdefault(words[1], {"direction": "", "rects": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
            pin = None


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.M | re.S):
        found[match[1]] = [statement.split() for statement in match[2].split(";") if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "wire_layers": set()}
    if match := re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text):
        design["units"] = float(match[1])
    scale = design["units"]
    if match := re.search(r"DIEAREA\s+(.*?);", text, re.S):
        points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[1])]
        design["die"] = points
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?",
                             text, re.M):
        site, x, y, count_x, count_y = match[1], int(match[2]), int(match[3]), int(match[4]), int(match[5])
        step_x, step_y = int(match[6] or 0), int(match[7] or 0)
        design["rows"].append((site, x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))
    parts = sections(text)

    for words in parts.get("COMPONENTS", []):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in parts.get("PINS", []):
        pin = {"net": None, "use": "SIGNAL", "layer": None, "rect": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [float(value) / scale for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                pin["layer"], pin["rect"] = words[index + 1], numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["pins"][words[1]] = pin

    for words in parts.get("NETS", []):
        name, members = words[1], []
        connections = " ".join(words[2:words.index("+")] if "+" in words else words[2:])
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            members.append((match[1], match[2]))
        design["nets"][name] = members
        if "POWER" in words or "GROUND" in words:
            continue
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                design["wire_layers"].add(words[index + 1])

    for words in parts.get("BLOCKAGES", []):
        if len(words) > 1 and words[1] == "PLACEMENT":
            kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
            for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)):
                design["blockages"].append((kind, *(float(value) / scale for value in match.groups())))
    return design


# GEOMETRY
def placed_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """The edge of the placed macro that holds its signal pins, or None where they lie on more than one."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        for layer, x1, y1, x2, y2 in pin["rects"]:
            if pin["direction"] in ("INPUT", "OUTPUT"):
                edges.add("left" if x1 <= 0.01 else "right" if x2 >= width - 0.01 else "bottom" if y1 <= 0.01 else
                          "top" if y2 >= height - 0.01 else "inside")
    if len(edges) != 1:
        return None
    flip_x = {"N": False, "FN": True, "FS": False, "S": True}.get(orient)
    flip_y = {"N": False, "FN": False, "FS": True, "S": True}.get(orient)
    if flip_x is None:
        return None
    edge = edges.pop()
    return {"left": "east" if flip_x else "west", "right": "west" if flip_x else "east",
            "bottom": "north" if flip_y else "south", "top": "south" if flip_y else "north"}.get(edge)


def front(box, edge, depth):
    x1, y1, x2, y2 = box
    return {"west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2),
            "south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth)}[edge]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def plain(name):
    return name.replace("\\", "")


# CHECKS
class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, what, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {what}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, what, reason):
        print(f"SKIP {what}: {reason}")


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (0.0, 0.0))
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def rectangle(points):
    if not points or len(points) not in (2, 4):
        return None
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    if len(points) == 4 and (len(set(xs)) != 2 or len(set(ys)) != 2):
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def check_outline(report, die, core):
    report.check("outline", die is not None, f"die {die}" if die else "the die area is not a rectangle")
    report.check("core", core is not None, f"core {tuple(round(v, 3) for v in core)}" if core else "the DEF has no rows")


def check_utilization(report, design, masters, core):
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if "SPACER" in master["class"] or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    report.check("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps and macros), target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}")


def pin_point(pin):
    if not pin["place"]:
        return None
    x, y, _ = pin["place"]
    if pin["rect"]:
        x1, y1, x2, y2 = pin["rect"]
        x, y = x + (x1 + x2) / 2, y + (y1 + y2) / 2
    return x, y


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance <= EDGE_UM else "inside"


def check_pipe_pins(report, design, die, top_layer):
    wrong, unplaced, high = [], [], []
    for name, pin in design["pins"].items():
        point = pin_point(pin)
        if point is None:
            unplaced.append(name)
            continue
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            high.append(f"{name} on {pin['layer']}")
        wanted = next((side for side, pattern in PIPE_SIDES.items() if pattern.match(plain(name))), None)
        if wanted and side_of(point, die) != wanted:
            wrong.append(f"{name} on {side_of(point, die)}, wants {wanted}")
    report.check("pins/placed", not unplaced, f"{len(unplaced)} unplaced: {unplaced[:5]}" if unplaced else f"{len(design['pins'])} placed")
    report.check("pins/sides", not wrong, "; ".join(wrong[:8]) if wrong else "west: desc, verdict, scan ports; east: agg, cfg, mbist, rst_n, scan_en, test_mode, clk")
    report.check("pins/layers", not high, "; ".join(high[:8]) if high else f"all at or below {top_layer}")
    clock = design["pins"].get("clk")
    if clock and pin_point(clock):
        middle = (die[1] + die[3]) / 2
        offset = abs(pin_point(clock)[1] - middle)
        report.check("pins/clock", offset <= 0.1 * (die[3] - die[1]), f"clk {offset:.1f} um from the middle of the east edge")


def check_macros(report, design, masters, core):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["place"]}
    report.check("macros/count", len(macros) == 8, f"{len(macros)} placed SRAMs, 8 expected with four sketch rows")
    boxes = {name: placed_box(component["place"], masters[component["master"]]["size"]) for name, component in macros.items()}
    faults = {"orientation": [], "lane": [], "keep_out": [], "edge": []}
    for name, component in sorted(macros.items()):
        label, orient = plain(name), component["place"][2]
        if orient not in LEGAL_ORIENTS:
            faults["orientation"].append(f"{label} {orient}")
            continue
        edge = pin_edge(masters[component["master"]], orient)
        if edge is None:
            faults["lane"].append(f"{label} has pins on more than one edge")
            continue
        lane = front(boxes[name], edge, LANE_UM)
        blocked = [plain(other) for other, box in boxes.items() if other != name and overlap(lane, box)]
        if not inside(lane, core) or blocked:
            faults["lane"].append(f"{label} faces {edge} into " + (f"{blocked}" if blocked else "the core edge"))
        keep_out = front(boxes[name], edge, 0.5)
        if not any(kind in ("soft", "partial") and overlap(keep_out, box) for kind, *box in design["blockages"]):
            faults["keep_out"].append(label)
        north, south = "sketch" in label, "table" in label
        gap = core[3] - boxes[name][3] if north else boxes[name][1] - core[1] if south else 0.0
        if abs(gap) > EDGE_UM:
            faults["edge"].append(f"{label} {gap:.2f} um off the {'north' if north else 'south'} core edge")
    report.check("macros/orientation", not faults["orientation"], "; ".join(faults["orientation"]) or f"all in {sorted(LEGAL_ORIENTS)}")
    report.check("macros/lanes", not faults["lane"], "; ".join(faults["lane"]) or f"every pin field faces a {LANE_UM:g} um lane clear of macros")
    report.check("macros/keep_outs", not faults["keep_out"], "no soft blockage in front of " + ", ".join(faults["keep_out"])
                 if faults["keep_out"] else "a soft blockage stands in front of every pin field")
    report.check("macros/edges", not faults["edge"], "; ".join(faults["edge"]) or "sketch SRAMs on the north core edge, tables on the south")
    rows = sorted((int(match[1]), boxes[name][0]) for name in boxes if (match := re.search(r"g_row\\?\[(\d+)\\?\]", name)))
    report.check("macros/order/sketch", len(rows) > 0 and [x for _, x in rows] == sorted(x for _, x in rows),
                 f"rows west to east at x = {[round(x, 2) for _, x in rows]}")
    source = [box for name, box in boxes.items() if "source_table" in name]
    destination = [box for name, box in boxes.items() if "destination_table" in name]
    report.check("macros/order/tables", bool(source and destination) and max(b[2] for b in source) <= min(b[0] for b in destination) + 1e-6,
                 "source table west of destination table" if source and destination else "source or destination table SRAMs not found")


def check_top(report, design, masters, die, top_layer):
    pipes = {}
    for name, component in design["components"].items():
        if component["master"] == "irl_pipe" and component["place"]:
            match = re.search(r"u_pipe(\d)", name)
            if match:
                pipes[int(match[1])] = (placed_box(component["place"], masters["irl_pipe"]["size"]), component["place"][2])
    report.check("partitions/count", sorted(pipes) == list(range(8)), f"pipes {sorted(pipes)}")
    if sorted(pipes) != list(range(8)):
        return
    for column, members, orient, edge in (("west", range(4), "N", "west"), ("east", range(4, 8), "FN", "east")):
        boxes = [pipes[p][0] for p in members]
        report.check(f"partitions/{column}/orientation", all(pipes[p][1] == orient for p in members),
                     f"{[pipes[p][1] for p in members]}, wants {orient}")
        report.check(f"partitions/{column}/order", [b[1] for b in boxes] == sorted((b[1] for b in boxes), reverse=True),
                     "pipes north to south")
        gaps = [upper[1] - lower[3] for upper, lower in zip(boxes, boxes[1:])]
        report.check(f"partitions/{column}/channels", all(0 <= gap <= CHANNEL_UM + 1e-6 for gap in gaps),
                     f"gaps {[round(g, 2) for g in gaps]} um, at most {CHANNEL_UM:g}")
        strip = min(b[0] for b in boxes) - die[0] if edge == "west" else die[2] - max(b[2] for b in boxes)
        report.check(f"partitions/{column}/edge_strip", 0 <= strip <= CHANNEL_UM + 1e-6, f"{strip:.2f} um to the die edge")
    centre = min(pipes[p][0][0] for p in range(4, 8)) - max(pipes[p][0][2] for p in range(4))
    report.check("partitions/centre_channel", 0 <= centre <= CHANNEL_UM + 1e-6, f"{centre:.2f} um")

    wrong = []
    for name, pin in design["pins"].items():
        point, label = pin_point(pin), plain(name)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", label) or re.fullmatch(r"(\w+)()", label)
        field, bit = match[1], int(match[2] or 0)
        if point is None:
            wrong.append(f"{label} unplaced")
        elif field in PIPE_FIELDS and bit < 8 * PIPE_FIELDS[field]:
            pipe = bit // PIPE_FIELDS[field]
            box = pipes[pipe][0]
            wanted = "west" if pipe < 4 else "east"
            if side_of(point, die) != wanted or not box[1] <= point[1] <= box[3]:
                wrong.append(f"{label} not on the {wanted} edge beside u_pipe{pipe}")
        elif SOUTH_PORTS.match(label) and side_of(point, die) != "south":
            wrong.append(f"{label} on {side_of(point, die)}, wants south")
    report.check("pins/sides", not wrong, "; ".join(wrong[:8]) if wrong else "pipe ports beside their partitions, ring, TAP and clk on the south edge")
    high = [f"{plain(name)} on {pin['layer']}" for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer)]
    report.check("pins/layers", not high, "; ".join(high[:8]) if high else f"all at or below {top_layer}")
    clock = design["pins"].get("clk")
    if clock and pin_point(clock):
        offset = abs(pin_point(clock)[0] - (die[0] + die[2]) / 2)
        report.check("pins/clock", offset <= 0.1 * (die[2] - die[0]), f"clk {offset:.1f} um from the middle of the south edge")


def trace_chain(design, masters, start):
    """The scan flops from the port start to a scan output, or an error text."""
    where = {}
    for net, members in design["nets"].items():
        for member in members:
            where[member] = net
    net = design["pins"].get(start, {}).get("net")
    flops, seen = 0, set()
    while net is not None:
        found, ends, waiting = [], [], [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if plain(pin).startswith("scan_out"):
                        ends.append(plain(pin))
                    continue
                master_name = design["components"].get(instance, {}).get("master", "")
                master = masters.get(master_name, {"pins": {}})
                if master["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                if master_name.startswith("SDF") and pin == "SI":
                    found.append(instance)
                elif re.match(r"(BUF|HB|INV|DLL|DHL)", master_name) or plain(instance).startswith("scan_out_gate_"):
                    # The gate of a scan output passes the chain; the scan enable's net is never followed.
                    outputs = [p for p, data in master["pins"].items() if data["direction"] == "OUTPUT"]
                    waiting += [where[(instance, p)] for p in outputs if (instance, p) in where]
        if len(found) > 1:
            return f"forks after {flops} flops into {[plain(f) for f in found[:3]]}"
        if found:
            flops += 1
            master = masters[design["components"][found[0]]["master"]]
            outputs = [p for p, data in master["pins"].items() if data["direction"] == "OUTPUT"]
            net = next((where[(found[0], p)] for p in outputs if (found[0], p) in where), None)
            continue
        if ends:
            return flops
        return f"stops after {flops} flops"
    return f"stops after {flops} flops"


def check_chains(report, design, masters, starts, stitched):
    driven = [start for start in starts if design["pins"].get(start, {}).get("net") in design["nets"]
              and any(instance != "PIN" for instance, _ in design["nets"][design["pins"][start]["net"]])]
    if not driven:
        if stitched:
            report.check("chains", False, "no scan input drives a cell, and --stitched was given")
        else:
            report.skip("chains", "no scan input drives a cell yet, so the chains are not stitched")
        return
    lengths = {start: trace_chain(design, masters, start) for start in starts}
    broken = {start: result for start, result in lengths.items() if isinstance(result, str)}
    report.check("chains/traced", not broken, "; ".join(f"{k} {v}" for k, v in broken.items()) if broken
                 else f"{len(starts)} chains")
    counts = [value for value in lengths.values() if not isinstance(value, str)]
    if counts and not broken:
        mean = statistics.mean(counts)
        worst = max(abs(count - mean) / mean for count in counts) if mean else 1.0
        report.check("chains/balance", worst <= CHAIN_SPREAD, f"lengths {counts}, mean {mean:.1f}, worst {100 * worst:.1f}% off")


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
    return match[1].strip("{}").split() if match else None


def check_settings(report, level, text):
    chains = setting(text, "scan_chains")
    wanted = len(LEVELS[level]["chains"])
    if chains is not None or level == "irl_pipe":
        report.check("settings/chains", chains == [str(wanted)], f"scan_chains {chains[0] if chains else 'not set'}, wants {wanted}")
    if level == "irl_pipe":
        for side, wanted in (("west", PIPE_WEST), ("east", PIPE_EAST)):
            given = setting(text, f"{side}_pins")
            report.check(f"settings/{side}_pins", given is not None and set(given) == wanted,
                         f"{' '.join(given) if given else 'not set'}, wants {' '.join(sorted(wanted))}")


def check_layers(report, design, text, settings, top_layer):
    layers = setting(text, "signal_layers")
    highest = layers[0].split("-")[-1] if layers else None
    report.check("layers/settings", highest == top_layer,
                 f"signal_layers reaches {highest}, wants {top_layer}" if layers else f"no signal_layers setting in {settings}")
    high = sorted(layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer))
    report.check("layers/wires", not high, f"signal wires on {high}" if high else f"no signal wire above {top_layer}")


# RELEASE 1.1 REFERENCE
def place_text(place):
    if place is None:
        return "unplaced"
    x, y, orient = place
    return f"({x:.3f}, {y:.3f}) {orient}"


def same_place(first, second):
    if first is None or second is None:
        return first == second
    return abs(first[0] - second[0]) < 1e-6 and abs(first[1] - second[1]) < 1e-6 and first[2] == second[2]


def read_reference(report, path, masters):
    try:
        reference = read_def(path)
    except (OSError, ValueError, IndexError) as error:
        report.check("reference/read", False, f"{path} cannot be read: {error!r}")
        return None
    text = Path(path).read_text(errors="replace")
    declared = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    unknown = sorted({c["master"] for c in reference["components"].values()} - masters.keys())
    problems = []
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        problems.append("no END DESIGN, so the file is cut short")
    if rectangle(reference["die"]) is None:
        problems.append("no rectangular DIEAREA")
    if not declared or int(declared[1]) != len(reference["components"]):
        problems.append(f"{len(reference['components'])} components read, "
                        f"{declared[1] if declared else 'no COMPONENTS section'} declared")
    if unknown:
        problems.append(f"no LEF for {unknown[:5]}")
    report.check("reference/read", not problems, "; ".join(problems) if problems
                 else f"{path}, {len(reference['components'])} instances")
    return None if problems else reference


def compare_instances(report, what, current, reference, wanted, required=True):
    """Instances picked by wanted(master) must match by name, master, location and orientation."""
    ours = {plain(name): c for name, c in current["components"].items() if wanted(c["master"])}
    theirs = {plain(name): c for name, c in reference["components"].items() if wanted(c["master"])}
    faults = [f"{name} removed" for name in sorted(theirs.keys() - ours.keys())]
    faults += [f"{name} added" for name in sorted(ours.keys() - theirs.keys())]
    for name in sorted(ours.keys() & theirs.keys()):
        mine, old = ours[name], theirs[name]
        if mine["master"] != old["master"]:
            faults.append(f"{name} is {mine['master']}, was {old['master']}")
        elif not same_place(mine["place"], old["place"]):
            faults.append(f"{name} at {place_text(mine['place'])}, was {place_text(old['place'])}")
    if not theirs and not ours:
        report.check(what, not required, "none in either DEF" + (", so nothing is compared" if required else ""))
        return
    report.check(what, not faults, "; ".join(faults[:6]) if faults else f"{len(theirs)} match the reference in master, location and orientation")


def check_reference(report, level, design, masters, path):
    reference = read_reference(report, path, masters)
    if reference is None:
        return
    die, old_die = rectangle(design["die"]), rectangle(reference["die"])
    equal = die is not None and all(abs(a - b) < 1e-6 for a, b in zip(die, old_die))
    report.check("reference/die", equal, f"die {die}" + ("" if equal else f", was {old_die}"))

    def macro(name):
        return masters[name]["class"].startswith("BLOCK") and name != "irl_pipe"

    if level == "irl_pipe":
        compare_instances(report, "reference/macros", design, reference, macro)
    else:
        compare_instances(report, "reference/partitions", design, reference, lambda name: name == "irl_pipe")
        compare_instances(report, "reference/macros", design, reference, macro, required=False)


def read_bumps(path):
    """The set of (net, layer, x, y) feed points of a bumps file, or an error text."""
    try:
        sources = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources")
    except (OSError, UnicodeError, tomllib.TOMLDecodeError, AttributeError) as error:
        return f"{path} cannot be read: {error}"
    if not isinstance(sources, dict):
        return f"{path} has no power sources table"
    points = set()
    for net, entries in sources.items():
        if not isinstance(entries, list):
            return f"{path}: sources.{net} is not a list"
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                return f"{path}: sources.{net} holds {entry!r}, not [layer, x, y]"
            points.add((net, entry[0], round(float(entry[1]), 4), round(float(entry[2]), 4)))
    if not points:
        return f"{path} lists no feed point"
    return points


def check_bumps(report, path, reference_path):
    current, reference = read_bumps(path), read_bumps(reference_path)
    problems = [result for result in (current, reference) if isinstance(result, str)]
    if problems:
        report.check("reference/bumps", False, "; ".join(problems))
        return
    removed, added = sorted(reference - current), sorted(current - reference)
    faults = [f"{net} {layer} ({x:.3f}, {y:.3f}) removed" for net, layer, x, y in removed[:4]]
    faults += [f"{net} {layer} ({x:.3f}, {y:.3f}) added" for net, layer, x, y in added[:4]]
    nets = sorted({point[0] for point in reference})
    report.check("reference/bumps", not faults,
                 f"{len(removed)} removed and {len(added)} added: " + "; ".join(faults) if faults
                 else f"{len(current)} feed points of {', '.join(nets)} as in {reference_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stitched", action="store_true")
    parser.add_argument("--reference")
    parser.add_argument("--bumps")
    parser.add_argument("--bumps-reference")
    args = parser.parse_args()
    if bool(args.bumps) != bool(args.bumps_reference):
        parser.error("--bumps and --bumps-reference go together")
    if args.bumps and args.level != "irl_top":
        parser.error("bump feed points belong to irl_top")
    settings = args.settings or f"flow/{args.level}/settings.tcl"
    text = Path(settings).read_text() if Path(settings).is_file() else ""

    masters, sites = {}, {}
    for lef in [PLATFORM / "lef" / name for name in KIT_LEFS] + args.lef:
        read_lef(lef, masters, sites)
    design = read_def(args.def_file)
    report = Report()

    unknown = sorted({c["master"] for c in design["components"].values()} - masters.keys())
    report.check("masters", not unknown, f"no LEF for {unknown}" if unknown else f"{len(design['components'])} instances")
    if unknown:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    die, core = rectangle(design["die"]), core_box(design, sites)
    check_outline(report, die, core)
    if die and core:
        level = LEVELS[args.level]
        if args.level == "irl_pipe":
            check_utilization(report, design, masters, core)
            check_pipe_pins(report, design, die, level["top_layer"])
            check_macros(report, design, masters, core)
        else:
            report.skip("utilization", "the top has channels and strips, not a utilization target")
            check_top(report, design, masters, die, level["top_layer"])
        check_chains(report, design, masters, level["chains"], args.stitched)
        check_settings(report, args.level, text)
        check_layers(report, design, text, settings, level["top_layer"])
    if args.reference:
        check_reference(report, args.level, design, masters, args.reference)
    if args.bumps:
        check_bumps(report, args.bumps, args.bumps_reference)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
