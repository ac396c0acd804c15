#!/usr/bin/env python3
"""Faulty copies of a report of flow/path_table.tcl, one a case, for the path table's self-test."""

import argparse
import re

UNKNOWN_ROW = ("u_test_unit/odd_word[3]$_DFF_P_/QN,u_test_unit/odd_word[4]$_DFF_P_/D,core_clk,-1.00,801.00,800.00,"
               "4,700.00,100.00,250.00,250.00,0.00,,0.00,25.00")


def sections(text):
    found = {}
    current = None
    for line in text.splitlines():
        match = re.fullmatch(r"\[(\w+)\]", line)
        if match:
            current = match.group(1)
            found[current] = []
        elif current:
            found[current].append(line)
    return found


def join(found):
    return "".join(f"[{name}]\n" + "".join(line + "\n" for line in lines) for name, lines in found.items())


def set_summary(found, key, value):
    found["summary"] = [f"{key} {value}" if line.split(" ")[0] == key else line for line in found["summary"]]


def summary_value(found, key):
    for line in found["summary"]:
        if line.split(" ")[0] == key:
            return line.split(" ", 1)[1]
    raise SystemExit(f"no {key} in the summary")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--case", required=True,
                        choices=["unknown_group", "no_start", "no_named", "truncated", "named_no_path", "rows_unlike_summary"])
    args = parser.parse_args()
    with open(args.report) as handle:
        found = sections(handle.read())
    ends = [line for line in found["ends"] if line]

    # A failing path between registers of a unit that no class names, with the
    # summary to match, and the same path without its start.
    if args.case in ("unknown_group", "no_start"):
        row = UNKNOWN_ROW if args.case == "unknown_group" else "," + UNKNOWN_ROW.split(",", 1)[1]
        found["ends"] = ends + [row]
        set_summary(found, "rows", len(ends))
        set_summary(found, "failing", int(summary_value(found, "failing")) + 1)
        set_summary(found, "tns_ps", f"{float(summary_value(found, 'tns_ps')) - 1.0:.2f}")
        set_summary(found, "wns_ps", f"{min(float(summary_value(found, 'wns_ps')), -1.0):.2f}")
    elif args.case == "no_named":
        del found["named"]
    elif args.case == "truncated":
        del found["end"]
    elif args.case == "named_no_path":
        header, first = found["named"][0], found["named"][1]
        found["named"] = [header, first.split(",", 1)[0] + ",no_path"] + found["named"][2:]
    elif args.case == "rows_unlike_summary":
        found["ends"] = ends + [UNKNOWN_ROW]
    with open(args.out, "w") as handle:
        handle.write(join(found))


if __name__ == "__main__":
    main()
