#!/usr/bin/env python3
"""SLVT share of the placed standard cells in a DEF, against its limit.

Fill, decap and tap cells are left out, as in the sign-off's cell count.
Exits 1 when the share is over the limit or the DEF has no cells.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def count_cells(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    inside = False
    with open(path) as def_file:
        for line in def_file:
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
            master = match.group(1)
            if PHYSICAL.match(master) or "_ASAP7_75t_" not in master:
                continue
            flavour = master.rsplit("_", 1)[1]
            counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells in %s" % args.def_file)
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print("cells %d: LVT %d, RVT %d, SLVT %d" % (total, counts["L"], counts["R"], counts["SL"]))
    print("%s SLVT share %.1f%% (limit %.0f%%)" % (verdict, share, args.max_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
