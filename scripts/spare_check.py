#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import (box_distance, component_box, grow, kit_lefs, overlap_area, pin_nets, plain, read_def,
                          read_lefs, signal_pins)

# PLAN
MIX = {
    "dff": ("SDFHx1_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 4),
    "nor2": ("NOR2x1_ASAP7_75t_R", 4),
    "inv": ("INVx1_ASAP7_75t_R", 4),
    "buf": ("BUFx2_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 2),
    "oai22": ("OAI22x1_ASAP7_75t_R", 2),
    "xor2": ("XOR2xp5_ASAP7_75t_R", 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
}
TIES = {"tiehi": "H", "tielo": "L"}
FLOP_LOW_PINS = ("D", "SE", "SI")
LEVELS = {
    "irl_pipe": {"clusters": 16, "reach_um": 20.0, "halo_um": 1.0},
    "irl_top": {"clusters": 12, "reach_um": None, "halo_um": 0.0},
}
SPARE = re.compile(r"^spare_c(\d\d)_([a-z0-9]+)_(\d+)$")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en)")
SHOWN = 8


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, what, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {what}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def faults(self, what, faults, total, noun, good_detail):
        if faults:
            shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
            self.check(what, False, f"{len(faults)} of {total} {noun}: {shown}")
        else:
            self.check(what, True, good_detail)


def is_standard_cell(name, master_name, master):
    return (master["class"].startswith("CORE") and master["class"] not in ("CORE SPACER", "CORE WELLTAP")
            and not LEFT_OUT.match(master_name) and not name.startswith("spare_"))


# CONNECTIVITY
def drivers(design, masters, net):
    found = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                found.append(f"port {pin}")
            continue
        master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            found.append((instance, pin))
    return found


def clock_tree(design, masters, port):
    """Nets reached from the clock port through buffers and inverters."""
    start = design["pins"].get(port, {}).get("net")
    tree, waiting = set(), [start] if start else []
    where = pin_nets(design)
    while waiting:
        net = waiting.pop()
        if net in tree:
            continue
        tree.add(net)
        for instance, pin in design["nets"].get(net, []):
            component = design["components"].get(instance)
            if component is None or not PASS_THROUGH.match(component["master"]):
                continue
            master = masters[component["master"]]
            if pin not in signal_pins(master, "INPUT"):
                continue
            for output in signal_pins(master, "OUTPUT"):
                if (instance, output) in where:
                    waiting.append(where[(instance, output)])
    return tree


def scan_nets(design):
    found = set()
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN" and SCAN_PORTS.match(pin):
                found.add(net)
            elif instance != "PIN" and pin in ("SI", "SE") and not instance.startswith("spare_"):
                found.add(net)
    return found


# USED SPARES
def read_used(path):
    """Spares of a metal change by name: function, the kind it serves as, and its connections."""
    used = {}
    if path is None:
        return used
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "spare" or line.startswith("#"):
            continue
        if len(words) < 3 or not all("=" in word for word in words[3:]):
            raise SystemExit(f"{path}: cannot read the line '{line}'")
        pins = dict(word.split("=", 1) for word in words[3:])
        used[words[0]] = {"function": words[1], "serves": words[2],
                          "pins": {pin: None if net == "-" else plain(net) for pin, net in pins.items()}}
    return used


def tie_owner(design, masters, net, ties):
    """The cluster whose tie cell drives a net, or None."""
    sources = drivers(design, masters, net)
    for (cluster, _), source in ties.items():
        if sources == [source]:
            return cluster
    return None


def layout_use(design, masters, spares, ties):
    """Spares that the layout uses: an output with a load, or an input on a net of the design."""
    where = pin_nets(design)
    found = set()
    for name, (cluster, kind, _) in spares.items():
        if kind in TIES:
            continue
        master = masters[design["components"][name]["master"]]
        for pin in signal_pins(master, "OUTPUT"):
            net = where.get((name, pin))
            if net is not None and any(member != (name, pin) for member in design["nets"][net]):
                found.add(name)
        for pin in signal_pins(master, "INPUT"):
            net = where.get((name, pin))
            if net is None or (kind == "dff" and pin == "CLK"):
                continue
            if drivers(design, masters, net) and tie_owner(design, masters, net, ties) is None:
                found.add(name)
    return found


def spare_ties(spares):
    return {(cluster, kind): (name, TIES[kind]) for name, (cluster, kind, _) in spares.items() if kind in TIES}


# CHECKS
def check_names(report, design):
    spares, strays = {}, []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and match[2] in MIX:
            spares[name] = (match[1], match[2], int(match[3]))
        else:
            strays.append(name)
    report.faults("spares/names", strays, len(spares) + len(strays), "spare instances are not named spare_cNN_KIND_I",
                  f"{len(spares)} instances named spare_cNN_KIND_I")
    return spares


def check_mix(report, design, spares, wanted_clusters):
    clusters = defaultdict(list)
    for name, (cluster, kind, index) in spares.items():
        clusters[cluster].append((kind, index, design["components"][name]["master"]))
    report.check("clusters/count", len(clusters) >= wanted_clusters,
                 f"{len(clusters)} clusters, at least {wanted_clusters} wanted")
    faults = defaultdict(list)
    for cluster, cells in sorted(clusters.items()):
        for kind, (master, count) in MIX.items():
            indices = sorted(index for cell_kind, index, _ in cells if cell_kind == kind)
            masters_seen = sorted({cell_master for cell_kind, _, cell_master in cells if cell_kind == kind} - {master})
            if indices != list(range(count)):
                faults[f"{kind} numbered {indices}, wants 0 to {count - 1}"].append(cluster)
            if masters_seen:
                faults[f"{kind} as {', '.join(masters_seen)}, wants {master}"].append(cluster)
    wrong = sorted({cluster for members in faults.values() for cluster in members})
    per_cluster = sum(count for _, count in MIX.values())
    report.check("clusters/mix", not wrong,
                 f"{len(wrong)} of {len(clusters)} clusters differ from the plan: "
                 + "; ".join(f"{fault} in c{', c'.join(members)}" for fault, members in faults.items())
                 if wrong else f"every cluster holds the {per_cluster} cells of the plan")
    return clusters


def check_fixed(report, design, spares):
    loose = [f"{name} {design['components'][name]['status']}" for name in sorted(spares)
             if design["components"][name]["status"] != "FIXED"]
    report.faults("spares/fixed", loose, len(spares), "spares are not FIXED", f"all {len(spares)} FIXED")


def check_connections(report, design, masters, spares, clock_nets, used):
    where = pin_nets(design)
    scans = scan_nets(design)
    ties = spare_ties(spares)

    # Inputs of the unused gates and flops
    wrong, inputs = [], 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        if kind in TIES or name in used:
            continue
        master = masters[design["components"][name]["master"]]
        for pin in signal_pins(master, "INPUT"):
            if kind == "dff" and pin == "CLK":
                continue
            inputs += 1
            net = where.get((name, pin))
            if net is None:
                wrong.append(f"{name}/{pin} unconnected")
                continue
            sources = drivers(design, masters, net)
            own = [ties[(cluster, tie)] for tie in (("tielo",) if kind == "dff" and pin in FLOP_LOW_PINS else TIES)
                   if (cluster, tie) in ties]
            if not sources:
                wrong.append(f"{name}/{pin} on {net}, which nothing drives")
            elif len(sources) > 1 or sources[0] not in own:
                shown = ", ".join(source if isinstance(source, str) else "/".join(source) for source in sources)
                wanted = "its own tie-low cell" if kind == "dff" else "its own tie cells"
                wrong.append(f"{name}/{pin} on {net} driven by {shown}, not {wanted}")
    report.faults("inputs", wrong, inputs, "spare inputs are wrong", f"{inputs} inputs on their own cluster's tie nets")

    # Tie nets
    wrong, tie_count = [], 0
    for (cluster, kind), (name, pin) in sorted(ties.items()):
        tie_count += 1
        net = where.get((name, pin))
        if net is None:
            wrong.append(f"{name}/{pin} unconnected")
            continue
        for instance, load in design["nets"][net]:
            if (instance, load) == (name, pin):
                continue
            owner = spares.get(instance)
            if instance == "PIN" or owner is None or owner[0] != cluster:
                wrong.append(f"{name}/{pin} drives {'port ' + load if instance == 'PIN' else instance + '/' + load}")
    report.faults("ties", wrong, tie_count, "tie cells reach beyond their cluster",
                  f"{tie_count} tie nets, each within its own cluster")

    # Outputs of the unused ones
    wrong, outputs = [], 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        if kind in TIES or name in used:
            continue
        master = masters[design["components"][name]["master"]]
        for pin in signal_pins(master, "OUTPUT"):
            outputs += 1
            net = where.get((name, pin))
            if net is None:
                continue
            loads = [f"{'port ' + other if instance == 'PIN' else instance + '/' + other}"
                     for instance, other in design["nets"][net] if (instance, other) != (name, pin)]
            if loads:
                wrong.append(f"{name}/{pin} drives {', '.join(loads[:3])}")
    report.faults("outputs", wrong, outputs, "spare outputs have a load", f"{outputs} outputs open")

    # Flops
    flops = sorted(name for name, (_, kind, _) in spares.items() if kind == "dff")
    wrong = []
    for name in flops:
        net = where.get((name, "CLK"))
        if net is None:
            wrong.append(f"{name}/CLK unconnected")
        elif net not in clock_nets:
            wrong.append(f"{name}/CLK on {net}, not a net of the clock tree")
    report.faults("flops/clock", wrong, len(flops), "spare flops are off the clock tree",
                  f"{len(flops)} flops on {len({where.get((name, 'CLK')) for name in flops})} nets of the clock tree")
    wrong = []
    for name in flops:
        if name in used:
            continue
        master = masters[design["components"][name]["master"]]
        for pin in signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT"):
            net = where.get((name, pin))
            if net in scans:
                wrong.append(f"{name}/{pin} on scan net {net}")
    free_flops = len([name for name in flops if name not in used])
    report.faults("flops/scan", wrong, free_flops, "unused spare flops touch a scan net",
                  f"no pin of the {free_flops} unused spare flops on a scan net")


def check_used(report, design, masters, spares, used):
    """Spares of the metal change against the list that the change wrote."""
    where = pin_nets(design)
    ties = spare_ties(spares)
    in_layout = layout_use(design, masters, spares, ties)

    wrong = [f"{name} is used in the layout but not in the list" for name in sorted(in_layout - used.keys())]
    wrong += [f"{name} is in the list but not a spare of this layout" for name in sorted(used) if name not in spares]
    wrong += [f"{name} is in the list but unused in the layout" for name in sorted(used)
              if name in spares and name not in in_layout]
    report.faults("used/list", wrong, len(in_layout | used.keys()), "spares differ between the layout and the list",
                  f"{len(used)} spares used in the layout, each in the list" if used else "no spare used, none listed")
    listed = sorted(name for name in used if name in spares)
    if not listed:
        return

    outputs, inputs, tied, connections = [], [], [], []
    input_count = tied_count = pin_count = 0
    for name in listed:
        cluster, kind, _ = spares[name]
        master = masters[design["components"][name]["master"]]
        for pin in signal_pins(master, "OUTPUT"):
            net = where.get((name, pin))
            if net is None or not any(member != (name, pin) for member in design["nets"][net]):
                outputs.append(f"{name}/{pin} drives no pin")
        for pin in signal_pins(master, "INPUT"):
            input_count += 1
            net = where.get((name, pin))
            if net is None:
                inputs.append(f"{name}/{pin} unconnected")
                continue
            sources = drivers(design, masters, net)
            if len(sources) != 1:
                inputs.append(f"{name}/{pin} on {net}, which " + ("nothing drives" if not sources else f"{len(sources)} pins drive"))
                continue
            owner = tie_owner(design, masters, net, ties)
            listed_net = used[name]["pins"].get(pin) or ""
            listed_tie = re.fullmatch(r"spare_c(\d\d)_(low|high)", listed_net)
            if owner is not None or listed_tie:
                tied_count += 1
                if owner != cluster:
                    where_from = f"the tie net of c{owner}" if owner else "no tie net"
                    tied.append(f"{name}/{pin} on {net}, {where_from}, not of its own cluster c{cluster}")
                elif listed_tie and listed_tie[1] != cluster:
                    tied.append(f"{name}/{pin} listed on {listed_net}, not a tie net of c{cluster}")
        for pin in signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT"):
            pin_count += 1
            listed_net = used[name]["pins"].get(pin, "absent")
            if listed_net != where.get((name, pin)):
                connections.append(f"{name}/{pin} on {where.get((name, pin)) or 'no net'}, "
                                   f"the list gives {listed_net or 'no net'}")
    report.faults("used/outputs", outputs, len(listed), "used spares drive nothing",
                  "every used spare drives at least one pin")
    report.faults("used/inputs", inputs, input_count, "inputs of used spares float",
                  f"{input_count} inputs, each driven once")
    report.faults("used/ties", tied, tied_count, "tie-held pins off their own cluster's tie nets",
                  f"{tied_count} tie-held pins on their own cluster's tie nets")
    report.faults("used/connections", connections, pin_count, "pins differ from the list",
                  f"{pin_count} pins as the list gives them")


def cluster_boxes(design, masters, clusters_by_name):
    boxes = {}
    for name, (cluster, _, _) in clusters_by_name.items():
        component = design["components"][name]
        if component["x"] is None:
            continue
        box = component_box(component, masters[component["master"]])
        old = boxes.get(cluster, box)
        boxes[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def check_placement(report, design, masters, spares, level):
    boxes = cluster_boxes(design, masters, spares)
    unplaced = sorted(name for name in spares if design["components"][name]["x"] is None)
    report.faults("placement/placed", unplaced, len(spares), "spares unplaced", f"{len(spares)} placed")

    macros = [(name, component_box(component, masters[component["master"]]))
              for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None]
    halo = level["halo_um"]
    inside_halo, inside_blockage = [], []
    for name in sorted(spares):
        component = design["components"][name]
        if component["x"] is None:
            continue
        box = component_box(component, masters[component["master"]])
        for macro, macro_box in macros:
            if overlap_area(box, grow(macro_box, halo)) > 0:
                inside_halo.append(f"{name} within {halo:g} um of {macro}")
        for kind, blockage in design["blockages"]:
            if kind == "soft" and overlap_area(box, blockage) > 0:
                inside_blockage.append(f"{name} in the soft blockage {tuple(round(v, 2) for v in blockage)}")
    report.faults("placement/macros", inside_halo, len(spares), "spares in a macro or its halo",
                  f"clear of {len(macros)} macros by {halo:g} um" if halo else f"clear of {len(macros)} macros")
    soft = sum(kind == "soft" for kind, _ in design["blockages"])
    report.faults("placement/blockages", inside_blockage, len(spares), "spares in a pin-field soft blockage",
                  f"clear of {soft} soft blockages")

    if level["reach_um"] is None:
        return boxes
    worst = (0.0, None)
    far, unplaced, measured = [], [], 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not is_standard_cell(name, component["master"], master):
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        measured += 1
        box = component_box(component, master)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nearest = min((box_distance(centre, cluster) for cluster in boxes.values()), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > level["reach_um"]:
            far.append((nearest, name))
    far.sort(reverse=True)
    if unplaced or not measured:
        report.check("placement/reach", False, f"{len(unplaced)} of {len(unplaced) + measured} standard cells unplaced, "
                     "so their distance to a cluster cannot be measured")
        return boxes
    report.faults("placement/reach", [f"{name} {distance:.1f} um" for distance, name in far], measured,
                  f"cells further than {level['reach_um']:g} um from a cluster",
                  f"{measured} cells, the farthest {worst[1]} at {worst[0]:.1f} um, at most {level['reach_um']:g}")
    return boxes


# UTILIZATION
def utilization(design, masters, sites, spares):
    rows = 0.0
    row_boxes = []
    for row in design["rows"]:
        width, height = sites.get(row["site"], (0.0, 0.0))
        box = (row["x"], row["y"], row["x"] + max(row["columns"] - 1, 0) * row["step_x"] + width,
               row["y"] + max(row["lines"] - 1, 0) * row["step_y"] + height)
        row_boxes.append(box)
        rows += (box[2] - box[0]) * (box[3] - box[1])
    covered = 0.0
    cells = spare_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            if component["x"] is None:
                return None
            box = component_box(component, master)
            covered += sum(overlap_area(box, row) for row in row_boxes)
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER" and not re.match(r"(FILLER|DECAP)",
                                                                                                    component["master"]):
            area = master["size"][0] * master["size"][1]
            cells += area
            if name in spares:
                spare_area += area
    free = rows - covered
    if free <= 0:
        return None
    return free, cells, spare_area


# REPORT FILE
def use_counts(spares, used):
    counts = defaultdict(lambda: [0, 0])
    for name, (cluster, kind, _) in spares.items():
        counts[(cluster, kind)][name in used] += 1
    return counts


def write_listing(path, level, design, spares, boxes, used):
    order = list(MIX)
    lines = [f"# {level}: spare cells by cluster and kind, {len(used)} of {len(spares)} used",
             "# cluster kind index instance master status x_um y_um orient use function serves_as"]
    for name, (cluster, kind, index) in sorted(spares.items(), key=lambda item: (item[1][0], order.index(item[1][1]),
                                                                                 item[1][2])):
        component = design["components"][name]
        x = "-" if component["x"] is None else f"{component['x']:.3f}"
        y = "-" if component["y"] is None else f"{component['y']:.3f}"
        use = f"used {used[name]['function']} {used[name]['serves']}" if name in used else "free - -"
        lines.append(f"c{cluster} {kind} {index} {name} {component['master']} {component['status']} {x} {y} "
                     f"{component['orient'] or '-'} {use}")
    lines.append("# cluster kind cells used free")
    for (cluster, kind), (free, taken) in sorted(use_counts(spares, used).items(),
                                                 key=lambda item: (item[0][0], order.index(item[0][1]))):
        lines.append(f"c{cluster} {kind} {free + taken} {taken} {free}")
    lines.append("# cluster x0_um y0_um x1_um y1_um")
    for cluster, box in sorted(boxes.items()):
        lines.append(f"c{cluster} " + " ".join(f"{value:.3f}" for value in box))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--used", help="the spares of a metal change, as the change lists them")
    parser.add_argument("--report")
    args = parser.parse_args()
    level = LEVELS[args.level]
    used = read_used(args.used)

    masters, sites = read_lefs(kit_lefs(args.lef))
    design = read_def(args.def_file)
    report = Report()
    print(f"{args.level}: {args.def_file}")

    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    report.check("masters", not unknown, f"no LEF for {unknown}" if unknown else f"{len(design['components'])} instances")
    spares = check_names(report, design)
    report.check("spares/found", bool(spares), f"{len(spares)} spare cells" if spares else "the DEF has no spare cells")
    if unknown or not spares:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    clusters = check_mix(report, design, spares, level["clusters"])
    kinds = Counter(kind for _, kind, _ in spares.values())
    print(f"{args.level}: {len(clusters)} clusters, {len(spares)} cells, kinds "
          + ", ".join(f"{kind} {kinds[kind]}" for kind in MIX))
    taken = [name for name in spares if name in used]
    print(f"{args.level}: {len(taken)} used, {len(spares) - len(taken)} unused")
    if taken:
        counts = use_counts(spares, used)
        print(f"{args.level}: used by cluster " + ", ".join(
            f"c{cluster} {sum(counts[(cluster, kind)][1] for kind in MIX)}"
            for cluster in sorted({spares[name][0] for name in taken})))
        print(f"{args.level}: used by kind " + ", ".join(
            f"{kind} {sum(1 for name in taken if spares[name][1] == kind)}" for kind in MIX
            if any(spares[name][1] == kind for name in taken)))
    check_fixed(report, design, spares)
    clock_nets = clock_tree(design, masters, args.clock)
    report.check("clock", bool(clock_nets), f"{len(clock_nets)} nets in the tree of {args.clock}" if clock_nets
                 else f"no port {args.clock} with a net")
    check_connections(report, design, masters, spares, clock_nets, used)
    check_used(report, design, masters, spares, used)
    boxes = check_placement(report, design, masters, spares, level)

    if args.report:
        write_listing(args.report, args.level, design, spares, boxes, used)
        print(f"listing: {args.report}")
    used = utilization(design, masters, sites, spares)
    if used:
        free, cells, spare_area = used
        print(f"utilization: {100 * cells / free:.2f}% with the spares, {100 * (cells - spare_area) / free:.2f}% without, "
              f"of {free:.0f} um2 of rows clear of macros ({spare_area:.1f} um2 of spares)")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
