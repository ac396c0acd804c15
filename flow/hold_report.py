#!/usr/bin/env python3
"""Hold cells of a layout by the pin they serve and the stage that put them in,
with the clock relation and slack of the scan links that they mend."""

import argparse
import csv
import gzip
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

HOLD_CELL = re.compile(r"^hold\d+$")
CLASSES = {"scan input (SI)": "SI", "flop data (D)": "D", "SRAM input": "SRAM", "clock gate enable": "gate EN",
           "output port": "port", "other": "other", "mixed": "mixed"}
RELATIONS = ["same leaf", "same clock gate", "different clock gates", "leaves with a common parent",
             "leaves parting higher", "different clocks"]
MODES = ["func", "shift"]
TIMING = ["launch_clock_ps", "slack_ps", "arrival_ps", "capture_clock_ps", "crpr_ps", "library_hold_ps",
          "uncertainty_ps"]


class ReportError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ReportError(f"cannot parse {what}: {text!r}")
    if math.isnan(value):
        raise ReportError(f"cannot parse {what}: {text!r}")
    return value


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise ReportError(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    for row in rows:
        if None in row or None in row.values():
            raise ReportError(f"{path}: a line has {len(reader.fieldnames)} fields too few or too many")
    return rows


def def_hold_cells(path):
    """Hold cells and their masters in a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise ReportError(f"missing DEF {path}")
    cells = {}
    declared = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split(None, 3)
            if words[:1] == ["-"]:
                seen += 1
                name = words[1].replace("\\", "")
                if HOLD_CELL.match(name):
                    cells[name] = words[2]
    if declared is None or seen != declared:
        raise ReportError(f"{path}: COMPONENTS declares {declared} cells, {seen} read")
    return cells


def drive(master):
    match = re.search(r"x(\d+)", master)
    return int(match.group(1)) if match else 0


def sink_class(load):
    if load["kind"] == "port":
        return "output port"
    if load["block"] == "1":
        return "SRAM input"
    master, pin = load["master"], load["pin"]
    if re.match(r"^(SDF|DFF|DHL|DLL)", master):
        return {"SI": "scan input (SI)", "D": "flop data (D)"}.get(pin, "other")
    if master.startswith("ICG") and pin in ("ENA", "SE"):
        return "clock gate enable"
    return "other"


def pin_name(load):
    return load["load"] if load["kind"] == "port" else f"{load['load']}/{load['pin']}"


def clock_paths(path):
    paths = {}
    for row in read_rows(path, ["flop", "clock_path", "clock_masters"]):
        cells = row["clock_path"].split()
        masters = row["clock_masters"].split()
        if not cells or len(masters) != len(cells) - 1:
            raise ReportError(f"{path}: the clock path of {row['flop']} does not parse")
        paths[row["flop"]] = list(zip(cells, [""] + masters))
    return paths


def relation(launch, capture):
    """Relation of two clock paths, how many levels up from the flops they part,
    and whether they share no more than the port and the root buffer."""
    common = 0
    for a, b in zip(launch, capture):
        if a != b:
            break
        common += 1
    levels = max(len(launch), len(capture)) - common
    if common == 0:
        return "different clocks", levels, True
    at_root = common <= 2
    if launch == capture:
        return "same leaf", 0, at_root
    if any(master.startswith("ICG") for _, master in launch[common:] + capture[common:]):
        return "different clock gates", levels, at_root
    if any(master.startswith("ICG") for _, master in launch[:common]):
        return "same clock gate", levels, at_root
    if levels == 1:
        return "leaves with a common parent", levels, at_root
    return "leaves parting higher", levels, at_root


def scan_links(prefix, hold_cells, what):
    """QN to SI links with their timing, clock relation and derate cost."""
    paths = clock_paths(prefix + "clock.csv")
    rows = read_rows(prefix + "links.csv", ["capture", "launch", "launch_pin", "launch_master", "cells", "startpoint"]
                     + TIMING + ["nominal_" + column for column in TIMING])
    links = []
    for row in rows:
        if row["launch_pin"] != "QN" or not row["launch_master"].startswith("SDF"):
            continue
        name = f"{row['launch']} to {row['capture']}"
        if row["startpoint"] != row["launch"] + "/QN":
            raise ReportError(f"{what}: the link {name} is timed from {row['startpoint']!r}")
        link = {"launch": row["launch"], "capture": row["capture"]}
        for column in TIMING:
            link[column] = number(row[column], f"{what} {column} of {name}")
            link["nominal_" + column] = number(row["nominal_" + column], f"{what} nominal {column} of {name}")
        for flop in (row["launch"], row["capture"]):
            if flop not in paths:
                raise ReportError(f"{what}: no clock path for {flop}")
        link["relation"], link["levels"], link["at_root"] = relation(paths[row["launch"]], paths[row["capture"]])
        link["skew_ps"] = link["capture_clock_ps"] - link["launch_clock_ps"]
        link["path_ps"] = link["arrival_ps"] - link["launch_clock_ps"]
        link["derate_cost_ps"] = link["nominal_slack_ps"] - link["slack_ps"]
        link["clock_derate_cost_ps"] = (link["skew_ps"] - link["crpr_ps"]) - (
            link["nominal_capture_clock_ps"] - link["nominal_launch_clock_ps"] - link["nominal_crpr_ps"])
        link["hold_cells"] = [cell for cell in row["cells"].split() if cell in hold_cells]
        links.append(link)
    if not links:
        raise ReportError(f"{what}: no QN to SI links")
    return links


def end_slacks(prefix, what):
    return {row["pin"]: number(row["slack_ps"], f"{what} slack of {row['pin']}")
            for row in read_rows(prefix + "ends.csv", ["pin", "slack_ps"])}


def median(values):
    values = [value for value in values if not math.isnan(value)]
    return statistics.median(values) if values else math.nan


def ps(value):
    return "-" if math.isnan(value) else f"{value:.1f}"


def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[k]) for row in cells]) for k, header in enumerate(headers)]

    def line(values):
        return "  ".join(f"{value:<{widths[k]}}" if k == 0 else f"{value:>{widths[k]}}"
                         for k, value in enumerate(values)).rstrip()
    return "\n".join([line(headers), line(["-" * width for width in widths])] + [line(row) for row in cells])


def interpolate(xs, ys, values, x, y):
    def bracket(axis, value):
        k = 0
        while k < len(axis) - 2 and axis[k + 1] < value:
            k += 1
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])
    i, s = bracket(xs, x)
    j, t = bracket(ys, y)
    return ((1 - s) * (1 - t) * values[i][j] + s * (1 - t) * values[i + 1][j]
            + (1 - s) * t * values[i][j + 1] + s * t * values[i + 1][j + 1])


def liberty_delays(paths, cells, slew, load):
    """Mean of rise and fall delay of each cell at one input slew and load, and its area."""
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"missing Liberty {path}")
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0 or cell in found:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            area = re.search(r"area : ([0-9.]+)", body)
            if not area:
                raise ReportError(f"no area for {cell} in {path}")
            delays = []
            for kind in ("cell_rise", "cell_fall"):
                match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                                  r'\s*values \(([^;]+)\);', body)
                if not match:
                    raise ReportError(f"no {kind} table for {cell} in {path}")
                slews = [number(v, f"slew index of {cell}") for v in match.group(1).split(",")]
                loads = [number(v, f"load index of {cell}") for v in match.group(2).split(",")]
                values = [[number(v, f"delay of {cell}") for v in line.split(",")]
                          for line in re.findall(r'"([^"]+)"', match.group(3))]
                delays.append(interpolate(slews, loads, values, slew, load))
            found[cell] = (sum(delays) / 2, number(area.group(1), f"area of {cell}"))
    missing = [cell for cell in cells if cell not in found]
    if missing:
        raise ReportError(f"no Liberty data for {', '.join(missing)}")
    return found


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


class Layout:
    """Hold cells of the final stage, where they came from and what they serve."""

    def __init__(self, args):
        if args.final not in args.order:
            raise ReportError(f"the final stage {args.final} is not among {' '.join(args.order)}")
        self.names = args.order[:args.order.index(args.final) + 1]
        if len(self.names) < 2:
            raise ReportError("the final stage must come after the stage before repair")
        self.modes = dict.fromkeys(self.names, "-")
        for item in args.mode or []:
            name, _, mode = item.partition("=")
            if mode not in MODES:
                raise ReportError(f"mode {item!r} is not STAGE=func or STAGE=shift")
            if name in self.modes:
                self.modes[name] = mode
        self.defs = [os.path.join(args.flow, name, args.design + ".def") for name in self.names[:-1]] + \
            [args.final_def or os.path.join(args.flow, args.final, args.design + ".def")]
        self.before, self.final = self.names[0], self.names[-1]
        self.session = lambda stage, mode: os.path.join(args.sessions, f"{stage}_{mode}_")

        self.read_stages()
        self.read_cells()
        self.trace_pins()
        for name, row in self.cells.items():
            if row["driver"] == "none":
                raise ReportError(f"hold cell {name} has its input on no net or on a net with no driver")
        self.ends = {(stage, mode): end_slacks(self.session(stage, mode), f"{stage} {mode}")
                     for stage in (self.before, self.final) for mode in MODES}
        self.links_before = scan_links(self.session(self.before, "func"), {}, self.before)
        self.links = scan_links(self.session(self.final, "func"), self.cells, self.final)
        self.repaired = [link for link in self.links if link["hold_cells"]]
        self.before_by_link = {(l["launch"], l["capture"]): l for l in self.links_before}

        rows = read_rows(self.session(self.final, "func") + "settings.csv", ["name", "value"])
        self.crpr = {row["name"]: row["value"] for row in rows if row["name"].startswith("crpr_")}
        if self.crpr.get("crpr_enabled") != "1":
            raise ReportError("the timer did not remove common clock path pessimism")
        settings = {row["name"]: number(row["value"], f"setting {row['name']}")
                    for row in rows if not row["name"].startswith("crpr_")}
        self.input_checks = []
        for item in args.input_check or []:
            match = re.match(r"^(\w+)=(\w+):(\w+):([\w.]+)$", item)
            if not match or match.group(1) not in self.names or match.group(3) not in MODES:
                raise ReportError(f"input check {item!r} is not STAGE=INPUT_STAGE:MODE:MARGIN")
            stage, source, mode, margin = match.groups()
            margin = settings[margin] if margin in settings else number(margin, f"margin of {stage}")
            self.input_checks.append((stage, source, mode, margin,
                                      end_slacks(self.session(source, mode), f"{source} {mode}")))

    def read_stages(self):
        self.stage_cells = [def_hold_cells(path) for path in self.defs]
        if self.stage_cells[0]:
            raise ReportError(f"{self.before} has {len(self.stage_cells[0])} hold cells, so it is not before repair")

        # A cell comes from the first stage from which it stands unbroken to the final one.
        final = self.stage_cells[-1]
        self.origin = {}
        for cell in final:
            index = len(self.names) - 1
            while index > 1 and cell in self.stage_cells[index - 1]:
                index -= 1
            self.origin[cell] = self.names[index]
        self.stage_changes = []
        for index in range(1, len(self.names)):
            previous, current = self.stage_cells[index - 1], self.stage_cells[index]
            resized = [cell for cell in current if cell in previous and previous[cell] != current[cell]]
            upsized = sum(1 for cell in resized if drive(current[cell]) > drive(previous[cell]))
            self.stage_changes.append({
                "new": sum(1 for cell in current if cell not in previous),
                "removed": sum(1 for cell in previous if cell not in current),
                "upsized": upsized, "downsized": len(resized) - upsized, "present": len(current)})

    def read_cells(self):
        prefix = self.session(self.final, "func")
        rows = read_rows(prefix + "cells.csv", ["cell", "master", "area_um2", "driver", "driver_pin"])
        self.cells = {row["cell"]: row for row in rows}
        masters = {name: row["master"] for name, row in self.cells.items()}
        if masters != self.stage_cells[-1]:
            only_database = sorted(set(masters) - set(self.stage_cells[-1]))[:3]
            only_def = sorted(set(self.stage_cells[-1]) - set(masters))[:3]
            other_master = sorted(c for c in masters if c in self.stage_cells[-1]
                                  and masters[c] != self.stage_cells[-1][c])[:3]
            raise ReportError(f"the hold cells of the {self.final} database and DEF differ: database only "
                              f"{only_database}, DEF only {only_def}, other master {other_master}")
        for row in rows:
            row["area"] = number(row["area_um2"], f"area of {row['cell']}")
        for mode in MODES:
            if read_rows(self.session(self.before, mode) + "cells.csv", ["cell"]):
                raise ReportError(f"the {self.before} database has hold cells, so it is not before repair")
        self.loads = defaultdict(list)
        for row in read_rows(prefix + "loads.csv", ["cell", "kind", "load", "pin", "master", "block", "through"]):
            if row["cell"] not in self.cells:
                raise ReportError(f"a load of {row['cell']}, which is no hold cell")
            self.loads[row["cell"]].append(row)

    def trace_pins(self):
        self.sinks = {}
        for cell in self.cells:
            self.sinks_of(cell, frozenset())
        self.combination = {}
        self.cell_class = {}
        for cell in self.cells:
            classes = sorted({klass for _, klass in self.sinks[cell]}, key=list(CLASSES).index)
            self.combination[cell] = " + ".join(classes)
            self.cell_class[cell] = classes[0] if len(classes) == 1 else "mixed"

        # each repaired pin, its hold cells and how many of them stand in series ahead of it
        self.pins = {}
        for cell, loads in self.loads.items():
            for load in loads:
                if load["kind"] == "pin" and load["load"] in self.cells:
                    continue
                name = pin_name(load)
                chain = self.depth(cell)
                if name not in self.pins or self.pins[name]["chain"] < chain:
                    self.pins[name] = {"class": sink_class(load), "chain": chain, "through": load["through"],
                                       "cells": []}
        for cell in self.cells:
            for name, _ in self.sinks[cell]:
                self.pins[name]["cells"].append(cell)

    def sinks_of(self, cell, trail):
        if cell in self.sinks:
            return self.sinks[cell]
        if cell in trail:
            raise ReportError(f"hold cells form a loop through {cell}")
        if not self.loads[cell]:
            raise ReportError(f"hold cell {cell} drives no pin: its output is on no net or a net with no load")
        found = set()
        for load in self.loads[cell]:
            if load["kind"] == "pin" and load["load"] in self.cells:
                found |= self.sinks_of(load["load"], trail | {cell})
            else:
                found.add((pin_name(load), sink_class(load)))
        self.sinks[cell] = found
        return found

    def depth(self, cell):
        count = 1
        while self.cells[cell]["driver"] in self.cells:
            cell = self.cells[cell]["driver"]
            count += 1
            if count > len(self.cells):
                raise ReportError(f"hold cells form a loop through {cell}")
        return count

    def slack(self, stage, pin):
        """Worst slack of a pin over the modes, and the mode that gives it."""
        timed = [(self.ends[(stage, mode)][pin], mode) for mode in MODES if pin in self.ends[(stage, mode)]]
        return min(timed) if timed else (math.nan, "-")

    def stages_of(self, cells):
        return " + ".join(sorted({self.origin[cell] for cell in cells}, key=self.names.index))


def class_tables(layout):
    cells, pins = layout.cells, layout.pins
    classes = [klass for klass in CLASSES if klass != "mixed" or "mixed" in layout.cell_class.values()]
    masters = sorted({row["master"] for row in cells.values()})
    total_area = sum(row["area"] for row in cells.values())
    lines = [f"{len(cells)} hold cells in the {layout.final} database, {total_area:.2f} um2 "
             f"({total_area / len(cells):.4f} um2 a cell). Timed with propagated clocks, the constraints' derates "
             f"and uncertainty, common clock path pessimism removed ({layout.crpr.get('crpr_mode')} mode).", ""]

    def class_row(label, members, served):
        area = sum(cells[cell]["area"] for cell in members)
        before = [layout.slack(layout.before, pin)[0] for pin in served]
        after = [layout.slack(layout.final, pin)[0] for pin in served]
        return ([label, len(members)] + [sum(1 for c in members if cells[c]["master"] == m) for m in masters]
                + [len(served), f"{len(members) / len(served):.2f}" if served else "-", f"{area:.2f}",
                   f"{area / len(members):.4f}" if members else "-", ps(median(before)),
                   ps(min(after, default=math.nan)), ps(median(after))])
    rows = [class_row(klass, [c for c in cells if layout.cell_class[c] == klass],
                      [p for p in pins if pins[p]["class"] == klass]) for klass in classes]
    rows.append(class_row("total", list(cells), list(pins)))
    lines += ["Hold cells by the pin they serve, and the worst hold slack at FF of the pins that they serve "
              f"over both modes, before repair ({layout.before}) and in {layout.final}", "",
              table(["class", "cells"] + [m.split("_")[0] for m in masters]
                    + ["pins", "cells/pin", "area um2", "um2/cell", "before", "now min", "now med"], rows), ""]
    mixed = Counter(layout.combination[c] for c in cells if layout.cell_class[c] == "mixed")
    if mixed:
        lines += ["Cells that serve pins of several classes: " +
                  ", ".join(f"{count} {name}" for name, count in mixed.most_common()), ""]
    through = sum(1 for pin in pins.values() if pin["through"])
    lines += [f"{through} of the {len(pins)} pins are reached through a plain buffer or inverter behind the "
              "hold cells, most of them SRAM inputs behind the inverter on a flop's QN.", ""]

    # chain length per repaired pin
    pin_classes = [klass for klass in classes if klass != "mixed"]
    rows = []
    for chain in range(1, max(pin["chain"] for pin in pins.values()) + 1):
        counts = [sum(1 for p in pins.values() if p["chain"] == chain and p["class"] == k) for k in pin_classes]
        rows.append([chain] + counts + [sum(counts)])
    lines += ["Repaired pins by the number of hold cells in series ahead of them", "",
              table(["in series"] + [CLASSES[k] for k in pin_classes] + ["pins"], rows), ""]

    # by stage
    rows = []
    for name, changes in zip(layout.names[1:], layout.stage_changes):
        members = [cell for cell in cells if layout.origin[cell] == name]
        area = sum(cells[cell]["area"] for cell in members)
        rows.append([name, layout.modes[name], changes["new"], changes["removed"], changes["upsized"],
                     changes["downsized"], changes["present"], len(members), f"{area:.2f}"]
                    + [sum(1 for c in members if layout.cell_class[c] == k) for k in classes])
    lines += ["Hold cells by the stage and mode that put them in (new, removed and resized against the stage "
              f"before; kept is what stands from that stage to {layout.final})", "",
              table(["stage", "mode", "new", "removed", "upsized", "downsized", "present", "kept", "area um2"]
                    + [CLASSES[k] for k in classes], rows), ""]

    # pins served by the cells of several stages
    combos = defaultdict(Counter)
    for pin in pins.values():
        combos[layout.stages_of(pin["cells"])][pin["class"]] += 1
    rows = [[combo] + [combos[combo][k] for k in pin_classes] + [sum(combos[combo].values())]
            for combo in sorted(combos, key=lambda c: (-sum(combos[c].values()), c))]
    lines += ["Repaired pins by the stages whose hold cells serve them", "",
              table(["stages"] + [CLASSES[k] for k in pin_classes] + ["pins"], rows), ""]

    # each stage's cells against the slack that the stage started from
    rows = []
    for stage, source, mode, margin, slacks in layout.input_checks:
        served = {p: pin for p, pin in pins.items() if any(layout.origin[c] == stage for c in pin["cells"])}
        below = [p for p in served if p in slacks and slacks[p] < margin]
        met = [p for p in served if p in slacks and slacks[p] >= margin]
        untimed = [p for p in served if p not in slacks]

        def stage_cells(selected):
            return {c for p in selected for c in served[p]["cells"] if layout.origin[c] == stage}
        below_cells = stage_cells(below)
        met_cells = stage_cells(met) - below_cells
        rows.append([stage, f"{source} {mode}", f"{margin:g}", len(served), len(below), len(below_cells),
                     len(met), len(met_cells), ps(median([slacks[p] for p in met])), len(untimed)])
    if rows:
        lines += ["Pins served by each stage's cells, against their slack at FF where the stage began and the "
                  "stage's margin; the cells are the stage's own, those on the pins that met it serve no pin "
                  "below it", "",
                  table(["stage", "began on", "margin", "pins", "below", "cells", "met", "cells", "met med",
                         "untimed"], rows), ""]

    # the mode that needed the shift round's cells
    shift_stages = [name for name in layout.names[1:] if layout.modes[name] == "shift"]
    for name in shift_stages:
        served = [p for p, pin in pins.items() if any(layout.origin[c] == name for c in pin["cells"])]
        if not served:
            continue
        worse = Counter(layout.slack(layout.before, p)[1] for p in served)
        lines += [f"Pins served by cells of {name}: {len(served)}; worst before repair in "
                  + ", ".join(f"{mode} mode for {count}" for mode, count in sorted(worse.items())), ""]
    return lines


def link_tables(layout, thresholds):
    repaired, before = layout.repaired, layout.links_before
    lines = []

    def repaired_row(label, members):
        held = sum(len(link["hold_cells"]) for link in members)
        return [label, len(members), held, f"{held / len(members):.2f}",
                ps(median([l["skew_ps"] for l in members])), ps(median([l["crpr_ps"] for l in members])),
                ps(median([l["skew_ps"] - l["crpr_ps"] for l in members])),
                ps(min(l["slack_ps"] for l in members)), ps(median([l["slack_ps"] for l in members]))]
    headers = ["links", "cells", "cells/link", "skew", "CRPR", "skew-CRPR", "slack min", "slack med"]
    rows = [repaired_row(name, [l for l in repaired if l["relation"] == name])
            for name in RELATIONS if any(l["relation"] == name for l in repaired)]
    rows.append(repaired_row("total", repaired))
    on_links = {cell for link in repaired for cell in link["hold_cells"]}
    lines += [f"QN to SI links with hold cells in {layout.final}, timed at FF in functional mode on its "
              "parasitics, in ps; skew is the capture clock's late arrival less the launch clock's early one, "
              "all medians but the least slack", "",
              table(["clock relation"] + headers, rows), "",
              f"{len(layout.links)} QN to SI links in all, {len(repaired)} with hold cells, which hold "
              f"{len(on_links)} of the {len(layout.cells)} hold cells.", ""]
    rows = [repaired_row(str(levels), [l for l in repaired if l["levels"] == levels])
            for levels in sorted({l["levels"] for l in repaired})]
    lines += ["The same by how many levels up from the flops the two clock paths part (0 is one leaf)", "",
              table(["levels"] + headers, rows), ""]

    # before repair
    def before_row(label, members):
        slacks = [l["slack_ps"] for l in members]
        return [label, len(members), sum(1 for l in members if l["at_root"]), ps(min(slacks)), ps(median(slacks)),
                ps(statistics.mean(slacks)), ps(median([l["derate_cost_ps"] for l in members])),
                ps(median([l["clock_derate_cost_ps"] for l in members]))] + \
            [sum(1 for s in slacks if s < t) for t in thresholds]
    headers = ["links", "at root", "min", "median", "mean", "derate", "clock derate"] + \
        [f"< {t:g}" for t in thresholds]
    rows = [before_row(str(levels), [l for l in before if l["levels"] == levels])
            for levels in sorted({l["levels"] for l in before})]
    rows.append(before_row("all", before))
    lines += [f"QN to SI links before repair ({layout.before} on placement estimates), hold slack at FF in "
              "functional mode by how many levels up their clock paths part, in ps; at root counts the links "
              "whose paths share no more than the root buffer, derate is what the derates cost the slack, "
              "clock derate the part of it on the clock paths", "",
              table(["levels"] + headers, rows), ""]
    rows = [before_row(name, [l for l in before if l["relation"] == name])
            for name in RELATIONS if any(l["relation"] == name for l in before)]
    lines += ["The same by clock relation", "", table(["clock relation"] + headers, rows), ""]

    rows = [[f"< {t:g}", sum(1 for l in before if l["slack_ps"] < t),
             sum(1 for l in before if l["slack_ps"] + l["clock_derate_cost_ps"] < t),
             sum(1 for l in before if l["nominal_slack_ps"] < t)] for t in thresholds]
    lines += ["Links before repair below each slack, as timed, without the derate on the clock paths, and "
              "without any derate", "", table(["slack ps", "timed", "no clock derate", "no derate"], rows), ""]

    same = [l for l in before if l["relation"] == "same leaf"]
    if same:
        lines += ["Links within one leaf before repair, medians in ps", "",
                  table(["links", "clock to SI", "library hold", "uncertainty", "skew-CRPR", "slack", "derate"],
                        [[len(same), ps(median([l["path_ps"] for l in same])),
                          ps(median([l["library_hold_ps"] for l in same])),
                          ps(median([l["uncertainty_ps"] for l in same])),
                          ps(median([l["skew_ps"] - l["crpr_ps"] for l in same])),
                          ps(median([l["slack_ps"] for l in same])),
                          ps(median([l["derate_cost_ps"] for l in same]))]]), ""]

    # which links got cells, by their slack before repair, and from which stage
    repair_stages = [name for name in layout.names[1:] if any(layout.origin[c] == name for c in layout.cells)]
    edges = [-math.inf] + list(thresholds) + [math.inf]
    rows = []
    for low, high in zip(edges, edges[1:]):
        label = f"< {high:g}" if low == -math.inf else (f">= {low:g}" if high == math.inf else f"{low:g} to {high:g}")
        members = [l for l in layout.links if low <= before_slack(layout, l) < high]
        rows.append(bucket_row(layout, label, members, repair_stages))
    unmatched = [l for l in layout.links if math.isnan(before_slack(layout, l))]
    if unmatched:
        rows.append(bucket_row(layout, "no such link before", unmatched, repair_stages))
    lines += [f"Links by their slack before repair, those with hold cells in {layout.final}, and the cells by the "
              "stage that put them in", "",
              table(["slack before", "links", "repaired", "cells"] + repair_stages + ["slack now med"], rows), ""]
    return lines


def before_slack(layout, link):
    other = layout.before_by_link.get((link["launch"], link["capture"]))
    return math.nan if other is None else other["slack_ps"]


def bucket_row(layout, label, members, stages):
    fixed = [l for l in members if l["hold_cells"]]
    held = [cell for l in fixed for cell in l["hold_cells"]]
    return [label, len(members), len(fixed), len(held)] + \
        [sum(1 for c in held if layout.origin[c] == name) for name in stages] + \
        [ps(median([l["slack_ps"] for l in fixed]))]


def cell_table(layout, args):
    slew, load = args.reference
    used = {row["master"] for row in layout.cells.values()}
    rows = [[cell.split("_")[0], f"{delay:.1f}", f"{area:.4f}", f"{delay / area:.0f}", "yes" if cell in used else "no"]
            for cell, (delay, area) in liberty_delays(args.liberty, args.repair_cells, slew, load).items()]
    return [f"Buffers and delay cells at FF, delay at {slew:g} ps input slew and {load:g} fF load", "",
            table(["cell", "delay ps", "area um2", "ps/um2", "used"], rows), ""]


def write_tables(layout, args):
    write_csv(os.path.join(args.out, "hold_cells.csv"),
              ["cell", "master", "area_um2", "stage", "mode", "class", "classes", "pins"],
              [(cell, row["master"], row["area_um2"], layout.origin[cell], layout.modes[layout.origin[cell]],
                layout.cell_class[cell], layout.combination[cell], len(layout.sinks[cell]))
               for cell, row in sorted(layout.cells.items(), key=lambda item: int(item[0][4:]))])
    write_csv(os.path.join(args.out, "hold_pins.csv"),
              ["pin", "class", "in_series", "cells", "stages", "through", "slack_before_ps", "mode_before",
               "slack_now_ps", "mode_now"],
              [(name, pin["class"], pin["chain"], " ".join(sorted(pin["cells"])), layout.stages_of(pin["cells"]),
                pin["through"], *slack_fields(layout.slack(layout.before, name)),
                *slack_fields(layout.slack(layout.final, name))) for name, pin in sorted(layout.pins.items())])
    write_csv(os.path.join(args.out, "hold_links.csv"),
              ["launch", "capture", "relation", "levels", "hold_cells", "stages", "launch_clock_ps",
               "capture_clock_ps", "skew_ps", "crpr_ps", "slack_ps", "slack_before_ps"],
              [(l["launch"], l["capture"], l["relation"], l["levels"], " ".join(l["hold_cells"]),
                layout.stages_of(l["hold_cells"]), f"{l['launch_clock_ps']:.2f}", f"{l['capture_clock_ps']:.2f}",
                f"{l['skew_ps']:.2f}", f"{l['crpr_ps']:.2f}", f"{l['slack_ps']:.2f}", ps(before_slack(layout, l)))
               for l in layout.repaired])
    write_csv(os.path.join(args.out, "scan_links_before.csv"),
              ["launch", "capture", "relation", "levels", "at_root", "launch_clock_ps", "capture_clock_ps",
               "skew_ps", "crpr_ps", "slack_ps", "nominal_slack_ps", "derate_cost_ps", "clock_derate_cost_ps"],
              [(l["launch"], l["capture"], l["relation"], l["levels"], int(l["at_root"]),
                f"{l['launch_clock_ps']:.2f}", f"{l['capture_clock_ps']:.2f}", f"{l['skew_ps']:.2f}",
                f"{l['crpr_ps']:.2f}", f"{l['slack_ps']:.2f}", f"{l['nominal_slack_ps']:.2f}",
                f"{l['derate_cost_ps']:.2f}", f"{l['clock_derate_cost_ps']:.2f}") for l in layout.links_before])


def slack_fields(slack):
    value, mode = slack
    return ("", "") if math.isnan(value) else (f"{value:.2f}", mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="flow folder, with a folder of each stage")
    parser.add_argument("--design", default="prach_fe")
    parser.add_argument("--order", nargs="+", required=True,
                        help="the stages in flow order, the first of them before any hold repair")
    parser.add_argument("--final", required=True, help="the stage whose hold cells are classified")
    parser.add_argument("--final-def", help="the final stage's DEF, if not the one in the flow folder")
    parser.add_argument("--mode", action="append", metavar="STAGE=MODE", help="the mode that a stage repairs")
    parser.add_argument("--sessions", required=True,
                        help="folder of the timing sessions' files, STAGE_MODE_*.csv")
    parser.add_argument("--thresholds", type=float, nargs="+", default=[5, 10, 14])
    parser.add_argument("--input-check", action="append", metavar="STAGE=INPUT_STAGE:MODE:MARGIN",
                        help="judge a stage's cells by the slack of the pins that they serve on a session of the "
                             "stage it began from; MARGIN is a number or a setting's name")
    parser.add_argument("--liberty", nargs="+", required=True, help="FF Liberty of the buffers and delay cells")
    parser.add_argument("--repair-cells", nargs="+",
                        default=["BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "HB1xp67_ASAP7_75t_L",
                                 "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L"])
    parser.add_argument("--reference", type=float, nargs=2, default=[10.0, 2.88], metavar=("SLEW_PS", "LOAD_FF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "hold_cells.txt")
    if os.path.exists(report):
        os.remove(report)
    try:
        layout = Layout(args)
        lines = class_tables(layout) + link_tables(layout, args.thresholds) + cell_table(layout, args)
        write_tables(layout, args)
    except ReportError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    with open(report, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {report}: {len(layout.cells)} hold cells, {len(layout.pins)} pins, "
          f"{len(layout.repaired)} repaired scan links")
    return 0


if __name__ == "__main__":
    sys.exit(main())
