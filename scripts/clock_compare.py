import argparse
import collections
import re
import statistics
import sys

CORNERS = ("SS", "FF")


class Layout:
    def __init__(self, prefix):
        self.sinks = {corner: {} for corner in CORNERS}
        self.kinds = {}
        self.pairs = set()
        self.timer_skew = {}
        self.clock_nets = {corner: {} for corner in CORNERS}
        self.source = {}
        for corner in CORNERS:
            self.read(f"{prefix}_{corner}.tsv", corner)
        if not self.pairs:
            sys.exit(f"clock_compare: {prefix} holds no timed pair")

    def read(self, path, corner):
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"clock_compare: {error}")
        with handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "layout":
                    self.source[corner] = fields[2:]
                elif kind == "sink":
                    _, _, sink_kind, pin, early, late = fields
                    if early in ("", "-") or late in ("", "-"):
                        sys.exit(f"clock_compare: {path}: no arrival at {pin}")
                    self.kinds[pin] = sink_kind
                    self.sinks[corner][pin] = (float(early), float(late))
                elif kind == "pair":
                    self.pairs.add((fields[1], fields[2]))
                elif kind == "timer_skew":
                    self.timer_skew[(corner, fields[2])] = (float(fields[3]), fields[4], float(fields[5]), fields[6], float(fields[7]))
                elif kind == "clock_net":
                    self.clock_nets[corner][fields[2]] = (int(fields[3]), float(fields[4]), float(fields[5]), fields[6].split())
                else:
                    sys.exit(f"clock_compare: {path}: unread line {line.strip()[:60]}")
        if not self.sinks[corner] or (corner, "setup") not in self.timer_skew or not self.clock_nets[corner]:
            sys.exit(f"clock_compare: {path} is incomplete")

    # Nets from the clock port down to a sink, each buffer's output net followed back to its input.
    def clock_path(self, pin):
        nets = self.clock_nets["SS"]
        if not hasattr(self, "net_of_pin"):
            self.net_of_pin = {}
            self.driver_of = {}
            for net, (_, _, _, pins) in nets.items():
                for member in pins:
                    member = member.replace("\\", "")
                    if member.endswith("/Y"):
                        self.driver_of[net] = member[:-2]
                    else:
                        self.net_of_pin[member] = net
        path = []
        net = self.net_of_pin.get(pin)
        while net is not None and net not in path:
            path.append(net)
            driver = self.driver_of.get(net)
            net = self.net_of_pin.get(f"{driver}/A") if driver else None
        return list(reversed(path))

    def middle(self, corner, pin):
        early, late = self.sinks[corner][pin]
        return (early + late) / 2

    def pins(self, corner, kinds):
        return [pin for pin in self.sinks[corner] if self.kinds[pin] in kinds]


# SPEF COUPLING
# Ground and coupling capacitance of the given nets, the coupling split by the net on the other side.
def spef_coupling(path, wanted):
    names = {}
    pin_net = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                current = {"name": names.get(key, key), "key": key, "total": float(total), "ground": 0.0, "coupling": collections.Counter(), "pins": []}
                nets[key] = current
                section = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped
                continue
            if stripped == "*END":
                current = None
                section = None
                continue
            fields = stripped.split()
            if section == "*CONN" and fields and fields[0] in ("*I", "*P"):
                current["pins"].append(fields[1])
            elif section == "*CAP" and len(fields) == 3:
                current["ground"] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                current["coupling"][(fields[1], fields[2])] += float(fields[3])
    for net in nets.values():
        for pin in net["pins"]:
            pin_net[pin] = net["key"]

    def node_net(node):
        if node in pin_net:
            return names.get(pin_net[node], pin_net[node])
        key = node.split(":")[0]
        return names.get(key, key)

    found = {}
    for net in nets.values():
        if net["name"] not in wanted:
            continue
        others = collections.Counter()
        for (first, second), value in net["coupling"].items():
            # Either node of a coupling entry can be the net's own.
            other = node_net(second)
            if other == net["name"]:
                other = node_net(first)
            others[other] += value
        found[net["name"]] = {"total": net["total"] * 1000, "ground": net["ground"] * 1000,
                              "others": {name: value * 1000 for name, value in others.items()}}
    return found


def changed_nets(before, after):
    nets = {}
    for path, store in ((before, "before"), (after, "after")):
        text = []
        name = None
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not inside:
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and name is not None:
                    nets.setdefault(name, {})[store] = " ".join(text)
                    name = None
    return {name for name, texts in nets.items() if texts.get("before") != texts.get("after")}


def stats(values):
    return min(values), statistics.mean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="prefix of the first layout's arrival files")
    parser.add_argument("--after", required=True, help="prefix of the second layout's arrival files")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--watch", action="append", default=[], help="instance whose pairs and arrival are listed")
    parser.add_argument("--movers", type=int, default=10)
    parser.add_argument("--coupling", action="store_true", help="compare the clock nets' coupling in the two SPEF files")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layouts = {options.before_name: Layout(options.before), options.after_name: Layout(options.after)}
    before, after = layouts[options.before_name], layouts[options.after_name]
    names = (options.before_name, options.after_name)
    lines = []
    out = lines.append

    for name, layout in layouts.items():
        out(f"{name}: {' '.join(layout.source['SS'])}")
    out("")

    # INSERTION DELAY
    # The middle of the early and late arrival, as the timer's derates split them.
    out("INSERTION DELAY (ps, middle of early and late arrival)")
    out(f"{'corner':6} {'layout':10} {'sinks':12} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
    for corner in CORNERS:
        for name, layout in layouts.items():
            for label, kinds in (("registers", {"register", "spare"}), ("latches", {"latch"}), ("SRAM clocks", {"sram"})):
                values = [layout.middle(corner, pin) for pin in layout.pins(corner, kinds)]
                if values:
                    low, mean, high = stats(values)
                    out(f"{corner:6} {name:10} {label:12} {len(values):6d} {low:8.2f} {mean:8.2f} {high:8.2f}")
    out("")

    # SPREAD
    out("ARRIVAL SPREAD OVER EDGE-TRIGGERED REGISTERS, SRAMS AND LATCHES LEFT OUT (ps)")
    for corner in CORNERS:
        for name, layout in layouts.items():
            pins = layout.pins(corner, {"register", "spare"})
            low = min(pins, key=lambda pin: layout.middle(corner, pin))
            high = max(pins, key=lambda pin: layout.middle(corner, pin))
            spread = layout.middle(corner, high) - layout.middle(corner, low)
            out(f"{corner} {name}: {spread:.2f}, earliest {low} {layout.middle(corner, low):.2f}, latest {high} {layout.middle(corner, high):.2f}")
            used = [pin for pin in layout.pins(corner, {"register"})]
            unused_spares = len(pins) - len(used)
            if unused_spares:
                sub_low = min(layout.middle(corner, pin) for pin in used)
                sub_high = max(layout.middle(corner, pin) for pin in used)
                out(f"{corner} {name}: {sub_high - sub_low:.2f} without the {unused_spares} spare flops")
    out("")

    # TIMED PAIRS
    # Skew of a pair is the capture register's arrival less the launch register's, so a negative
    # figure costs setup and a positive one costs hold.
    out("SKEW OVER TIMED REGISTER PAIRS, SRAMS LEFT OUT (ps, capture less launch, middle arrivals)")
    for corner in CORNERS:
        for name, layout in layouts.items():
            pairs = [(layout.middle(corner, capture) - layout.middle(corner, launch), launch, capture)
                     for launch, capture in layout.pairs
                     if launch in layout.sinks[corner] and capture in layout.sinks[corner] and launch != capture
                     and layout.kinds[launch] != "sram" and layout.kinds[capture] != "sram"]
            worst_setup = min(pairs)
            worst_hold = max(pairs)
            out(f"{corner} {name}: {len(pairs)} pairs, setup side {worst_setup[0]:.2f} ({worst_setup[1]} to {worst_setup[2]}), "
                f"hold side {worst_hold[0]:+.2f} ({worst_hold[1]} to {worst_hold[2]})")
    out("")
    out("TIMER SKEW, SRAMS INCLUDED, WITH UNCERTAINTY AND CRPR (report_clock_skew, ps)")
    for corner in CORNERS:
        for check in ("setup", "hold"):
            for name, layout in layouts.items():
                skew, source, source_latency, target, target_latency = layout.timer_skew[(corner, check)]
                out(f"{corner} {check} {name}: {skew:.2f}, {source} {source_latency:.2f}, {target} {target_latency:.2f}")
    out("")

    # PAIRS ONLY ONE LAYOUT TIMES
    only_before = before.pairs - after.pairs
    only_after = after.pairs - before.pairs
    out(f"TIMED PAIRS: {len(before.pairs)} in {names[0]}, {len(after.pairs)} in {names[1]}, "
        f"{len(only_before)} only in {names[0]}, {len(only_after)} only in {names[1]}")
    for corner in CORNERS:
        for label, layout, pairs in ((names[0], before, only_before), (names[1], after, only_after)):
            skews = sorted((layout.middle(corner, capture) - layout.middle(corner, launch), launch, capture)
                           for launch, capture in pairs if launch in layout.sinks[corner] and capture in layout.sinks[corner])
            if skews:
                out(f"{corner} only in {label}: skew {skews[0][0]:+.2f} to {skews[-1][0]:+.2f} over {len(skews)} pairs")
    out("")
    for instance in options.watch:
        out(f"WATCHED {instance}")
        for name, layout in layouts.items():
            pins = [pin for pin in layout.sinks["SS"] if pin.rsplit("/", 1)[0] == instance]
            for pin in pins:
                arrivals = ", ".join(f"{corner} {layout.middle(corner, pin):.2f}" for corner in CORNERS)
                launches = sorted(launch for launch, capture in layout.pairs if capture == pin)
                captures = sorted(capture for launch, capture in layout.pairs if launch == pin)
                out(f"{name}: {pin} kind {layout.kinds[pin]}, arrival {arrivals}, launched from {len(launches)}, captures into {len(captures)}")
                for launch in launches:
                    out(f"  from {launch}: skew SS {layout.middle('SS', pin) - layout.middle('SS', launch):+.2f}, FF {layout.middle('FF', pin) - layout.middle('FF', launch):+.2f}")
                for capture in captures:
                    out(f"  to {capture}: skew SS {layout.middle('SS', capture) - layout.middle('SS', pin):+.2f}, FF {layout.middle('FF', capture) - layout.middle('FF', pin):+.2f}")
            if not pins:
                out(f"{name}: no clock pin of {instance}")
        out("")

    # MOVERS
    for corner in CORNERS:
        common = set(before.sinks[corner]) & set(after.sinks[corner])
        moved = sorted(((after.middle(corner, pin) - before.middle(corner, pin), pin) for pin in common),
                       key=lambda entry: (-abs(entry[0]), entry[1]))
        shifts = [shift for shift, _ in moved]
        out(f"MOST MOVED AT {corner} ({len(common)} sinks in both, {sum(abs(s) >= 0.05 for s in shifts)} moved by 0.05 ps or more, "
            f"shift {min(shifts):+.3f} to {max(shifts):+.3f} ps)")
        out(f"{'shift':>8} {names[0]:>10} {names[1]:>10} {'kind':8} pin")
        for shift, pin in moved[:options.movers]:
            out(f"{shift:+8.3f} {before.middle(corner, pin):10.3f} {after.middle(corner, pin):10.3f} {after.kinds[pin]:8} {pin}")
        out("")

    # CLOCK PATHS
    # The nets above the most moved sinks and above the earliest and latest registers, with the change
    # in each net's wire capacitance.
    listed = []
    for corner in CORNERS:
        common = set(before.sinks[corner]) & set(after.sinks[corner])
        moved = sorted(common, key=lambda pin: (-abs(after.middle(corner, pin) - before.middle(corner, pin)), pin))
        listed += moved[:3]
        for layout in (before, after):
            pins = layout.pins(corner, {"register", "spare"})
            listed += [min(pins, key=lambda pin: layout.middle(corner, pin)), max(pins, key=lambda pin: layout.middle(corner, pin))]
    out("CLOCK PATHS (net: wire capacitance change at SS, fF)")
    for pin in dict.fromkeys(listed):
        path = after.clock_path(pin)
        steps = [f"{net} {after.clock_nets['SS'][net][2] - before.clock_nets['SS'][net][2]:+.3f}"
                 if net in before.clock_nets["SS"] else f"{net} (new)" for net in path]
        shifts = ", ".join(f"{corner} {after.middle(corner, pin) - before.middle(corner, pin):+.3f} ps" for corner in CORNERS)
        out(f"{pin} ({shifts}): {' > '.join(steps) if steps else 'no path found'}")
    out("")

    # CLOCK NETS
    out("CLOCK NETS (pin load and wire capacitance from the timer, fF)")
    for corner in CORNERS:
        nets = sorted(set(before.clock_nets[corner]) | set(after.clock_nets[corner]))
        missing = [net for net in nets if net not in before.clock_nets[corner] or net not in after.clock_nets[corner]]
        pin_changes = [net for net in nets if net not in missing and before.clock_nets[corner][net][3] != after.clock_nets[corner][net][3]]
        cap_changes = [(after.clock_nets[corner][net][1] - before.clock_nets[corner][net][1], net) for net in nets if net not in missing]
        wire_changes = sorted(((after.clock_nets[corner][net][2] - before.clock_nets[corner][net][2], net) for net in nets if net not in missing),
                              key=lambda entry: -abs(entry[0]))
        out(f"{corner}: {len(nets)} clock nets, {len(missing)} in one layout only, {len(pin_changes)} with other pins, "
            f"{sum(abs(change) > 1e-4 for change, _ in cap_changes)} with another pin load, "
            f"{sum(abs(change) > 1e-4 for change, _ in wire_changes)} with another wire capacitance")
        for change, net in wire_changes[:5]:
            if abs(change) > 1e-4:
                out(f"  {net}: wire {before.clock_nets[corner][net][2]:.4f} -> {after.clock_nets[corner][net][2]:.4f} ({change:+.4f})")
    out("")

    if options.coupling:
        spefs = (before.source["SS"][1], after.source["SS"][1])
        defs = (before.source["SS"][0], after.source["SS"][0])
        clock_nets = set(before.clock_nets["SS"]) | set(after.clock_nets["SS"])
        coupling = [spef_coupling(path, clock_nets) for path in spefs]
        rerouted = changed_nets(*defs)
        out(f"CLOCK NET COUPLING (SPEF, fF); {len(rerouted)} nets differ in wiring between the DEFs")
        rows = []
        for net in sorted(clock_nets):
            if net not in coupling[0] or net not in coupling[1]:
                out(f"  {net}: in one SPEF only")
                continue
            old, new = coupling[0][net], coupling[1][net]
            neighbours = set(old["others"]) | set(new["others"])
            moved = {other: new["others"].get(other, 0.0) - old["others"].get(other, 0.0) for other in neighbours}
            moved = {other: value for other, value in moved.items() if abs(value) > 1e-6}
            rows.append((new["total"] - old["total"], net, old, new, moved))
        rows.sort(key=lambda row: (-abs(row[0]), row[1]))
        out(f"  {sum(abs(row[0]) > 1e-6 for row in rows)} of {len(rows)} clock nets changed total capacitance")
        for change, net, old, new, moved in rows:
            if abs(change) <= 1e-6 and not moved:
                continue
            out(f"  {net}: total {old['total']:.4f} -> {new['total']:.4f} ({change:+.4f}), ground {old['ground']:.4f} -> {new['ground']:.4f}, "
                f"coupling {sum(old['others'].values()):.4f} -> {sum(new['others'].values()):.4f}")
            for other, value in sorted(moved.items(), key=lambda entry: -abs(entry[1])):
                tag = "rerouted" if other in rerouted else "same wiring"
                out(f"    beside {other}: {old['others'].get(other, 0.0):.4f} -> {new['others'].get(other, 0.0):.4f} ({tag})")
        out("")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
