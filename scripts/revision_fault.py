#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE = "revision_fault_gate"
GATE_MASTER = "NAND2x1_ASAP7_75t_R"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def one(pattern, text, what, flags=0):
    found = list(re.finditer(pattern, text, flags))
    if len(found) != 1:
        sys.exit(f"revision_fault: {what} found {len(found)} times, not once")
    return found[0]


# The tie cell goes, and a gate of the port's net drives the bit in its place.
def break_netlist(text, tie, source):
    statement = one(r"^\s*(\S+)\s+\\" + re.escape(tie) + r"\s+\((.*?)\);", text, f"{tie} in the netlist", re.M | re.S)
    net = one(r"\.[HL]\(\s*(\S+?)\s*\)", statement[2], f"the output of {tie}")[1]
    gate = f" {GATE_MASTER} {GATE} (.A({source}),\n    .B({source}),\n    .Y({net}));"
    return text[:statement.start()] + "\n" + gate + text[statement.end():]


def break_def(text, tie, source):
    name = def_name(tie)
    component = one(r"^(\s*-\s+)" + re.escape(name) + r"\s+TIE(?:HI|LO)x1_ASAP7_75t_R\b", text, f"{tie} in the DEF", re.M)
    text = text[:component.start()] + f"{component[1]}{GATE} {GATE_MASTER}" + text[component.end():]
    pin = one(r"\(\s*" + re.escape(name) + r"\s+([HL])\s*\)", text, f"the output of {tie} in the DEF")
    text = text[:pin.start()] + f"( {GATE} Y )" + text[pin.end():]
    port = one(r"\(\s*PIN\s+" + re.escape(source) + r"\s*\)", text, f"the net of port {source} in the DEF")
    return text[:port.end()] + f" ( {GATE} A ) ( {GATE} B )" + text[port.end():]


# The loads of a bit go back from the cell that drives them to the other cell of its pair.
def pair_nets(text, stem):
    nets = {}
    for role in ("tie", "partner"):
        statement = one(r"^\s*TIE(?:HI|LO)x1_ASAP7_75t_R\s+\\" + re.escape(stem) + r"\.g_(?:one|zero)\.u_" + role
                        + r"\s+\((.*?)\);", text, f"{stem} u_{role} in the netlist", re.M | re.S)
        nets[role] = (one(r"\.[HL]\(\s*(\S+?)\s*\)", statement[1], f"the output of {stem} u_{role}")[1], statement.span())
    return nets


def load_pattern(net):
    return re.compile(r"(\.\w+\(\s*)" + re.escape(net) + r"(\s*\))")


def swap_netlist(text, stem):
    nets = pair_nets(text, stem)
    spans = [span for _, span in nets.values()]

    def loads(net):
        return [match for match in load_pattern(net).finditer(text)
                if not any(start <= match.start() < end for start, end in spans)]

    driving = [role for role, (net, _) in nets.items() if loads(net)]
    if len(driving) != 1:
        sys.exit(f"revision_fault: {len(driving)} cells of {stem} drive loads, not one")
    source, target = nets[driving[0]][0], nets["partner" if driving[0] == "tie" else "tie"][0]
    found = loads(source)
    for match in reversed(found):
        text = text[:match.start()] + match[1] + target + (" " if target.startswith("\\") else "") + match[2] \
            + text[match.end():]
    return text, driving[0], source, target, len(found)


def swap_def(text, stem, source, target):
    names = [net[1:].rstrip() if net.startswith("\\") else net for net in (source, target)]
    heads = [one(r"^(\s*-\s+" + re.escape(def_name(name)) + r")((?:\s+\(\s*\S+\s+\S+\s*\))+)", text,
                 f"net {name} in the DEF", re.M) for name in names]
    members = re.findall(r"\(\s*\S+\s+\S+\s*\)", heads[0][2])
    own = re.compile(r"\(\s*" + re.escape(def_name(stem)) + r"\.")
    kept = [member for member in members if own.match(member)]
    moved = [member for member in members if not own.match(member)]
    edits = [(heads[0].start(2), heads[0].end(2), " " + " ".join(kept)),
             (heads[1].end(2), heads[1].end(2), "".join(" " + member for member in moved))]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output_dir")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", help="the tie cell to replace, by its flat name")
    fault.add_argument("--swap", metavar="BIT", help="the bit, for example u_regs.u_revision.g_bit[0], whose loads "
                       "move to the other cell of its pair")
    parser.add_argument("--source", default="rst_n", help="the input port that feeds the gate")
    args = parser.parse_args()
    output = Path(args.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text(errors="replace")
    layout = Path(args.def_file).read_text(errors="replace")
    if args.tie:
        netlist = break_netlist(netlist, args.tie, args.source)
        layout = break_def(layout, args.tie, args.source)
        done = f"{args.tie} replaced by {GATE_MASTER} {GATE} on port {args.source}"
    else:
        netlist, role, source, target, count = swap_netlist(netlist, args.swap)
        layout = swap_def(layout, args.swap, source, target)
        done = f"{count} loads of {args.swap} moved from the u_{role} net {source} to {target}"
    (output / Path(args.netlist).name).write_text(netlist)
    (output / Path(args.def_file).name).write_text(layout)
    print(f"revision_fault: {done}")


if __name__ == "__main__":
    main()
