#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)", re.S)
HOLD_INVERTER = "INVx1_ASAP7_75t_R"
IDLE_SELECT = "AO32x1_ASAP7_75t_R"


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match[3])}
            name = plain(match[2])
            self.instances[name] = {"cell": match[1], "pins": pins, "span": match.span()}
            for pin in ("Y", "Q", "QN"):
                if pin in pins:
                    self.drivers[pins[pin]] = name

    def connect(self, instance, pin, net):
        """Give one pin of one instance another net, in the text."""
        start, end = self.instances[instance]["span"]
        block = self.text[start:end]
        old = self.instances[instance]["pins"][pin]
        # An escaped name ends at white space, so it keeps a space before the parenthesis.
        written = f"{net} " if net.startswith("\\") else net
        changed, count = re.subn(r"\." + pin + r"\(" + re.escape(old) + r" ?\)", lambda _: f".{pin}({written})", block)
        if count != 1:
            sys.exit(f"netlist_fault: pin {pin} of {instance} not found once")
        self.text = self.text[:start] + changed + self.text[end:]
        delta = len(changed) - len(block)
        for other in self.instances.values():
            if other["span"][0] > start:
                other["span"] = (other["span"][0] + delta, other["span"][1] + delta)
        self.instances[instance]["span"] = (start, end + delta)
        self.instances[instance]["pins"][pin] = net

    def add(self, lines):
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + "".join(line + "\n" for line in lines) + self.text[end:]


# FAULTS
def bypass(netlist, chains, chain, position):
    """The flop at a chain position drops out: the next element takes the bit that the flop would have taken."""
    order = {}
    for line in Path(chains).read_text().splitlines():
        if line.startswith("#"):
            continue
        number, place, _, instance, kind, *_ = line.split()
        if int(number) == chain:
            order[int(place)] = (instance, kind)
    if order.get(position, ("", ""))[1] != "flop" or position + 1 not in order:
        sys.exit(f"netlist_fault: chain {chain} has no flop at {position} with an element after it")
    skipped, _ = order[position]
    following, kind = order[position + 1]
    pin = "SI" if kind == "flop" else "D"
    for name in (skipped, following):
        if name not in netlist.instances:
            sys.exit(f"netlist_fault: {name} is not in the netlist")
    netlist.connect(following, pin, netlist.instances[skipped]["pins"]["SI"])
    return f"chain {chain} skips {skipped} at position {position}"


def hold(netlist, port):
    """The register behind an output port loses its reset and function and keeps its start value."""
    net, instance = port, None
    while net in netlist.drivers:
        instance = netlist.drivers[net]
        cell = netlist.instances[instance]["cell"]
        if cell.startswith("SDF"):
            break
        if not re.match(r"(BUF|HB|INV)", cell):
            sys.exit(f"netlist_fault: {port} is driven through {cell} {instance}")
        net = netlist.instances[instance]["pins"]["A"]
    else:
        sys.exit(f"netlist_fault: no register drives {port}")
    feedback = "fixture_hold_d"
    output = netlist.instances[instance]["pins"]["QN"]
    if output.startswith("\\"):
        output += " "
    netlist.connect(instance, "D", feedback)
    netlist.add([f" wire {feedback};", f" {HOLD_INVERTER} fixture_hold (.A({output}), .Y({feedback}));"])
    return f"{instance} behind {port} holds its value"


def spelled(net):
    """An escaped name ends at white space, so it keeps a space before the next character."""
    return f"{net} " if net.startswith("\\") else net


def idle_hold(netlist, register, active, reset):
    """Every collar register of that name loads only while MBIST is active, and otherwise keeps its value
    until a reset clears it."""
    levels = {}
    for source in (active, reset):
        found = [name for name in netlist.instances if re.fullmatch(re.escape(source) + r"\$\w+", name)]
        if len(found) != 1 or not netlist.instances[found[0]]["cell"].startswith("SDF"):
            sys.exit(f"netlist_fault: no single register {source} in the netlist")
        # The flop has only QN, which is the inactive level.
        levels[source] = spelled(netlist.instances[found[0]]["pins"]["QN"])
    flops = [name for name in netlist.instances if re.fullmatch(r"(.*\.)?" + re.escape(register) + r"\$\w+", name)
             and netlist.instances[name]["cell"].startswith("SDF")]
    if not flops:
        sys.exit(f"netlist_fault: no register {register} in the netlist")

    idle = levels[active]
    lines = [" wire fixture_idle_active;", " wire fixture_idle_out_of_reset;",
             f" {HOLD_INVERTER} fixture_idle_active_inverter (.A({idle}), .Y(fixture_idle_active));",
             f" {HOLD_INVERTER} fixture_idle_reset_inverter (.A({levels[reset]}), .Y(fixture_idle_out_of_reset));"]
    for number, flop in enumerate(flops):
        pins = netlist.instances[flop]["pins"]
        data, output = spelled(pins["D"]), spelled(pins["QN"])
        held, loaded = f"fixture_idle_q_{number}", f"fixture_idle_d_{number}"
        netlist.connect(flop, "D", loaded)
        lines += [f" wire {held};", f" wire {loaded};",
                  f" {HOLD_INVERTER} fixture_idle_hold_{number} (.A({output}), .Y({held}));",
                  f" {IDLE_SELECT} fixture_idle_select_{number} (.A1({idle}), .A2({held}), .A3(fixture_idle_out_of_reset),"
                  f" .B1(fixture_idle_active), .B2({data}), .Y({loaded}));"]
    netlist.add(lines)
    return f"{len(flops)} {register} registers hold their value while {active} is low"


def ungate(netlist):
    """The scan output gates pass the chain ends whatever scan_en is: each AND becomes an OR."""
    gates = [name for name in netlist.instances if re.fullmatch(r"scan_out_gate_\d+", name)]
    if not gates:
        sys.exit("netlist_fault: no scan_out_gate_* instance in the netlist")
    # From the end of the text back, since each change shortens it.
    for name in sorted(gates, key=lambda gate: netlist.instances[gate]["span"][0], reverse=True):
        start, end = netlist.instances[name]["span"]
        block = netlist.text[start:end]
        cell = netlist.instances[name]["cell"]
        changed = block.replace(cell, cell.replace("AND2", "OR2"), 1)
        if changed == block:
            sys.exit(f"netlist_fault: {name} is a {cell}, not an AND2")
        netlist.text = netlist.text[:start] + changed + netlist.text[end:]
    return f"{len(gates)} scan output gates pass their chain ends"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault for the test fixtures.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bypass", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--chains", help="chain order table, for --bypass")
    parser.add_argument("--hold", metavar="PORT")
    parser.add_argument("--ungate", action="store_true")
    parser.add_argument("--idle-hold", metavar="REGISTER", help="collar registers that keep their value while MBIST is idle")
    parser.add_argument("--active", default="mbist_active_q", help="register whose high level lets them load, for --idle-hold")
    parser.add_argument("--reset", default="reset_n", help="register whose low level clears them, for --idle-hold")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if arguments.bypass and arguments.chains:
        what = bypass(netlist, arguments.chains, *arguments.bypass)
    elif arguments.hold:
        what = hold(netlist, arguments.hold)
    elif arguments.ungate:
        what = ungate(netlist)
    elif arguments.idle_hold:
        what = idle_hold(netlist, arguments.idle_hold, arguments.active, arguments.reset)
    else:
        sys.exit("netlist_fault: give --bypass CHAIN POSITION with --chains, --hold PORT, --ungate or --idle-hold REGISTER")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(netlist.text)
    print(f"netlist_fault: {what}, in {arguments.output}")


if __name__ == "__main__":
    main()
