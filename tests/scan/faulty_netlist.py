#!/usr/bin/env python3
"""Copy of a stitched netlist with one planted scan fault."""

import argparse
import csv
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of the named instance's connection list."""
    pattern = r"(?:\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r")\s*\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"{name} found {len(matches)} times in the netlist")
    start = matches[0].end()
    return start, text.index(");", start)


def swap_pins(text, names, pin):
    """Exchange the nets on one pin of two instances."""
    nets = []
    for start, end in (instance_span(text, name) for name in names):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
        if found is None:
            sys.exit(f"no {pin} connection found")
        nets.append((start + found.start(1), start + found.end(1), found.group(1)))
    for (begin, finish, _), (_, _, other) in sorted(zip(nets, reversed(nets)), reverse=True):
        text = text[:begin] + other + text[finish:]
    for name, (_, _, old), (_, _, new) in zip(names, nets, reversed(nets)):
        print(f"  {name}: {pin} {old.strip()} -> {new.strip()}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--fault", choices=["chain", "capture"], required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    rows = [line for line in Path(args.chains).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(rows))
    text = Path(args.netlist).read_text()

    if args.fault == "chain":
        # Swapping the scan inputs of flops p and p + 2 leaves p and p + 1 in a
        # loop of their own and shortens the chain by two, so its output keeps
        # the same inversion.
        members = [row["instance"] for row in rows if int(row["chain"]) == args.chain]
        first = len(members) // 2
        print(f"chain {args.chain}: scan inputs of positions {first} and {first + 2} swapped")
        text = swap_pins(text, [members[first], members[first + 2]], "SI")
    else:
        # The two reset pins differ at the capture edge, so first stages that
        # sample each other's pin capture the wrong value.
        names = []
        for prefix in ("u_core_rst/meta", "u_ring_rst/meta"):
            names += [row["instance"] for row in rows if row["instance"].split("$")[0] == prefix]
        print("data inputs of the two reset synchronizers' first stages swapped")
        text = swap_pins(text, names, "D")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
