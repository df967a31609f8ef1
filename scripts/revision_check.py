#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import (component_box, def_net_ends, kit_lefs, netlist_net_ends, pin_nets, read_def, read_lefs,
                          read_netlist)

# Register field, instance of irl_revision, lowest bit of the register that it gives, width
FIELDS = [("ID", "u_regs.u_revision", 0, 16), ("IDCODE", "u_tap.u_revision", 28, 4)]
TIE_VALUE = {"TIEHI": 1, "TIELO": 0}
TIE_PIN = {"TIEHI": "H", "TIELO": "L"}
BESIDE_UM = 1.0
SHOWN = 8


class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def faults(self, what, faults, checked, good_detail):
        if not faults and not checked:
            faults = ["no revision cell was found to check"]
        if faults:
            shown = "; ".join(faults[:SHOWN]) + (f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
            print(f"FAIL {what}: {shown}")
            self.failed += 1
        else:
            print(f"PASS {what}: {good_detail}")
            self.passed += 1


def tie_kind(master):
    match = re.match(r"(TIEHI|TIELO)x\d+_ASAP7", master or "")
    return match[1] if match else None


def end_text(end):
    instance, pin = end
    return f"port {pin}" if instance == "PIN" else f"assign to {pin}" if instance == "assign" else f"{instance}/{pin}"


def find_bits(names, instance, width):
    """Tie and partner names of each bit, and names under the instance that fit no bit."""
    pattern = re.compile(re.escape(instance) + r"\.g_bit\[(\d+)\]\.g_(one|zero)\.u_(tie|partner)$")
    bits, strays = {}, []
    for name in names:
        if not name.startswith(instance + "."):
            continue
        match = pattern.match(name)
        if match is None or int(match[1]) >= width:
            strays.append(name)
            continue
        bits.setdefault(int(match[1]), {}).setdefault(match[3], []).append((match[2], name))
    return bits, strays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--top", default="irl_top")
    parser.add_argument("--id", required=True, help="the ID register as the specification gives it")
    parser.add_argument("--idcode", required=True, help="the IDCODE as the specification gives it")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()
    expected = {"ID": int(args.id, 0), "IDCODE": int(args.idcode, 0)}

    masters, _ = read_lefs(kit_lefs(args.lef))
    instances, assigns, ports = read_netlist(args.netlist, args.top)
    net_ends = netlist_net_ends(instances, assigns, ports, masters)
    design = read_def(args.def_file)
    def_nets = pin_nets(design)
    report = Report()
    print(f"{args.top}: {args.netlist}, {args.def_file}")

    missing, strays, values, loads, drivers, partners, placement = [], [], [], [], [], [], []
    listing = []
    seen = {}
    counts = {"ties": 0, "partners": 0, "pairs": 0}
    for field, instance, low, width in FIELDS:
        bits, extra = find_bits(instances, instance, width)
        strays += [f"{name} in the netlist" for name in extra]
        strays += [f"{name} in the DEF" for name in find_bits(design["components"], instance, width)[1]]
        value = 0
        for bit in range(width):
            label = f"{field}[{low + bit}]"
            wanted = (expected[field] >> (low + bit)) & 1

            # Both cells of the pair, with their output nets in the netlist and the DEF
            cells = {}
            for role in ("tie", "partner"):
                found = bits.get(bit, {}).get(role, [])
                if len(found) != 1:
                    missing.append(f"{label} has {'no' if not found else len(found)} tie cell{'s' if found else ''} "
                                   f"({instance}.g_bit[{bit}].g_one/g_zero.u_{role})")
                    continue
                branch, name = found[0]
                master = instances[name][0]
                kind = tie_kind(master)
                counts["ties" if role == "tie" else "partners"] += 1
                if kind is None:
                    values.append(f"{label} {name} is {master}, not a tie cell")
                    continue
                if (branch == "one") != ((kind == "TIEHI") == (role == "tie")):
                    values.append(f"{label} {name} is {master} under g_{branch}")
                pin = TIE_PIN[kind]
                net = (instances[name][1].get(pin) or [None])[0]
                sources, sinks = net_ends.get(net, ([], [])) if net is not None else ([], [])
                others = [end_text(end) for end in sources if end != (name, pin)]
                if others:
                    drivers.append(f"{label} net {net} is also driven by {', '.join(others[:3])} in the netlist")
                cell = {"name": name, "master": master, "kind": kind, "pin": pin, "net": net, "sinks": sinks,
                        "component": design["components"].get(name), "def_net": None, "def_sinks": []}
                if cell["component"] is None:
                    missing.append(f"{label} {name} is missing from the DEF")
                else:
                    if cell["component"]["master"] != master:
                        values.append(f"{label} {name} is {cell['component']['master']} in the DEF and {master} "
                                      "in the netlist")
                    cell["def_net"] = def_nets.get((name, pin))
                    if cell["def_net"] is not None:
                        def_sources, cell["def_sinks"] = def_net_ends(design, masters, cell["def_net"])
                        others = [end_text(end) for end in def_sources if end != (name, pin)]
                        if others:
                            drivers.append(f"{label} net {cell['def_net']} is also driven by {', '.join(others[:3])} "
                                           "in the DEF")
                cells[role] = cell
            if "tie" not in bits.get(bit, {}) or len(bits[bit]["tie"]) != 1:
                values.append(f"{label} gives no value")
                listing.append(f"{label} {instance}.g_bit[{bit}]: no tie cell")
                continue
            if len(cells) == 2 and cells["tie"]["kind"] == cells["partner"]["kind"]:
                partners.append(f"{label} partner {cells['partner']['name']} is {cells['partner']['master']}, "
                                "wants the other tie cell")

            # Driver: the one cell of the pair with loads, in the netlist and the DEF alike
            driving = [role for role, cell in cells.items() if cell["sinks"] or cell["def_sinks"]]
            if not driving:
                loads.append(f"{label} no cell of the pair drives a load")
                values.append(f"{label} gives no value")
                listing.append(f"{label} {instance}.g_bit[{bit}]: no driver")
                continue
            if len(driving) > 1:
                loads.append(f"{label} both {cells['tie']['name']} and {cells['partner']['name']} drive loads")
            driver = cells[driving[0]]
            for where, sinks, net in (("netlist", driver["sinks"], driver["net"]),
                                      ("DEF", driver["def_sinks"], driver["def_net"])):
                if net is None:
                    loads.append(f"{label} {driver['name']}/{driver['pin']} unconnected in the {where}")
                elif not sinks:
                    loads.append(f"{label} net {net} has no load in the {where}")
            given = TIE_VALUE[driver["kind"]]
            value |= given << bit
            if given != wanted:
                values.append(f"{label} {driver['name']} is {driver['master']}, giving {given} where {wanted} is expected")
            line = f"{label} {driver['name'].rsplit('.', 1)[0]}: {driving[0]} {driver['master']} = {given}"
            component = driver["component"]
            if component is not None and component["x"] is not None:
                line += (f" at ({component['x']:.3f}, {component['y']:.3f}) {component['status']}, drives "
                         f"{len(driver['sinks'])} pin{'' if len(driver['sinks']) == 1 else 's'}")

            # The other cell, open
            open_role = "partner" if driving[0] == "tie" else "tie"
            if open_role not in cells:
                listing.append(line + f"; no {open_role}")
                continue
            idle = cells[open_role]
            line += f"; open {open_role} {idle['master']} = {TIE_VALUE[idle['kind']]}"
            ends = [end_text(end) for end in sum(net_ends.get(idle["net"], ([], [])), []) if end != (idle["name"], idle["pin"])]
            if idle["def_net"] is not None:
                ends += [f"{end_text(end)} in the DEF" for end in design["nets"][idle["def_net"]]
                         if end != (idle["name"], idle["pin"])]
            if ends:
                partners.append(f"{label} open cell {idle['name']}/{idle['pin']} reaches {', '.join(ends[:3])}")

            # Placement of the pair
            tie_component, partner_component = cells["tie"]["component"], cells["partner"]["component"]
            if tie_component is None or partner_component is None:
                listing.append(line)
                continue
            if tie_component["x"] is None or partner_component["x"] is None:
                placement.append(f"{label} tie or partner unplaced")
                listing.append(line)
                continue
            box = component_box(tie_component, masters[tie_component["master"]])
            other = component_box(partner_component, masters[partner_component["master"]])
            counts["pairs"] += 1
            gap = max(other[0] - box[2], box[0] - other[2], 0.0)
            centres = abs((box[0] + box[2]) / 2 - (other[0] + other[2]) / 2)
            idle_component = cells[open_role]["component"]
            line += (f" at ({idle_component['x']:.3f}, {idle_component['y']:.3f}), {gap:.3f} um apart, "
                     f"centres {centres:.3f} um")
            if abs(box[1] - other[1]) > 1e-6:
                placement.append(f"{label} partner {cells['partner']['name']} is in another row ({other[1]:.3f} um "
                                 f"against {box[1]:.3f} um)")
            elif gap > BESIDE_UM:
                placement.append(f"{label} partner {cells['partner']['name']} is {gap:.3f} um from its tie cell, "
                                 f"over {BESIDE_UM:g} um")
            listing.append(line)
        seen[field] = (value, low, width)

    for field, (value, low, width) in seen.items():
        digits = (width + 3) // 4
        wanted = (expected[field] >> low) & ((1 << width) - 1)
        listing.append(f"{field}[{low + width - 1}:{low}]: 0x{value:0{digits}X} from the tie cells, "
                       f"0x{wanted:0{digits}X} expected of 0x{expected[field]:08X}")
    for line in listing:
        print(line)
    report.faults("revision/ties", missing, counts["ties"],
                  f"{sum(width for *_, width in FIELDS)} bits, each with a pair of tie cells in the netlist and the DEF")
    report.faults("revision/strays", strays, counts["ties"], "no other cell under the revision instances")
    report.faults("revision/values", values, counts["ties"], "every bit as expected")
    report.faults("revision/loads", loads, counts["ties"], f"one cell of each pair drives logic ({counts['ties']} bits)")
    report.faults("revision/drivers", drivers, counts["ties"], "every bit's net is driven by its tie cell alone")
    report.faults("revision/partners", partners, counts["partners"],
                  "every pair holds both tie cells, the one not driving with its output open")
    report.faults("revision/placement", placement, counts["pairs"],
                  f"every partner in its tie cell's row, within {BESIDE_UM:g} um")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(listing) + "\n")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
