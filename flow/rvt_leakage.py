#!/usr/bin/env python3
"""Leakage that moving standard cells to their RVT twins would save, from a power run and the kit's Liberty."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LEAKAGE_GROUP = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{")
CELL_LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;")
ATTRIBUTE = re.compile(r"^\s*(value|when|related_pg_pin)\s*:\s*\"?([^\";]*)\"?\s*;")
UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*\"1(pW|nW|uW|mW)\"\s*;")
SCALE = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}
FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def read_liberty(path):
    """Each cell's state-independent leakage in watts: cell_leakage_power, or the
    leakage_power group without a when condition, summed over its supply pins."""
    opener = gzip.open if path.endswith(".gz") else open
    leakage = {}
    scale = None
    cell = None
    depth = cell_depth = 0
    group = None
    with opener(path, "rt") as library:
        for line in library:
            unit = UNIT.match(line)
            if unit:
                scale = SCALE[unit.group(1)]
            match = CELL.match(line)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
                leakage[cell] = None
            elif cell is not None and depth == cell_depth + 1:
                if LEAKAGE_GROUP.match(line):
                    group = {}
                value = CELL_LEAKAGE.match(line)
                if value:
                    leakage[cell] = float(value.group(1))
            elif group is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if group is not None and depth == cell_depth + 1:
                if "when" not in group:
                    if "value" not in group:
                        raise InputError(f"{path}: a leakage group of {cell} has no value")
                    leakage[cell] = (leakage[cell] or 0.0) + float(group["value"])
                group = None
            if cell is not None and depth == cell_depth:
                cell = None
    if scale is None:
        raise InputError(f"{path}: no leakage_power_unit")
    if not leakage:
        raise InputError(f"{path}: no cells")
    missing = [name for name, value in leakage.items() if value is None]
    if missing:
        raise InputError(f"{path}: no state-independent leakage for {', '.join(missing[:5])}")
    return {name: value * scale for name, value in leakage.items()}


def read_instances(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                yield fields[0], fields[1], float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed leakage: {line.strip()!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a power run at the corner of the Liberty")
    parser.add_argument("liberty", nargs="+", help="the corner's Liberty files of every threshold voltage")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))

        # by flavour: instances, their leakage in the run, the bound's saving
        flavours = defaultdict(lambda: [0, 0.0, 0.0])
        macros = 0.0
        for name, cell, leakage in read_instances(args.instances):
            match = FLAVOUR.match(cell)
            if not match:
                if cell.startswith("fakeram"):
                    macros += leakage
                    continue
                raise InputError(f"{name}: {cell} is no ASAP7 standard cell")
            if PHYSICAL.match(cell):
                if leakage != 0.0:
                    raise InputError(f"{name}: {cell} leaks {leakage} W")
                continue
            twin = match.group(1) + "R"
            for needed in (cell, twin):
                if needed not in cells:
                    raise InputError(f"{needed} is in none of the Liberty files")
            if cells[cell] <= 0.0:
                raise InputError(f"{cell} has no leakage in its Liberty")
            entry = flavours[match.group(2)]
            entry[0] += 1
            entry[1] += leakage
            entry[2] += leakage * (1.0 - cells[twin] / cells[cell])
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1
    if not flavours:
        print(f"FAIL {args.instances}: no standard cells")
        return 1

    print("flavour  cells   leakage mW  as RVT mW  saved mW")
    for flavour in ("SL", "L", "R"):
        count, leakage, saved = flavours.get(flavour, [0, 0.0, 0.0])
        print(f"{flavour:<7}  {count:6d}  {leakage * 1e3:10.4f}  {(leakage - saved) * 1e3:9.4f}  {saved * 1e3:8.4f}")
    count = sum(entry[0] for entry in flavours.values())
    leakage = sum(entry[1] for entry in flavours.values())
    saved = sum(entry[2] for entry in flavours.values())
    print(f"all      {count:6d}  {leakage * 1e3:10.4f}  {(leakage - saved) * 1e3:9.4f}  {saved * 1e3:8.4f}")
    print(f"macros (Liberty, unchanged) {macros * 1e3:.4f} mW")
    print(f"upper bound of the saving: {saved * 1e3:.4f} mW of {(leakage + macros) * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
