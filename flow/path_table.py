#!/usr/bin/env python3
"""Setup paths of flow stages by class, from the reports of flow/path_table.tcl."""

import argparse
import csv
import io
import math
import os
import re
import sys

PATH_COLUMNS = ["start", "end", "group", "slack_ps", "arrival_ps", "required_ps", "depth", "cell_ps", "net_ps",
                "launch_clock_ps", "capture_clock_ps", "skew_ps", "input_arrival_ps", "crpr_ps", "margin_ps"]
NAMED_COLUMNS = ["name", "state"] + PATH_COLUMNS
SUMMARY_KEYS = ["stage", "corner", "window_ps", "endpoints", "rows", "wns_ps", "tns_ps", "failing"]
SECTIONS = ["summary", "ends", "named", "end"]
REGISTER_PINS = {"Q", "QN", "D"}


class ReportError(Exception):
    pass


# named classes
def read_classes(path):
    classes = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["name", "group", "from", "to"]:
        raise ReportError(f"{path}: no header name, group, from, to")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReportError(f"{path}: a class needs four columns: {line!r}")
        name, group, start, end = fields
        classes.append({"name": name, "group": re.compile(group), "from": re.compile(start), "to": re.compile(end)})
    return classes


def launch_name(start):
    """The launching instance, or in:PORT."""
    if start.startswith("in:"):
        return start
    return start.rsplit("/", 1)[0]


def named_class(classes, row):
    for entry in classes:
        if (entry["group"].search(row["group"]) and entry["from"].search(launch_name(row["start"]))
                and entry["to"].search(row["end"])):
            return entry["name"]
    return None


# Unit and register group: indices go, generate scopes become levels, and the
# numbered copies of a unit (u_seqbuf_3) are folded into one (u_seqbuf_*).
def point_group(name):
    if name.startswith(("in:", "out:")):
        return re.sub(r"\[\d+\]", "", name)
    if "/" not in name:
        raise ReportError(f"pin {name!r} has no instance")
    inst, pin = name.rsplit("/", 1)
    inst = re.sub(r"\$_\w+$", "", inst)
    inst = re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "", inst))
    levels = [re.sub(r"^(u_\w+?)_\d+$", r"\1_*", level) for level in inst.replace(".", "/").split("/")]
    group = "/".join(levels)
    if pin not in REGISTER_PINS:
        group += "/" + re.sub(r"\[\d+\]", "", pin)
    if "/" not in group:
        group = "top/" + group
    return group


def class_of(classes, row):
    name = named_class(classes, row)
    if name:
        return name
    return f"{point_group(row['start'])} -> {point_group(row['end'])}"


# session report
def read_report(path):
    if not os.path.exists(path):
        raise ReportError(f"no report {path}")
    with open(path) as handle:
        text = handle.read()
    sections = {}
    current = None
    for line in text.splitlines():
        match = re.fullmatch(r"\[(\w+)\]", line)
        if match:
            current = match.group(1)
            if current in sections:
                raise ReportError(f"{path}: section [{current}] twice")
            sections[current] = []
        elif current is None:
            raise ReportError(f"{path}: text ahead of the first section")
        elif line:
            sections[current].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: no section [{name}]")

    summary = {}
    for line in sections["summary"]:
        key, _, value = line.partition(" ")
        summary[key] = value
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise ReportError(f"{path}: summary lacks {', '.join(missing)}")

    def table(name, columns):
        lines = sections[name]
        if not lines or next(csv.reader([lines[0]])) != columns:
            raise ReportError(f"{path}: section [{name}] has no header {','.join(columns)}")
        rows = []
        for fields in csv.reader(io.StringIO("\n".join(lines[1:]))):
            if name == "named" and len(fields) == 2:
                fields += [""] * len(PATH_COLUMNS)
            if len(fields) != len(columns):
                raise ReportError(f"{path}: [{name}] line with {len(fields)} fields: {fields}")
            rows.append(dict(zip(columns, fields)))
        return rows

    ends = table("ends", PATH_COLUMNS)
    named = table("named", NAMED_COLUMNS)
    for row in ends + [row for row in named if row["state"] == "found"]:
        if not row["start"] or not row["end"]:
            raise ReportError(f"{path}: path without start or end: {row}")
        for key in ("slack_ps", "cell_ps", "net_ps", "depth"):
            try:
                row[key] = float(row[key])
            except ValueError:
                raise ReportError(f"{path}: {key} {row[key]!r} of {row['end']} is no number") from None
    return summary, ends, named


def check_summary(path, summary, ends):
    window = float(summary["window_ps"])
    if int(summary["rows"]) != len(ends):
        raise ReportError(f"{path}: summary gives {summary['rows']} rows, the table has {len(ends)}")
    if int(summary["endpoints"]) <= 0:
        raise ReportError(f"{path}: no endpoints timed")
    outside = [row["end"] for row in ends if row["slack_ps"] >= window]
    if outside:
        raise ReportError(f"{path}: {len(outside)} rows at or above the window, first {outside[0]}")
    failing = [row for row in ends if row["slack_ps"] < 0]
    if len(failing) != int(summary["failing"]):
        raise ReportError(f"{path}: summary gives {summary['failing']} failing endpoints, the table has {len(failing)}")
    tns = sum(row["slack_ps"] for row in failing)
    if abs(tns - float(summary["tns_ps"])) > 0.05 * max(1, len(failing)):
        raise ReportError(f"{path}: TNS {tns:.2f} over the rows against {summary['tns_ps']} in the summary")
    if ends and abs(min(row["slack_ps"] for row in ends) - float(summary["wns_ps"])) > 0.01:
        raise ReportError(f"{path}: WNS of the rows is not the summary's {summary['wns_ps']}")


def classify(path, classes):
    summary, ends, named = read_report(path)
    check_summary(path, summary, ends)
    names = [entry["name"] for entry in classes]
    found = {row["name"]: row for row in named}
    for name in names:
        if name not in found:
            raise ReportError(f"{path}: named class {name!r} was not timed")
        if found[name]["state"] != "found":
            raise ReportError(f"{path}: named class {name!r} has {found[name]['state']}")

    groups = {}
    for row in ends:
        name = class_of(classes, row)
        groups.setdefault(name, []).append(row)
    if sum(len(rows) for rows in groups.values()) != len(ends):
        raise ReportError(f"{path}: endpoints were lost in classification")

    table = {}
    for name in names + sorted(set(groups) - set(names)):
        rows = groups.get(name, [])
        failing = [row for row in rows if row["slack_ps"] < 0]
        entry = {"failing": len(failing), "near": len(rows) - len(failing),
                 "tns_ps": sum(row["slack_ps"] for row in failing), "named": name in names}
        worst = min(rows, key=lambda row: row["slack_ps"]) if rows else None
        if name in names:
            worst = found[name]
        entry["worst"] = worst
        table[name] = entry
    return summary, table


def number(value, digits=1):
    if value in ("", None) or (isinstance(value, float) and math.isnan(value)):
        return "-"
    return f"{float(value):.{digits}f}"


def session_lines(label, summary, table):
    lines = [f"{label}: setup at {summary['corner']}, stage {summary['stage']}",
             f"endpoints {summary['endpoints']}, WNS {number(summary['wns_ps'], 2)} ps, "
             f"TNS {number(summary['tns_ps'], 2)} ps, {summary['failing']} failing, "
             f"{summary['rows']} within {summary['window_ps']} ps", ""]
    header = (f"{'class':<70} {'fail':>5} {'near':>5} {'worst':>8} {'TNS':>9} {'depth':>5} {'cell':>7} "
              f"{'net':>6} {'skew':>7}  start -> end")
    lines += [header, "-" * len(header)]
    for name, entry in table.items():
        worst = entry["worst"]
        lines.append(f"{name:<70} {entry['failing']:>5} {entry['near']:>5} {number(worst['slack_ps']):>8} "
                     f"{number(entry['tns_ps']):>9} {number(worst['depth'], 0):>5} {number(worst['cell_ps']):>7} "
                     f"{number(worst['net_ps']):>6} {number(worst['skew_ps']):>7}  {worst['start']} -> {worst['end']}")
    return lines


CSV_COLUMNS = ["label", "stage", "class", "named", "failing", "near", "worst_ps", "tns_ps", "depth", "cell_ps",
               "net_ps", "launch_clock_ps", "capture_clock_ps", "skew_ps", "crpr_ps", "input_arrival_ps",
               "margin_ps", "start", "end"]


def csv_rows(label, summary, table):
    for name, entry in table.items():
        worst = entry["worst"]
        yield [label, summary["stage"], name, int(entry["named"]), entry["failing"], entry["near"],
               number(worst["slack_ps"], 2), number(entry["tns_ps"], 2), number(worst["depth"], 0),
               number(worst["cell_ps"], 2), number(worst["net_ps"], 2), worst["launch_clock_ps"],
               worst["capture_clock_ps"], worst["skew_ps"], worst["crpr_ps"], worst["input_arrival_ps"],
               worst["margin_ps"], worst["start"], worst["end"]]


def merged_lines(stage, sessions):
    labels = list(sessions)
    names = []
    for label in labels:
        for name in sessions[label][1]:
            if name not in names:
                names.append(name)
    wns = [float(sessions[label][0]["wns_ps"]) for label in labels]
    lines = [f"setup at SS, stage {stage}, seeds {' '.join(labels)}",
             "WNS " + ", ".join(f"{label} {value:.2f} ps" for label, value in zip(labels, wns))
             + f", spread {max(wns) - min(wns):.2f} ps", ""]
    header = f"{'class':<70}" + "".join(f" {label + ' n/worst/TNS/depth':>30}" for label in labels) \
        + "  worst of seeds: cell/net/skew ps"
    lines += [header, "-" * len(header)]
    for name in names:
        cells = []
        worst_entry = None
        for label in labels:
            entry = sessions[label][1].get(name)
            if entry is None:
                cells.append(f" {'-':>30}")
                continue
            worst = entry["worst"]
            cells.append(f" {entry['failing']:>4}+{entry['near']:<3} {number(worst['slack_ps']):>7} "
                         f"{number(entry['tns_ps']):>8} {number(worst['depth'], 0):>4}")
            if worst_entry is None or worst["slack_ps"] < worst_entry["slack_ps"]:
                worst_entry = worst
        split = (f"  {number(worst_entry['cell_ps'])}/{number(worst_entry['net_ps'])}/"
                 f"{number(worst_entry['skew_ps'])}")
        lines.append(f"{name:<70}" + "".join(cells) + split)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", required=True, help="named classes, a tab-separated table")
    parser.add_argument("--report", action="append", required=True, metavar="LABEL=FILE",
                        help="a report of flow/path_table.tcl and its label (the seed)")
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--merged", help="name of the merged table, without extension")
    args = parser.parse_args()

    try:
        classes = read_classes(args.classes)
        by_stage = {}
        for item in args.report:
            label, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--report {item!r} is not LABEL=FILE")
            summary, table = classify(path, classes)
            by_stage.setdefault(summary["stage"], {})[label] = (summary, table)
    except ReportError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    for stage, sessions in by_stage.items():
        for label, (summary, table) in sessions.items():
            base = os.path.join(args.out, f"paths_{label}_{stage}")
            with open(base + ".txt", "w") as handle:
                handle.write("\n".join(session_lines(label, summary, table)) + "\n")
            with open(base + ".csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(CSV_COLUMNS)
                writer.writerows(csv_rows(label, summary, table))
            print(f"wrote {base}.txt: {len(table)} classes, {summary['failing']} failing endpoints")
    if args.merged:
        lines = []
        with open(os.path.join(args.out, args.merged + ".csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(CSV_COLUMNS)
            for stage, sessions in by_stage.items():
                lines += merged_lines(stage, sessions) + [""]
                for label, (summary, table) in sessions.items():
                    writer.writerows(csv_rows(label, summary, table))
        with open(os.path.join(args.out, args.merged + ".txt"), "w") as handle:
            handle.write("\n".join(lines))
        print(f"wrote {os.path.join(args.out, args.merged)}.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
