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
            ties = bits.get(bit, {}).get("tie", [])
            if len(ties) != 1:
                missing.append(f"{label} has {'no' if not ties else len(ties)} tie cell{'s' if ties else ''} "
                               f"({instance}.g_bit[{bit}].g_one/g_zero.u_tie)")
                values.append(f"{label} gives no value")
                listing.append(f"{label} {instance}.g_bit[{bit}]: no tie cell")
                continue
            branch, tie = ties[0]
            master = instances[tie][0]
            counts["ties"] += 1
            kind = tie_kind(master)
            if kind is None:
                values.append(f"{label} {tie} is {master}, not a tie cell")
                listing.append(f"{label} {tie}: {master}, not a tie cell")
                continue
            given = TIE_VALUE[kind]
            value |= given << bit
            if given != wanted:
                values.append(f"{label} {tie} is {master}, giving {given} where {wanted} is expected")
            if (branch == "one") != (given == 1):
                values.append(f"{label} {tie} is {master} under g_{branch}")

            # Output net of the tie, in the netlist and the DEF
            pin = TIE_PIN[kind]
            net = (instances[tie][1].get(pin) or [None])[0]
            load_count = "-"
            if net is None:
                loads.append(f"{label} {tie}/{pin} unconnected in the netlist")
            else:
                sources, sinks = net_ends.get(net, ([], []))
                load_count = len(sinks)
                if not sinks:
                    loads.append(f"{label} net {net} has no load in the netlist")
                others = [end_text(end) for end in sources if end != (tie, pin)]
                if others:
                    drivers.append(f"{label} net {net} is also driven by {', '.join(others[:3])} in the netlist")
            component = design["components"].get(tie)
            if component is None:
                missing.append(f"{label} {tie} is missing from the DEF")
            else:
                if component["master"] != master:
                    values.append(f"{label} {tie} is {component['master']} in the DEF and {master} in the netlist")
                def_net = def_nets.get((tie, pin))
                if def_net is None:
                    loads.append(f"{label} {tie}/{pin} unconnected in the DEF")
                else:
                    sources, sinks = def_net_ends(design, masters, def_net)
                    if not sinks:
                        loads.append(f"{label} net {def_net} has no load in the DEF")
                    others = [end_text(end) for end in sources if end != (tie, pin)]
                    if others:
                        drivers.append(f"{label} net {def_net} is also driven by {', '.join(others[:3])} in the DEF")

            # Partner
            found = [name for _, name in bits.get(bit, {}).get("partner", [])]
            partner = found[0] if len(found) == 1 else None
            line = f"{label} {tie[:-len('.u_tie')]}: tie {master} = {given}"
            if component is not None and component["x"] is not None:
                line += f" at ({component['x']:.3f}, {component['y']:.3f}) {component['status']}, drives {load_count} pin{'' if load_count == 1 else 's'}"
            if partner is None:
                partners.append(f"{label} has {'no' if not found else len(found)} partner{'s' if found else ''}")
                listing.append(line + "; no partner")
                continue
            counts["partners"] += 1
            partner_master = instances[partner][0]
            partner_kind = tie_kind(partner_master)
            line += f"; partner {partner_master} = {TIE_VALUE.get(partner_kind, '-')}"
            if partner_kind is None or partner_kind == kind:
                partners.append(f"{label} partner {partner} is {partner_master}, wants the other tie cell")
            partner_pin = TIE_PIN.get(partner_kind)
            for net in instances[partner][1].get(partner_pin, []) if partner_pin else []:
                sources, sinks = net_ends.get(net, ([], []))
                others = [end_text(end) for end in sources + sinks if end != (partner, partner_pin)]
                if net is None or others:
                    partners.append(f"{label} partner {partner}/{partner_pin} reaches {', '.join(others[:3]) or 'a constant'}")
            partner_component = design["components"].get(partner)
            if partner_component is None:
                partners.append(f"{label} partner {partner} is missing from the DEF")
            else:
                if partner_component["master"] != partner_master:
                    partners.append(f"{label} partner {partner} is {partner_component['master']} in the DEF")
                partner_net = def_nets.get((partner, partner_pin))
                if partner_net is not None:
                    others = [end_text(end) for end in design["nets"][partner_net] if end != (partner, partner_pin)]
                    if others:
                        partners.append(f"{label} partner {partner}/{partner_pin} reaches {', '.join(others[:3])} in the DEF")

            # Placement of the pair
            if component is None or partner_component is None:
                listing.append(line)
                continue
            if component["x"] is None or partner_component["x"] is None:
                placement.append(f"{label} tie or partner unplaced")
                listing.append(line)
                continue
            box = component_box(component, masters[component["master"]])
            other = component_box(partner_component, masters[partner_component["master"]])
            counts["pairs"] += 1
            gap = max(other[0] - box[2], box[0] - other[2], 0.0)
            centres = abs((box[0] + box[2]) / 2 - (other[0] + other[2]) / 2)
            line += (f" at ({partner_component['x']:.3f}, {partner_component['y']:.3f}), {gap:.3f} um apart, "
                     f"centres {centres:.3f} um")
            if abs(box[1] - other[1]) > 1e-6:
                placement.append(f"{label} partner {partner} is in another row ({other[1]:.3f} um against {box[1]:.3f} um)")
            elif gap > BESIDE_UM:
                placement.append(f"{label} partner {partner} is {gap:.3f} um from its tie cell, over {BESIDE_UM:g} um")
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
                  f"{sum(width for *_, width in FIELDS)} bits, each with one tie cell in the netlist and the DEF")
    report.faults("revision/strays", strays, counts["ties"], "no other cell under the revision instances")
    report.faults("revision/values", values, counts["ties"], "every bit as expected")
    report.faults("revision/loads", loads, counts["ties"], f"every tie output has a load ({counts['ties']} ties)")
    report.faults("revision/drivers", drivers, counts["ties"], "every bit's net is driven by its tie cell alone")
    report.faults("revision/partners", partners, counts["partners"],
                  "every partner is the other tie cell, with its output open")
    report.faults("revision/placement", placement, counts["pairs"],
                  f"every partner in its tie cell's row, within {BESIDE_UM:g} um")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(listing) + "\n")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
