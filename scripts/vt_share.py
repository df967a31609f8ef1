#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Share of cells by threshold voltage in a placed or routed DEF. Macros, taps, fill and decap
# cells are left out of the count.
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    inside = False
    for line in Path(def_path).read_text(errors="replace").splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if LEFT_OUT.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_files", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    failed = 0
    for def_path in args.def_files:
        counts, others = count(def_path)
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL {def_path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {def_path}: {cells} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
              f"({share:.1f}%, at most {args.max_slvt_pct:.0f}%), {others} macros")
    print(f"{len(args.def_files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
