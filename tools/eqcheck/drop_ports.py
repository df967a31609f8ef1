#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    # The port's net stays, driven as before and read by nothing outside.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\g<2>" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")

    return text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
