#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_input_cone import CheckError, Parser  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUS_BIT = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]")
SCAN_FLOP = re.compile(r"SDF[HL]")
BUFFER = re.compile(r"(BUF|HB)")
TIE_CELL = "TIELOx1_ASAP7_75t_R"


def written(name, module):
    """A net name as the netlist spells it."""
    if PLAIN.fullmatch(name) or (BUS_BIT.fullmatch(name) and name.partition("[")[0] in module.ranges):
        return name
    return f"\\{name} "


def port_buffer(module, port):
    """The first cell on a scan input port, and the net that it drives."""
    for instance, (master, connections) in module.instances.items():
        if connections.get("A") == [port] and BUFFER.match(master) and connections.get("Y"):
            return instance, connections["Y"][0]
    raise CheckError(f"{module.name}: no buffer on {port}")


def first_flop(module, net):
    """The scan flop whose SI is reached from a net through buffers."""
    for _ in range(64):
        for instance, (master, connections) in module.instances.items():
            if connections.get("SI") == [net] and SCAN_FLOP.match(master):
                return instance
        buffers = [connections["Y"][0] for instance, (master, connections) in module.instances.items()
                   if BUFFER.match(master) and connections.get("A") == [net] and connections.get("Y")]
        if len(buffers) != 1:
            break
        net = buffers[0]
    raise CheckError(f"{module.name}: no scan flop follows net {net} through buffers")


def rewire(text, module, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist text."""
    head = re.compile(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", re.MULTILINE)
    match = head.search(text)
    if not match:
        raise CheckError(f"instance {instance} not found in the text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", f".{pin}({written(net, module)})", statement)
    if count != 1:
        raise CheckError(f"{instance} has {count} {pin} connections")
    return text[:match.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose scan input cone is broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True, help="the scan input bit, for example scan_in[0]")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--functional", action="store_true", help="feed the port buffer's net to a functional D pin")
    fault.add_argument("--tie", action="store_true", help="tie low the SE pin of the port's first scan flop")
    arguments = parser.parse_args()

    try:
        module = Parser(arguments.netlist).modules()[arguments.module]
        text = Path(arguments.netlist).read_text()
        _, net = port_buffer(module, arguments.port)
        if arguments.functional:
            reached = first_flop(module, net)
            flops = [instance for instance, (master, connections) in module.instances.items()
                     if SCAN_FLOP.match(master) and not instance.startswith("spare_") and instance != reached
                     and connections.get("D")]
            if not flops:
                raise CheckError(f"{module.name}: no scan flop to take the fault")
            text = rewire(text, module, flops[0], "D", net)
            print(flops[0])
        else:
            flop = first_flop(module, net)
            text = rewire(text, module, flop, "SE", "scan_fault_low")
            header = re.search(r"^\s*wire\s", text, re.MULTILINE)
            footer = text.rindex("endmodule")
            text = (text[:header.start()] + "\n wire scan_fault_low;" + text[header.start():footer]
                    + f" {TIE_CELL} scan_fault_tie (.L(scan_fault_low));\n" + text[footer:])
            print(flop)
    except (CheckError, KeyError, ValueError, AttributeError) as error:
        sys.exit(f"scan_cone_fault: {error}")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
