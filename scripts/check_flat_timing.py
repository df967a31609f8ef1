#!/usr/bin/env python3
"""Margins of the flat timing across both levels, read from the first line of each flat report.

Sign-off times one level at a time, so the margins that the top keeps across the partition pins
are held here: setup at SS and hold at FF, each at least its release target. A missing report, a
first line that does not parse, a corner that is not the one named, or a margin below its target
fails the check.
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"^corner (\S+): setup (-?[0-9.]+) ps, setup TNS (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")


def read_summary(path):
    with open(path) as report:
        first = report.readline().rstrip("\n")
    match = SUMMARY.match(first)
    if not match:
        raise ValueError(f"{path}:1: no corner, setup and hold: {first!r}")
    return match.group(1), float(match.group(2)), float(match.group(4))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", nargs=3, metavar=("CORNER", "REPORT", "PS"), action="append", default=[],
                        help="least setup slack at a corner")
    parser.add_argument("--hold", nargs=3, metavar=("CORNER", "REPORT", "PS"), action="append", default=[],
                        help="least hold slack at a corner")
    args = parser.parse_args()
    if not args.setup and not args.hold:
        parser.error("no margin to check")
    failures = 0
    for kind, entries in (("setup", args.setup), ("hold", args.hold)):
        for corner, path, target in entries:
            try:
                found_corner, setup, hold = read_summary(path)
                if found_corner != corner:
                    raise ValueError(f"{path} is for corner {found_corner}, not {corner}")
            except (OSError, ValueError) as error:
                print(f"flat timing: {error}")
                failures += 1
                continue
            slack = setup if kind == "setup" else hold
            verdict = "pass" if slack >= float(target) else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print(f"flat timing: {kind} at {corner} {slack:+.1f} ps, target {float(target):+.1f} ps: {verdict}")
    print(f"flat timing: {'FAILED' if failures else 'passed'}, {failures} margins missed or unread")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
