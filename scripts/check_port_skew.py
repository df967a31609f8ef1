#!/usr/bin/env python3
"""Skew at the port registers of both levels, read from the flat clock report.

The flat timing run (flow/irl_top/flat_timing.tcl) writes, for one corner, the clk arrival at every
register on a port path, traced through the top and the partitions: the chip's descriptor and
verdict ports, whose registers stand inside the partitions, and each partition copy's pins with the
registers on both sides. Sign-off weighs one level's registers at a time; this check weighs each set
across the levels.

Each set passes when every register's arrival is within the limit of the set's mean. The limit is
the rule that sign-off applies to one level on this kit: 5% of the clock period or 30 ps, whichever
is larger. A missing or empty report, a line that does not parse, a set without registers or a set
whose count disagrees with its register lines fails the check.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^corner (\S+) period ([0-9.]+) ps: ")
SET = re.compile(r"^set (\S+) registers (\d+) mean (-?[0-9.]+) min (-?[0-9.]+) max (-?[0-9.]+)$")
REGISTER = re.compile(r"^register (\S+) (\S+) (-?[0-9.]+)$")


def read_report(path):
    """Return (corner, period, {set: [(register, arrival)]}, {set: count})."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}:1: no corner and period: {lines[0]!r}")
    corner, period = header.group(1), float(header.group(2))
    counts, registers = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        match = SET.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
            registers.setdefault(match.group(1), [])
            continue
        match = REGISTER.match(line)
        if match:
            if match.group(1) not in counts:
                raise ValueError(f"{path}:{number}: register of an undeclared set {match.group(1)}")
            registers[match.group(1)].append((match.group(2), float(match.group(3))))
            continue
        raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    if not counts:
        raise ValueError(f"{path}: no register set")
    return corner, period, registers, counts


def check(path, limit_pct, limit_ps):
    corner, period, registers, counts = read_report(path)
    limit = max(period * limit_pct / 100.0, limit_ps)
    failures = 0
    print(f"{path}: corner {corner}, period {period:.1f} ps, limit {limit:.1f} ps from each set's mean")
    for name, entries in registers.items():
        if counts[name] == 0 or len(entries) != counts[name]:
            print(f"  {name}: {len(entries)} register lines for a count of {counts[name]}: FAIL")
            failures += 1
            continue
        arrivals = [arrival for _, arrival in entries]
        mean = sum(arrivals) / len(arrivals)
        worst_register, worst_arrival = max(entries, key=lambda entry: abs(entry[1] - mean))
        distance = abs(worst_arrival - mean)
        verdict = "pass" if distance <= limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"  {name}: {len(entries)} registers, insertion mean {mean:.1f} ps "
              f"({min(arrivals):.1f} to {max(arrivals):.1f}), furthest {distance:.1f} ps "
              f"({worst_register}): {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="flat clock reports, one a corner")
    parser.add_argument("--limit-pct", type=float, default=5.0, help="share of the period (default 5)")
    parser.add_argument("--limit-ps", type=float, default=30.0, help="least limit in ps (default 30)")
    args = parser.parse_args()
    failures = 0
    for path in args.reports:
        try:
            failures += check(path, args.limit_pct, args.limit_ps)
        except (OSError, ValueError) as error:
            print(f"port skew: {error}")
            failures += 1
    print(f"port skew: {'FAILED' if failures else 'passed'}, {failures} failing sets or reports")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
