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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output_dir")
    parser.add_argument("--tie", required=True, help="the tie cell to replace, by its flat name")
    parser.add_argument("--source", default="rst_n", help="the input port that feeds the gate")
    args = parser.parse_args()
    output = Path(args.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    netlist = break_netlist(Path(args.netlist).read_text(errors="replace"), args.tie, args.source)
    (output / Path(args.netlist).name).write_text(netlist)
    layout = break_def(Path(args.def_file).read_text(errors="replace"), args.tie, args.source)
    (output / Path(args.def_file).name).write_text(layout)
    print(f"revision_fault: {args.tie} replaced by {GATE_MASTER} {GATE} on port {args.source}")


if __name__ == "__main__":
    main()
