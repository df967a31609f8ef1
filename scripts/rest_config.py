#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("output")
parser.add_argument("--macro", action="append", default=[], help="NAME=REPORT: a block's power from its own rest run")
arguments = parser.parse_args()

text = open(arguments.config).read()
text, windows = re.subn(r"(?m)^(from_ns|to_ns) = .*\n", "", text)
if windows != 2:
    sys.exit(f"rest_config: {arguments.config} holds {windows} window lines, not from_ns and to_ns")
lines = []
for entry in arguments.macro:
    name, report = entry.split("=", 1)
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"rest_config: {report} has no power_mw")
    lines.append(f"macro_mw.{name} = {figures['power_mw']:.4f}\n")
text, sections = re.subn(r"(?m)^\[power\]\n", lambda match: match.group(0) + "".join(lines), text)
if sections != 1:
    sys.exit(f"rest_config: {arguments.config} has {sections} [power] sections")
open(arguments.output, "w").write(text)
