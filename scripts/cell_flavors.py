#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("L", "SL")


def read_headers(paths):
    """Port lists and directions of every module in the kit's RVT models."""
    cells = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if match := re.match(r"\s*module\s+(\w+_ASAP7_75t_R)\s*(?:\((.*?)\))?\s*;", line):
                name = match[1]
                ports = [port.strip() for port in (match[2] or "").split(",") if port.strip()]
                cells[name] = {"ports": ports, "direction": {}}
            elif name and (match := re.match(r"\s*(input|output)\s+(.*?);", line)):
                for port in match[2].split(","):
                    cells[name]["direction"][port.strip()] = match[1]
            elif re.match(r"\s*endmodule", line):
                name = None
    return cells


def wrapper(name, cell, flavor):
    flavored = name[:-1] + flavor
    if not cell["ports"]:
        return f"module {flavored};\n  {name} rvt ();\nendmodule"
    lines = [f"module {flavored} ({', '.join(cell['ports'])});"]
    for port in cell["ports"]:
        lines.append(f"  {cell['direction'].get(port, 'input')} {port};")
    connections = ", ".join(f".{port}({port})" for port in cell["ports"])
    lines.append(f"  {name} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT cell models as wrappers of the kit's RVT models.")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT Verilog models")
    arguments = parser.parse_args()

    cells = read_headers(arguments.models)
    if not cells:
        sys.exit("cell_flavors: no RVT cell models found")

    # The flavors share function and pins with the RVT cell, so each becomes a plain instance of it.
    text = ["`timescale 1ns/10ps"]
    for name in sorted(cells):
        for flavor in FLAVORS:
            text.append(wrapper(name, cells[name], flavor))
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(text) + "\n")
    print(f"cell_flavors: {len(cells)} RVT cells, {len(cells) * len(FLAVORS)} wrappers in {arguments.output}")


if __name__ == "__main__":
    main()
