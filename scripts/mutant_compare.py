#!/usr/bin/env python3
"""Every mutant that an earlier release's testbench caught is still caught, row by row.

Both tables are sign-off's mutants.csv for one level. A row is known by its draw and its change,
which sign-off takes from the RTL's own text, so equal RTL gives equal rows. A change drawn twice is
known by its order as well. A row of the earlier
table whose verdict is caught or hung must be in the later table with one of those verdicts. A
missing or unreadable table, a table without rows or without the columns, or an earlier row that
the later table lacks, fails the check.
"""

import argparse
import csv
import sys

CAUGHT = {"caught", "hung"}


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
        occurrence = 0
        while (row["draw"], row["change"], occurrence) in keyed:
            occurrence += 1
        keyed[(row["draw"], row["change"], occurrence)] = row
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
    for key, row in earlier.items():
        after = later.get(key)
        if row["verdict"] in CAUGHT:
            if after is None or after["verdict"] not in CAUGHT:
                lost.append((row, after))
        elif after is not None and after["verdict"] in CAUGHT:
            gained.append((row, after))
    for row, after in lost:
        verdict = "missing" if after is None else after["verdict"]
        print(f"  lost {row['draw']} {row['number']}: {verdict}, {row['change']}")
    for row, after in gained:
        print(f"  gained {row['draw']} {row['number']}: {row['verdict']} to {after['verdict']} by {after['run']}, {row['change']}")
    caught_before = sum(row["verdict"] in CAUGHT for row in earlier.values())
    caught_now = sum(row["verdict"] in CAUGHT for row in later.values())
    print(f"mutant compare {args.level}: {'FAILED' if lost else 'passed'}, {len(earlier)} earlier rows, "
          f"{caught_before} caught before and {caught_now} now, {len(lost)} lost, {len(gained)} gained")
    return 1 if lost else 0


if __name__ == "__main__":
    sys.exit(main())
