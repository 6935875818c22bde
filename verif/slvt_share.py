#!/usr/bin/env python3
"""Share of super-low threshold cells in a level's final layout, counted from its DEF."""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    cells = 0
    slvt = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells, slvt, True
            if not inside or not line.lstrip().startswith("- "):
                continue
            master = line.split()[2]
            threshold = CELL.search(master)
            if not threshold or master.startswith(PHYSICAL):
                continue
            cells += 1
            if threshold.group(1) == "SL":
                slvt += 1
    return cells, slvt, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        cells, slvt, complete = count(args.def_file)
    except OSError as error:
        print(f"FAIL  {args.name}: {error}")
        return 1
    if not complete or cells == 0:
        print(f"FAIL  {args.name}: no complete COMPONENTS section with cells in {args.def_file}")
        return 1

    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  {args.name}: {share:.1f}% of {cells} cells ({slvt} SLVT, at most {args.limit:g}%) in {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
