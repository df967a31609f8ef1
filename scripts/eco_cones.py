#!/usr/bin/env python3
"""Compares the fan-in cone of every register input and output port of two synthesized netlists of
one module by its support, the registers, ports and ties that it reads, since two synthesis runs
build even an unchanged cone from other gates. Lists the points whose support differs and the points
asked for, with the cells of each cone. A change that keeps a cone's support is not found here."""
import argparse
from collections import Counter

from layout_files import kit_lefs, plain, read_lefs, read_netlist, signal_pins

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")


def is_register(master):
    return master.startswith(SEQUENTIAL)


def cones(path, top, masters):
    instances, assigns, ports = read_netlist(path, top)
    drivers = {}
    for name, (master, pins) in instances.items():
        outputs = signal_pins(masters[master], "OUTPUT") if master in masters else []
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    drivers[net] = name
    aliases = {}
    for left, right in assigns:
        for target, source in zip(left, right):
            aliases[target] = source

    def leaf_of(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def cone(nets):
        cells = Counter()
        leaves = set()
        stack = [leaf_of(net) for net in nets]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                leaves.add("port " + net if net in ports else "net " + ("const" if net.startswith("1'") else "undriven"))
                continue
            master, pins = instances[driver]
            if is_register(master) or master not in masters or masters[master]["class"].startswith("BLOCK"):
                leaves.add("register " + plain(driver))
                continue
            if master.startswith("TIE"):
                leaves.add(master[:5])
                continue
            cells[master.split("_")[0]] += 1
            inputs = signal_pins(masters[master], "INPUT")
            for pin in inputs:
                stack.extend(leaf_of(each) for each in pins.get(pin, []))
        return cells, leaves

    result = {}
    for name, (master, pins) in instances.items():
        if is_register(master) or (master in masters and masters[master]["class"].startswith("BLOCK")):
            inputs = signal_pins(masters[master], "INPUT") if master in masters else []
            for pin in inputs:
                if pin.startswith("CLK") or pin in ("CLK", "clk"):
                    continue
                result["register " + plain(name) + "/" + pin] = cone(pins.get(pin, []))
    for port, direction in ports.items():
        if direction == "output":
            result["port " + port] = cone([port])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--show", action="append", default=[], help="a point to list whatever its support")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    masters, _ = read_lefs(kit_lefs(options.lef))
    before = cones(options.before, options.top, masters)
    after = cones(options.after, options.top, masters)
    changed = sorted(key for key in set(before) | set(after)
                     if key not in before or key not in after or before[key][1] != after[key][1])
    shown = sorted(key for key in set(before) | set(after) if any(text in key for text in options.show) and key not in changed)
    missing = [text for text in options.show if not any(text in key for key in set(before) | set(after))]
    if missing:
        raise SystemExit(f"eco_cones: no point matches {', '.join(missing)}")
    with open(options.report, "w") as report:
        report.write(f"points compared: {len(set(before) | set(after))}, supports that differ: {len(changed)}\n")
        for key in changed + shown:
            old_cells, old_leaves = before.get(key, (Counter(), set()))
            new_cells, new_leaves = after.get(key, (Counter(), set()))
            state = "new" if key not in before else "gone" if key not in after else "changed" if key in changed else "asked"
            report.write(f"{state} {key}: cells {sum(old_cells.values())} -> {sum(new_cells.values())}, "
                         f"leaves {len(old_leaves)} -> {len(new_leaves)}\n")
            gained = sorted(new_leaves - old_leaves)
            lost = sorted(old_leaves - new_leaves)
            if gained:
                report.write(f"  leaves gained: {', '.join(gained[:12])}{' ...' if len(gained) > 12 else ''}\n")
            if lost:
                report.write(f"  leaves lost: {', '.join(lost[:12])}{' ...' if len(lost) > 12 else ''}\n")
    print(open(options.report).readline().strip())


if __name__ == "__main__":
    main()
