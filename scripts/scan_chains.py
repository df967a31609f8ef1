#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
PARTITION = "irl_pipe"
PARTITION_OUTPUTS = re.compile(r"(scan_out|verdict_|agg_req_|cfg_rsp_|mbist_fail)")
LEVELS = {"irl_pipe": range(0, 8), "irl_top": range(0, 68)}


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    """Components, port nets and net members of a DEF, without the wiring. Names lose their escapes."""
    components, ports, nets = {}, {}, {}
    section, statement = None, []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            statement += words
            if not statement or statement[-1] != ";":
                # A routed net runs over many lines, and only its head holds the members.
                if section == "NETS" and "+" in statement and len(statement) > 400:
                    statement = statement[:statement.index("+")] + ["+"]
                continue
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            elif section == "PINS":
                if "NET" in statement:
                    ports[plain(statement[1])] = plain(statement[statement.index("NET") + 1])
            elif section == "NETS":
                head = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
                members = []
                for index, word in enumerate(head):
                    if word == "(" and index + 3 < len(head) and head[index + 3] == ")":
                        members.append((plain(head[index + 1]), plain(head[index + 2])))
                nets[plain(statement[1])] = members
            statement = []
    return components, ports, nets


class Design:
    def __init__(self, path):
        self.components, self.ports, self.nets = read_def(path)
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net
        self.clock_cache = {}

    def master(self, instance):
        return self.components.get(instance, "")

    def is_chain_flop(self, instance):
        """Every scan flop but a spare whose output drives nothing. A spare taken into use by a metal
        change is an ordinary register and belongs on a chain."""
        if not self.master(instance).startswith("SDF"):
            return False
        if not instance.startswith("spare_"):
            return True
        net = self.net_of.get((instance, "QN"))
        return net is not None and len(self.nets.get(net, [])) > 1

    def driver(self, net):
        """The port or cell pin that drives a net."""
        drivers = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_in") or pin in ("scan_en", "clk", "ring_clk", "tck"):
                    drivers.append(("PIN", pin))
            elif self.master(instance) == PARTITION:
                if PARTITION_OUTPUTS.match(pin):
                    drivers.append((instance, pin))
            elif pin in OUTPUT_PINS:
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise ChainError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def clock(self, instance):
        """The clock port behind a register's CLK pin, through the clock tree."""
        net = self.net_of.get((instance, "CLK"))
        seen = []
        while net is not None:
            if net in self.clock_cache:
                root = self.clock_cache[net]
                break
            seen.append(net)
            source, pin = self.driver(net)
            if source == "PIN":
                root = pin
                break
            if re.match(r"ICG", self.master(source)):
                # A clock gate passes the clock it takes at CLK. Shift must clock every flop, so its
                # test enable has to come from scan_en.
                enable = self.net_of.get((source, "SE"))
                if enable is None or not from_scan_enable(self, enable):
                    raise ChainError(f"the clock gate {source} before {instance} has a test enable that is not scan_en")
                net = self.net_of.get((source, "CLK"))
                continue
            if not re.match(r"(BUF|HB|CKINV|INV)", self.master(source)):
                raise ChainError(f"the clock of {instance} passes {self.master(source)} {source}")
            net = self.net_of.get((source, "A"))
        else:
            raise ChainError(f"the clock of {instance} is not connected")
        for visited in seen:
            self.clock_cache[visited] = root
        return root


class ChainError(Exception):
    pass


# TRACE
def from_scan_enable(design, net):
    """Whether a net is the scan enable port, through buffers and pairs of inverters of its tree."""
    inversions = 0
    for _ in range(64):
        source, pin = design.driver(net)
        if source == "PIN":
            return pin == "scan_en" and inversions % 2 == 0
        if re.match(r"(INV|CKINV)", design.master(source)):
            inversions += 1
        elif not re.match(r"(BUF|HB)", design.master(source)):
            return False
        net = design.net_of.get((source, "A"))
        if net is None:
            return False
    return False


def trace(design, chain):
    """The elements of one chain from its scan input to its scan output, and the inversions on the way."""
    port = f"scan_out[{chain}]"
    if port not in design.ports:
        raise ChainError(f"no port scan_out[{chain}]")
    net = design.ports[port]
    elements, inversions, visited = [], 0, set()
    while True:
        if net in visited:
            raise ChainError(f"chain {chain} runs in a loop at net {net}")
        visited.add(net)
        source, pin = design.driver(net)
        if source == "PIN":
            if pin != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} starts at {pin}")
            break
        master = design.master(source)
        if master == PARTITION:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ChainError(f"chain {chain} enters {source} at {pin}")
            elements.append({"kind": "partition", "instance": source, "chain": int(match[1])})
            net = design.net_of.get((source, f"scan_in[{match[1]}]"))
        elif master.startswith("SDF") and pin == "QN":
            elements.append({"kind": "flop", "instance": source, "clock": design.clock(source)})
            inversions += 1
            net = design.net_of.get((source, "SI"))
        elif re.match(r"(DLL|DHL)", master) and pin == "Q":
            elements.append({"kind": "lockup", "instance": source, "clock": design.clock(source)})
            net = design.net_of.get((source, "D"))
        elif source.startswith("scan_out_gate_"):
            # The gate of a scan output takes the chain and the scan enable, on either input once
            # repair has swapped them.
            inputs = [design.net_of.get((source, name)) for name in ("A", "B")]
            chain_inputs = [item for item in inputs if item is not None and not from_scan_enable(design, item)]
            if len(chain_inputs) != 1:
                raise ChainError(f"chain {chain} passes the gate {source} without one chain input")
            net = chain_inputs[0]
        elif re.match(r"(BUF|HB)", master):
            net = design.net_of.get((source, "A"))
        elif re.match(r"(INV|CKINV)", master):
            elements.append({"kind": "inverter", "instance": source})
            inversions += 1
            net = design.net_of.get((source, "A"))
        else:
            raise ChainError(f"chain {chain} passes {master} {source} pin {pin}")
        if net is None:
            raise ChainError(f"chain {chain} is open at the input of {source}")
    elements.reverse()
    return elements, inversions


def expand(elements, partition_chains):
    """Replace each partition in a top chain by the partition's own chain, with hierarchical names."""
    flat, inversions = [], 0
    for element in elements:
        if element["kind"] != "partition":
            flat.append(element)
            continue
        inner, inner_inversions = partition_chains[element["chain"]]
        inversions += inner_inversions
        for part in inner:
            flat.append(dict(part, instance=f"{element['instance']}/{part['instance']}"))
    return flat, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed DEF.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-def", help="the partition's DEF, for the top's chains through the partitions")
    parser.add_argument("--order", required=True, help="chain order table to write")
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths, for the shift test")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.def_file)
        partition_chains = {}
        if arguments.partition_def:
            partition = Design(arguments.partition_def)
            partition_chains = {chain: trace(partition, chain) for chain in LEVELS[PARTITION]}
            partition_flops = sum(1 for name in partition.components if partition.is_chain_flop(name))
            partition_chained = sum(1 for elements, _ in partition_chains.values() for e in elements if e["kind"] == "flop")
            if partition_flops != partition_chained:
                raise ChainError(f"{partition_chained} of the partition's {partition_flops} scan flops are on its chains")

        chains = {}
        for chain in LEVELS[arguments.level]:
            elements, inversions = trace(design, chain)
            partitions = [element for element in elements if element["kind"] == "partition"]
            if partitions:
                if not partition_chains:
                    raise ChainError(f"chain {chain} passes {partitions[0]['instance']}: give --partition-def")
                elements, inner_inversions = expand(elements, partition_chains)
                inversions += inner_inversions
            chains[chain] = (elements, inversions)
    except ChainError as error:
        sys.exit(f"scan_chains: {error}")

    # Every scan flop of this level's own cells must sit on exactly one chain.
    own = [name for name in design.components if design.is_chain_flop(name)]
    seen = {}
    for chain, (elements, _) in chains.items():
        for element in elements:
            if element["kind"] in ("flop", "lockup"):
                seen.setdefault(element["instance"], []).append(chain)
    doubles = [name for name, found in seen.items() if len(found) > 1]
    missing = [name for name in own if name not in seen]
    if doubles or missing:
        sys.exit(f"scan_chains: {len(missing)} scan flops on no chain {missing[:3]}, {len(doubles)} on two {doubles[:3]}")

    # A chain that passes from one clock to another needs a lockup latch between the two flops.
    unlatched = []
    for chain, (elements, _) in chains.items():
        clock, latched = None, False
        for element in elements:
            if element["kind"] == "lockup":
                latched = True
            if element["kind"] != "flop":
                continue
            if clock is not None and element["clock"] != clock and not latched:
                unlatched.append(f"chain {chain} at {element['instance']}")
            clock, latched = element["clock"], False

    # ORDER TABLE
    order = Path(arguments.order)
    order.parent.mkdir(parents=True, exist_ok=True)
    with order.open("w") as stream:
        stream.write(f"# Generated by scripts/scan_chains.py from {arguments.def_file}"
                     + (f" and {arguments.partition_def}" if partition_chains else "") + ". Do not edit.\n")
        stream.write("# chain position bit instance kind clock inverted\n")
        for chain, (elements, _) in chains.items():
            flops, inverted, position = 0, 0, 0
            for element in elements:
                # Inverters in a scan path count for the polarity but are not listed.
                if element["kind"] != "lockup":
                    inverted ^= 1
                if element["kind"] == "inverter":
                    continue
                flops += element["kind"] == "flop"
                position += 1
                stream.write(f"{chain} {position} {flops} {element['instance']} {element['kind']} {element['clock']} {inverted}\n")

    # SUMMARY AND SHIFT TEST LENGTHS
    lengths, parities = [], []
    for chain, (elements, inversions) in chains.items():
        flops = sum(1 for element in elements if element["kind"] == "flop")
        lockups = [element for element in elements if element["kind"] == "lockup"]
        clocks = sorted({element["clock"] for element in elements if "clock" in element})
        lengths.append(flops)
        parities.append(inversions % 2)
        print(f"chain {chain}: {flops} flops, {len(lockups)} lockup latches, clocks {' '.join(clocks)}, "
              f"scan_out {'inverted' if inversions % 2 else 'true'}")
    spares = [element["instance"] for elements, _ in chains.values() for element in elements
              if element["kind"] == "flop" and element["instance"].rpartition("/")[2].startswith("spare_")]
    if spares:
        print(f"scan_chains: {len(spares)} spare flops in use on the chains, first {spares[0]}")
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"order in {order}")

    if unlatched:
        sys.exit(f"scan_chains: {len(unlatched)} clock changes without a lockup latch, first {unlatched[0]}")

    if arguments.include:
        include = Path(arguments.include)
        include.parent.mkdir(parents=True, exist_ok=True)
        first = min(chains)
        include.write_text(
            f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int FIRST_CHAIN = {first};\n"
            f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
            f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")


if __name__ == "__main__":
    main()
