#!/usr/bin/env python3
"""Every mutant that an earlier release's testbench caught is still caught, row by row.

Both tables are sign-off's mutants.csv for one level. A row is known by its draw and its change,
which sign-off takes from the RTL's own text, without the line number that the change names, so
that lines moved by an edit elsewhere in the file keep their rows. A change drawn twice is known by
its order as well. A row of the earlier table whose verdict is caught or hung must, where the later
table has it, have one of those verdicts there. Where the RTL changed, the later draw can lack an
earlier row; such rows are listed as not drawn and not compared. A missing or unreadable table, a
table without rows or without the columns, or no earlier row in the later table at all, fails the
check.
"""

import argparse
import csv
import re
import sys

CAUGHT = {"caught", "hung"}
LINE_NUMBER = re.compile(r"^(\S+\.s?v):\d+:")


def read_table(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise ValueError(f"{path} has no rows")
    for column in ("number", "draw", "verdict", "run", "change"):
        if column not in rows[0]:
            raise ValueError(f"{path} has no column {column}")
    keyed = {}
    for row in rows:
        change = LINE_NUMBER.sub(r"\1:", row["change"], count=1)
        occurrence = 0
        while (row["draw"], change, occurrence) in keyed:
            occurrence += 1
        keyed[(row["draw"], change, occurrence)] = row
    return keyed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("earlier", help="mutants.csv of the earlier release")
    parser.add_argument("later", help="mutants.csv of this build")
    args = parser.parse_args()
    try:
        earlier = read_table(args.earlier)
        later = read_table(args.later)
    except (OSError, ValueError) as error:
        print(f"mutant compare {args.level}: {error}")
        return 1
    lost = []
    gained = []
    undrawn = []
    for key, row in earlier.items():
        after = later.get(key)
        if after is None:
            undrawn.append(row)
        elif row["verdict"] in CAUGHT:
            if after["verdict"] not in CAUGHT:
                lost.append((row, after))
        elif after["verdict"] in CAUGHT:
            gained.append((row, after))
    for row, after in lost:
        print(f"  lost {row['draw']} {row['number']}: {after['verdict']}, {row['change']}")
    for row, after in gained:
        print(f"  gained {row['draw']} {row['number']}: {row['verdict']} to {after['verdict']} by {after['run']}, {row['change']}")
    for row in undrawn:
        print(f"  not drawn {row['draw']} {row['number']}: {row['verdict']} before, {row['change']}")
    compared = len(earlier) - len(undrawn)
    caught_compared = sum(row["verdict"] in CAUGHT for key, row in earlier.items() if key in later)
    failed = bool(lost) or compared == 0
    print(f"mutant compare {args.level}: {'FAILED' if failed else 'passed'}, {len(earlier)} earlier rows, "
          f"{compared} of them drawn now, {caught_compared} of those caught before, {len(lost)} lost, "
          f"{len(gained)} gained; {len(undrawn)} not drawn now, "
          f"{sum(row['verdict'] in CAUGHT for row in undrawn)} of them caught before")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
