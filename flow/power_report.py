#!/usr/bin/env python3
"""Power of one sign-off power run by kind, by unit and by macro, with the macros' activity."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROUNDING_MW = 0.005

# Rows are matched in order, the first on the cell and the rest on the
# instance. The clock gates are pulled out of their units into the clock row.
UNIT_RULES = [
    ("cell", r"^ICG", "clocking", "clock gates"),
    ("name", r"^(u_seqbuf_\d+/u_macro)$", "macro", "%s"),
    ("name", r"^(u_dline_\d+/u_macro)$", "macro", "%s"),
    ("name", r"^u_(?:seqbuf|dline)_\d+/", "memories", "SRAM wrappers"),
    ("name", r"^(u_sample_in)/", "front end", "%s"),
    ("name", r"^(u_nco_mixer)/", "front end", "%s"),
    ("name", r"^(u_cic_decim)/", "front end", "%s"),
    ("name", r"^(u_fir_array)/", "front end", "%s"),
    ("name", r"^(g_engine\[\d+\]\.u_engine)/", "engine", "%s"),
    ("name", r"^(u_seq_capture)/", "capture", "%s"),
    ("name", r"^(u_bin_out)/", "output", "%s"),
    ("name", r"^(u_cfg_ring)/", "configuration", "%s"),
    ("name", r"^(u_cfg_sync)/", "configuration", "%s"),
    ("name", r"^u_(?:core|ring)_rst/", "clocking", "reset synchronizers"),
    ("name", r"^clkbuf_", "clocking", "clock tree buffers"),
    ("name", r"^_\d+_$", "top level", "top-level logic"),
    ("name", r"^hold\d+$", "layout", "hold buffers"),
    ("name", r"^(?:rebuffer|load_slew|remap)\d+$", "layout", "repair buffers"),
    ("name", r"^(?:input|output|scan_out_buffer_)\d+$", "layout", "port buffers"),
    ("name", r"^(?:TAP_TAPCELL_ROW|PHY_EDGE_ROW|FILLER)_", "layout", "taps and fill"),
    ("name", r"^spare_", "layout", "spare cells"),
]
RULES = [(field, re.compile(pattern), group, label) for field, pattern, group, label in UNIT_RULES]
SEQUENTIAL = re.compile(r"^S?DFF|^SDFH|^DHL|^DLL")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def unit_of(name, cell):
    for field, pattern, group, label in RULES:
        match = pattern.search(cell if field == "cell" else name)
        if match:
            return group, label % match.groups() if match.groups() else label
    raise InputError(f"instance {name} ({cell}) matches no unit")


def read_instances(path):
    instances = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power: {line.strip()!r}")
            # The tool sums in single precision, so parts and total differ by up to 1e-7.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            instances.append((fields[0], fields[1], internal, switching, leakage, total))
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as script:
        for line in script:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                raise InputError(f"{path}: unparsed activity: {line.strip()!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def power_check(report):
    check = report.get("checks", {}).get("power")
    if not check or "figures" not in check:
        raise InputError("report.json has no power check")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw", "workload_ns"):
        if name not in figures:
            raise InputError(f"report.json: the power check has no figure {name}")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    period = re.search(r"runs core_clk at ([\d.]+) ns", items.get("period/core_clk", ""))
    if not total or not period:
        raise InputError("report.json: the power check's total or core_clk period is not stated")
    return figures, total.groups(), float(period.group(1))


def agree(label, measured, expected):
    if abs(measured - expected) > ROUNDING_MW:
        raise InputError(f"{label}: {measured:.4f} mW from the instances, {expected:.4f} mW in report.json")


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run that holds the power check")
    parser.add_argument("--limits", default="signoff/prach_fe.limits.toml")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as file:
            report = json.load(file)
        with open(args.limits, "rb") as file:
            assumed_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
        figures, (test, mode, corner), period_ns = power_check(report)
        instances = read_instances(f"{args.run}/power/instances.tsv")
        activity = read_activity(f"{args.run}/activity/activity.tcl")
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    try:
        return report_power(figures, test, mode, corner, period_ns, instances, activity, assumed_mw)
    except InputError as error:
        print(f"FAIL {error}")
        return 1


def report_power(figures, test, mode, corner, period_ns, instances, activity, assumed_mw):
    # Nothing is printed until every check has passed.
    lines = []
    emit = lines.append

    # units
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    order = []
    macros = []
    kinds = [0.0, 0.0, 0.0, 0.0]
    for name, cell, *power in instances:
        group, label = unit_of(name, cell)
        if label == "taps and fill" and not cell.startswith(("TAPCELL", "FILLER")):
            raise InputError(f"instance {name} is named as fill but is a {cell}")
        if group == "macro":
            if cell not in assumed_mw:
                raise InputError(f"macro {name} ({cell}) has no assumed power")
            macros.append((name, cell, *power))
        if (group, label) not in units:
            order.append((group, label))
        unit = units[(group, label)]
        unit[0] += 1
        for index, value in enumerate(power):
            unit[index + 1] += value
            kinds[index] += value

    assumed_w = sum(assumed_mw[cell] for _, cell, *_ in macros) * 1e-3
    agree("internal power", kinds[0] * 1e3, figures["internal_power_mw"])
    agree("switching power", kinds[1] * 1e3, figures["switching_power_mw"])
    agree("leakage power", kinds[2] * 1e3, figures["leakage_power_mw"])
    agree("total power", (kinds[3] + assumed_w) * 1e3, figures["power_mw"])
    agree("macro power", (sum(macro[5] for macro in macros) + assumed_w) * 1e3, figures["macro_power_mw"])
    clock_w = sum(units[("clocking", label)][4] for label in ("clock tree buffers", "clock gates"))
    agree("clock network", clock_w * 1e3, figures["clock_power_mw"])
    agree("power by group", sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw",
                                                          "combinational_power_mw", "macro_power_mw",
                                                          "pad_power_mw")), figures["power_mw"])
    total_w = kinds[3] + assumed_w

    emit(f"Power on the run {test}, mode {mode}, corner {corner}: {figures['power_mw']:.3f} mW\n")

    # by kind
    rows = [[label, f"{figures[name]:.3f}", f"{100 * figures[name] / figures['power_mw']:.1f}"]
            for label, name in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                                ("leakage", "leakage_power_mw"))]
    rows.append(["assumed macro power", mw(assumed_w), f"{100 * assumed_w / total_w:.1f}"])
    rows.append(["total", f"{figures['power_mw']:.3f}", "100.0"])
    emit(table(["kind", "mW", "%"], rows))
    rows = [[label, f"{figures[name]:.3f}", f"{100 * figures[name] / figures['power_mw']:.1f}"]
            for label, name in (("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                                ("combinational", "combinational_power_mw"),
                                ("macro, with the assumed power", "macro_power_mw"), ("pad", "pad_power_mw"))]
    emit(table(["group", "mW", "%"], rows))

    # by unit
    rows = []
    for group, label in order:
        count, internal, switching, leakage, total = units[(group, label)]
        if group != "macro":
            rows.append([group, label, count, mw(internal), mw(switching), mw(leakage), "", mw(total),
                         f"{100 * total / total_w:.1f}"])
    for cell in sorted({macro[1] for macro in macros}):
        same = [macro for macro in macros if macro[1] == cell]
        internal, switching, leakage, total = (sum(macro[index] for macro in same) for index in range(2, 6))
        assumed = assumed_mw[cell] * 1e-3 * len(same)
        rows.append(["memories", f"{cell} macros", len(same), mw(internal), mw(switching), mw(leakage),
                     mw(assumed), mw(total + assumed), f"{100 * (total + assumed) / total_w:.1f}"])
    rows.sort(key=lambda row: -float(row[7]))
    emit(table(["group", "unit", "cells", "internal", "switching", "leakage", "assumed", "total mW", "%"], rows))

    # macros
    rows = []
    for name, cell, internal, switching, leakage, total in sorted(macros):
        assumed = assumed_mw[cell] * 1e-3
        rows.append([name, cell, mw(internal), mw(switching), mw(leakage), mw(total), mw(assumed),
                     mw(total + assumed), f"{100 * (total + assumed) / total_w:.1f}"])
    emit(table(["macro", "cell", "internal", "switching", "leakage", "Liberty", "assumed", "total mW", "%"],
                rows))

    # macro activity
    cycles = figures["workload_ns"] / period_ns
    rows = []
    for name, cell, *_ in sorted(macros):
        key = name.replace("/", ".")
        for pin in ("ce_in", "clk"):
            if f"{key}.{pin}" not in activity:
                raise InputError(f"no activity on {name}/{pin}")
        ce_rate, ce_duty = activity[f"{key}.ce_in"]
        clk_rate, clk_duty = activity[f"{key}.clk"]
        rows.append([name, f"{100 * ce_duty:.2f}", f"{ce_duty * cycles:.0f}", f"{ce_rate * period_ns * 1e-9:.4f}",
                     f"{clk_rate:.4e}", f"{clk_rate * period_ns * 1e-9:.3f}", f"{clk_duty:.4f}"])
    emit(f"Workload of {figures['workload_ns']:.1f} ns, {cycles:.0f} cycles of {period_ns} ns\n")
    emit(table(["macro", "ce_in high %", "cycles", "ce_in toggles/cycle", "clk toggles/s",
                 "clk toggles/cycle", "clk duty"], rows))

    # registers by unit, and how often their clock pins toggle
    registers = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell, *_ in instances:
        if not SEQUENTIAL.search(cell):
            continue
        key = name.replace("/", ".")
        if f"{key}.CLK" not in activity:
            raise InputError(f"no activity on {name}/CLK")
        clock_rate = activity[f"{key}.CLK"][0] * period_ns * 1e-9
        output = activity.get(f"{key}.QN", activity.get(f"{key}.Q"))
        if output is None:
            raise InputError(f"no activity on the output of {name}")
        entry = registers[unit_of(name, cell)[1]]
        entry[0] += 1
        entry[1] += clock_rate > 1.99
        entry[2] += clock_rate / 2
        entry[3] += output[0] * period_ns * 1e-9
    rows = [[label, count, every, f"{100 * edges / count:.1f}", f"{toggles / count:.4f}"]
            for label, (count, every, edges, toggles) in sorted(registers.items(), key=lambda item: -item[1][0])]
    emit(table(["unit", "registers", "clocked every cycle", "mean clock edges %", "output toggles/cycle"],
                rows))

    # leakage
    macro_leakage = sum(macro[4] for macro in macros)
    emit(table(["leakage", "mW"], [["standard cells", mw(kinds[2] - macro_leakage)],
                                    ["macros (Liberty)", mw(macro_leakage)], ["total", mw(kinds[2])]]))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
