#!/usr/bin/env python3
"""Functional Verilog models of the kit cells that a netlist uses, built from Liberty."""

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def cells_used(netlists):
    """Cell name -> True if every instance of it has no connections."""
    used = {}
    for netlist in netlists:
        text = Path(netlist).read_text()
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            unconnected = match.group(3) is not None
            used[cell] = used.get(cell, True) and unconnected
    return used


def liberty_modules(liberty_files):
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files)
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "cells.v"
        result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {output}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"yosys failed:\n{result.stdout}{result.stderr}")
        text = output.read_text()
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S):
        modules[MODULE.match(block).group(1)] = block
    return modules


# Yosys cannot build the clock gates, whose Liberty views are statetables,
# so each one gets the latch-based gate of the kit's precontrol kind.
CLOCK_GATE = """module {name} (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
"""


def clock_gates(liberty_files):
    names = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]
        for cell in cells:
            name = cell[:cell.index(")")].strip().strip('"')
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", cell):
                if not all(re.search(r"pin\s*\(\s*" + pin + r"\s*\)", cell) for pin in ("CLK", "ENA", "SE", "GCLK")):
                    sys.exit(f"clock gate {name} has pins other than CLK, ENA, SE and GCLK")
                names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="hand-written models, which take precedence")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.models + args.netlist:
        own.update(MODULE.findall(Path(path).read_text()))
    generated = liberty_modules(args.liberty)
    gates = clock_gates(args.liberty)

    # Physical cells (taps, fill) have no Liberty view and no pins, so they get
    # empty modules.
    blocks = []
    missing = []
    for cell, unconnected in sorted(cells_used(args.netlist).items()):
        if cell in own:
            continue
        if cell in generated:
            blocks.append(generated[cell])
        elif cell in gates:
            blocks.append(CLOCK_GATE.format(name=cell))
        elif unconnected:
            blocks.append(f"module {cell}();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("no model for: " + " ".join(missing))

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(blocks))
    print(f"{len(blocks)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
