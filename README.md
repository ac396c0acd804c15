# prach_fe: NR PRACH receive front end

`prach_fe` is a hard macro for a 32-path radio-unit ASIC, which carries four of
them. Each serves eight receive antennas. It takes their interleaved 122.88 Msps
samples on an AXI4-Stream input, shifts the PRACH band to DC, decimates it by a
CIC and shared halfband and droop filters to 1.92, 3.84 or 7.68 Msps, removes
the cyclic prefix, combines the repetitions of each antenna in its own 2048x39
SRAM buffer, transforms the buffer in place (1536 or 256 points, mixed radix,
block floating point) and sends the 839 or 139 PRACH bins of every antenna out
on AXI4-Stream, bit-exact against the reference model. It is configured over a
byte-wide daisy-chained ring on its own 100 MHz clock. The block is flat, on
ASAP7, closed at 1.125 GHz (889 ps) at the SS corner, with ten SRAM macros and
one transform engine.

![routed layout of prach_fe](runs/prach_fe_route.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration
in [doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/).

## Release 1.3

Release 1.3 is commit `92cd0d1`. It is a new layout of the block, with the
function, register map, outline, pins and limits of release 1.2. ECO 1's
change (SAT_HELD and REVISION) is now in the RTL and synthesized, so all 570
spare cells are free again. The release cuts the hold repair at its cause.
Release 1.2 carried 9,267 hold cells, most of them on scan links between flops
under different clock gates, stitched before the clock tree stood. The chains
are now ordered again on the built tree, the routed stages are timed on the
sign-off's own extraction, so that the hold margin over the 10 ps uncertainty
falls from 14 to 11 ps with nothing given away, and the hold repair may use the
kit's delay cells. The layout has 1,319 hold cells (99.1 um2, against 732.7),
7,865.5 um2 of cell area and 47.5 mW at TT, all under release 1.2's. The
hand-off views' SPEF is now the sign-off's extraction, and the views carry the
final chain file. The pins stand where release 1.2 put them.

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `92cd0d1`, with
an empty build folder, rebuilt the layout, ran every own check and the views'
checks, and ended in `SIGNOFF PASS` (27 checks passed, 7 not applicable, the
lock among them, since the clone had no copy of it beside it) in 75 minutes.
The same build also passed the sign-off's release bars (29 checks passed, the
specification's lock and the recorded figures among them), and DRC ran on two
further draws of windows, with no violation. `.ci/run` passed all 25 targets
on a clean checkout of the same commit in 17 minutes, with nothing else
running. Release 1.2 stays described below and buildable from its commit. The
record is
[runs/release_1_3.rst](runs/release_1_3.rst), the cause of the hold cells
[runs/hold_cause.rst](runs/hold_cause.rst), the changes tried on three
placement seeds [runs/hold_repair.rst](runs/hold_repair.rst), and the views
[runs/handoff_spef_chains.rst](runs/handoff_spef_chains.rst).

## Release 1.2

Release 1.2 is commit `e709659`. It is the layout of release 1.1 with one
metal-only ECO: every cell keeps its site and master, 65 spare cells (8 flops
and 57 gates) take new logic, and only metal and vias changed (129 nets
routed again). The ECO adds two read-only ring registers. SAT_HELD (0x0D)
returns the high byte of SAT as it was at the last SAT_LO read, so that SAT_LO
and then SAT_HELD give one consistent count, and REVISION (0x0E) reads 0x01
(see [doc/interface.rst](doc/interface.rst), Reading SAT). The hand-off views
now carry an SDC for each corner, with every port budget as a number, and
`make views-check` compares every port path with the sign-off.

At release 1.2 the RTL, testbench and layout scripts stayed as at release
1.1. The change and its tests were patches applied to a copy, and the ECO was
a scripted stage on the rebuilt release 1.1 database, checked against the MD5
of its DEF, with a sign-off configuration of its own that held every cell's
site and master. `make signoff` on a clean checkout of `e709659`, with an
empty build folder, rebuilt release 1.1's layout, built the ECO, ran every own
check on the ECO database and the views, and ended in `SIGNOFF PASS` (29
checks passed, 5 not applicable) in 98 minutes. The same build also passed the
sign-off's release bars (30 checks passed, the recorded figures among them).
`.ci/run` passed all 28 targets on a clean checkout of the same commit in 24
minutes. The record is [runs/release_1_2.rst](runs/release_1_2.rst), the test
that failed before the change [runs/sat_read_test.rst](runs/sat_read_test.rst),
and the ECO's layouts [runs/eco1_layout.rst](runs/eco1_layout.rst).

After release 1.2 the ECO's patches were applied to `rtl/`, `tb/` and the
unit tests, and the ECO's own build (its patches, stage, configuration and
proof targets) left the head, since its base can no longer be rebuilt there.
Release 1.2 builds from `e709659`, and release 1.3 replaces its layout.

The testbench of the specification's lock is now release 1.2's, the one with
the ECO's patch. The earlier release commits still rebuild their layouts and
views, but `make signoff` there now fails the sign-off's `lock` check, because
`tb/` at those commits is release 1.1's testbench. Their sign-off records
stand as run: releases 1.0 and 1.1 ran their own testbench, and release 1.2's
bench, coverage, mutants and gate-level runs ran the patched one. Signing one
of them off again would need the lock of its time.

## Release 1.1

Release 1.1 is commit `b45f6a5`, with the function, outline, pins and limits
of release 1.0. `make signoff` on a clean checkout of it, with an empty build
folder, rebuilt the layout, proved the final netlist and ended in `SIGNOFF
PASS` (28 checks passed, 6 not applicable), with every own check and the
hand-off views' checks passing. The same build also passed the sign-off's
release bars. `.ci/run` passed all 25 targets on a clean checkout of the same
commit. The record is
[runs/release_1_1.rst](runs/release_1_1.rst).

The release is about power. The workload at TT now takes 47.9 mW, from
77.9 mW, because each SRAM and the FIFOs of the capture unit and `bin_out`
are clocked only when they are written or read
([runs/power_baseline.rst](runs/power_baseline.rst) gives the split that led
there). Hold keeps 10 ps at sign-off at both corners in both modes, for a top
that times the block flat. `make equivalence-final` proves the routed netlist
against the RTL, and 570 spare cells (480 gates in 60 clusters and 30 flops)
stand ready for metal-only ECOs, listed in the hand-off views.

## Release 1.0

Release 1.0 is commit `84b7d14`. `make signoff` on a clean checkout of it,
with an empty build folder, rebuilt the layout and ended in `SIGNOFF PASS`
(29 checks passed, 5 not applicable), with every own check and the hand-off
views' checks passing. The same build also passed the sign-off's release
bars. `.ci/run` passed all 22 targets on a clean checkout of the same
commit. The record is [runs/release_1_0.rst](runs/release_1_0.rst). Release
1.0 stays buildable from its commit.

Closed for the release: the drain is timed from the sequence's last sample,
with the filter chain's group delay derived in the plan. The plan describes
the one engine's placement and the clock tree as built. The hand-off views
carry the map of the sliced registers, and the views check reads it back. The
specification's limits now hold the outline's area. What stays open is listed
under Status.

## Targets and results

Every figure below comes from commit `92cd0d1`, from the release run of
`make signoff` or, where marked, from the CI run on the same commit. The RTL
was frozen at `d72baf2` and changed four times since, as Status lists. The
SRAMs have a typical timing view only, with a 10% derate, so their timing is
an estimate. Release 1.2's figures and release 1.3's side by side are in
[runs/release_1_3.rst](runs/release_1_3.rst).

| target | specification | measured | source | commit |
|---|---|---|---|---|
| setup, core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps, slack >= 0 | +65.2 ps (FF +215.8 ps) | sign-off `slack` | `92cd0d1` |
| hold at SS and FF, 10 ps uncertainty, both modes | slack >= 0 | +25.9 ps SS, +10.8 ps FF | sign-off `slack` | `92cd0d1` |
| scan shift at 200 MHz (mode `shift`) | slack >= 0 | setup +2,098 ps, hold +10.8 ps | sign-off `slack` | `92cd0d1` |
| clock insertion, flops and SRAM clock pins | <= 350 ps | core 279.8 ps SS, 169.5 ps FF; ring 86.2 ps SS | `make check-clock` | `92cd0d1` |
| clock skew | <= 80 ps | core 41.0 ps SS, 26.8 ps FF; ring 14.6 ps SS | `make check-clock` | `92cd0d1` |
| all eight antennas' bins out after a long sequence's last sample | <= 202,500 cycles (180 us) | 161,762 cycles (20% to spare) | testbench run `workload`, sign-off `goals` | `92cd0d1` |
| bins bit-exact against the model | every bin | 11 of 11 runs, 0 mismatches | sign-off `bench` | `92cd0d1` |
| coverage of lines and branches | >= 90% | 99.3%, 98.4% | sign-off `coverage` | `92cd0d1` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | sign-off `mutants` | `92cd0d1` |
| placed cells after the tree, hold repair and ECO | about 50,000 | 44,166, of them 570 spares (all free) | sign-off `placement` | `92cd0d1` |
| hold repair cells (release 1.3's own target) | at most 4,600 and 366.3 um2, half of release 1.2's | 1,319 cells, 99.1 um2 | `make layout-report` | `92cd0d1` |
| cell area and power (release 1.3's own goals) | at most 8,490.0 um2 and 47.91 mW, release 1.2's | 7,865.5 um2, 47.53 mW at TT | sign-off `goals` | `92cd0d1` |
| SLVT share | <= 28% of cells | 5.0% | `make check-vt` | `92cd0d1` |
| outline and pins | die <= 66,771 um2, width 1.25 x height, 54%; pins as release 1.2 | die 288.900 x 231.120 um (66,770.6 um2), core 284.580 x 226.800 um; 129 pins at release 1.2's places | sign-off `goals`; `make check-floorplan` (CI run) | `92cd0d1` |
| sliced registers at their sites | all | 624 of 624 | `make check-slices`, `make views-check` | `92cd0d1` |
| well taps | every row segment | 3,950 of 3,950, none over 25 um from a site | `make check-floorplan` (CI run) | `92cd0d1` |
| full scan, spares off the chains | every flop on one of 8 chains | 11,010 flops, chains of 1,546 to 1,549 and 183, 0 spares on them | `make scan-shift`, `make views-check` | `92cd0d1` |
| static IR drop | <= 3% per rail | 0.38% (2.69 mV) VDD, 0.31% (2.2 mV) VSS, fed at every M9 strap | sign-off `ir` | `92cd0d1` |
| power on the workload run | reported | 47.5 mW at TT (77.9 mW in release 1.0) | sign-off `power` | `92cd0d1` |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 for signals, no router marker | sign-off `routing` | `92cd0d1` |
| DRC and LVS | no marker beyond a stock block's | both pass, DRC on three draws of 140 of 696 windows, 238 distinct | sign-off `drc`, `lvs` | `92cd0d1` |

## Building and testing

The test command is `make test`, which `.ci/run` calls on a clean checkout. It
runs, in order: the locked-limits check, the model's self-checks and its
regenerated expected outputs, the unit testbenches (the ring node's SAT read
bench among them) and their self-tests on faulty copies of the SRAM and FIFO
clock gates, the output handshake and the CIC, the sign-off of the design, testbench, coverage and mutants on the
RTL, synthesis with its equivalence proof, the flow through global placement
with its constraint checks, detailed placement with the floorplan, slice and
SLVT checks and their self-tests, early sign-off on the placed DEF, the
equivalence proof of the placed netlist with its scan flops, the scan shift
through every chain, the four-state check after reset, and the self-tests of
the power report and the DRC window count. On a clean checkout of `92cd0d1`
all 25 targets passed in 17 min 22 s. The sign-off's mutants take the largest
share, 395 s with the rest of the function checks on 12 threads.

`make signoff` builds the layout through routing, its ECO rounds and GDS, and
runs the project's own checks on the final database: the SAT read bench on
faulty copies of the ring node, the equivalence proof of the final netlist,
clock insertion and skew with a clock gate of its own for each SRAM, the
spare cells and the hold cells against their targets, sliced registers, SLVT
share, scan shift through the chains as reordered on the clock tree,
four-state reset, and the hand-off views. It then runs the sign-off command on the whole design.
`SIGNOFF_FLAGS=--record` makes the sign-off write its figures to
`runs/signoff.csv`.

`make views` writes the hand-off views (GDS, abstract LEF, Liberty and SDC at
SS and FF, netlist, SPEF, the scan chains and the maps of the sliced registers
and of the spare cells) into `build/views`, and `make views-check` reads them
back, holds the slack of every port path to the sign-off's within 1 ps and the
chain file to the netlist. `make layout-report` counts each
unit's cells by channel and strip, the spares in use and free, and walks the
clock tree level by level. `make power-report POWER_RUN=DIR` splits the power
of a sign-off run by kind, unit and macro, as in
[runs/power_baseline.rst](runs/power_baseline.rst). `make views-check-selftest`
feeds the views' checks faulty copies, the router's own SPEF among them.
`make hold-report` sorts
the hold cells of a flow folder (`HOLD_FLOW_DIR`) by the pin they serve, the
stage and mode that put them in and the clock relation of the scan links they
mend, as in [runs/hold_cause.rst](runs/hold_cause.rst). Tool commands and the
equivalence targets (`equivalence`, `equivalence-layout`, `equivalence-final`
with their self-tests) are described in
[tools/README.rst](tools/README.rst).

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD (pictures
and view checks), KLayout (GDS), Python 3 with numpy, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. OpenROAD also extracts the
parasitics of the routed stages and of the views, since the router's own
extraction differs from the sign-off's. `build/` holds every generated
file and is never committed.

## Status

The RTL was frozen at commit `d72baf2`, with the outline above. From there on,
a change of the RTL needs a reason from a report, a review or a failing test,
recorded in `runs/`. Three changes followed in `rtl/`, one more as the patch of
ECO 1, which left `rtl/` as it was, and then the same patch in `rtl/` for
release 1.3:

| commit | change | reason |
|---|---|---|
| `95f7abb` | a COMMIT written while a commit is in flight is rejected and flagged in STATUS bit 2 | design review R17 ([runs/second_signoff.rst](runs/second_signoff.rst)) |
| `892bf33` | each SRAM clocked through its own gate, enabled by its registered chip enable | power record of release 1.0 ([runs/power_baseline.rst](runs/power_baseline.rst)) |
| `bbe2bc3` | the FIFO entries of `seq_capture` and `bin_out` clocked through a gate enabled by the write | the same power record |
| `7300fce` (ECO 1's patch at `e709659`) | a SAT_LO read holds SAT's high byte for the new register SAT_HELD (0x0D), and REVISION (0x0E) reads 0x01; SAT_LO and SAT_HI unchanged | design review R29, a torn SAT read, shown by the unit test that fails on release 1.1 ([runs/sat_read_test.rst](runs/sat_read_test.rst)) |
| `021e0c9`: ECO 1 in `rtl/` | the same change, taken from ECO 1's patch into `rtl/`, `tb/` and the unit tests; the register map stays as in release 1.2, so REVISION reads 0x01 | design review R29 (ECO 1); a new layout is built from the RTL, so the patch has no base left to apply to |

What is open:

- The testbench's eleven runs take 79 s together in the release sign-off
  (112 s in release 1.2), against the project's own aim of 40 s for CI, which
  is not a target of the specification. The simulated design, not the
  testbench, takes most of the time.
- Two mutants in control logic survive (the engine's `running` and
  `job_accept` stuck at 1). Neither changed a pin of the block in any run, as
  [runs/mutants.rst](runs/mutants.rst) shows, but no proof backs that. The
  first changes neither a pin nor the clock gate. The second only keeps the
  engine's clock gate open while the engine is idle, which the engine's unit
  test now checks. The top-level testbench cannot see the gate, because the
  sign-off's testbench must not look inside the block.
- The same holds for the clock gates: a gate held open or a test enable
  ignored changes no pin, and only the unit tests catch it. With the SRAMs
  gated, the models' inversion of stale read data no longer reaches the
  top-level runs.
- Output saturation is reachable only when a transform's last pass sits at
  its bound, which no top-level case reaches, so the top-level testbench
  checks the saturation counter only at 0. The `bin_out` unit test checks it
  with saturating bins. For the same reason the held byte of SAT_HELD is
  always 0 at the top level, so its logic is checked only by the ring node's
  unit bench, which catches all eleven faulty copies where the top level
  catches two. A SAT_LO read whose data byte arrives in a cycle of ring reset
  is not specified and not tested.
- Hold at FF has 10.8 ps, 0.8 ps above our own margin of 10 ps for a top that
  times the block flat, at an SRAM write input. The ECO holds every end to
  11 ps on an extraction that our timer reads within 0.7 ps of the sign-off's
  (run record Hold repair at its cause).
- Setup at SS has 65.2 ps against our own margin of 25 ps (84.7 ps in release
  1.2).
- The configuration crossing's ring to core data ends keep four or five hold
  cells each in mode `shift`, 63 ends, because the ring tree reaches its
  flops about 190 ps before the core tree at SS. Delaying the ring tree was
  not tried.
- Placed cells are 44,166, under the planned 50,000, because the hold cells
  went. Nothing was added to reach a size.
- The IR drop is fed at every M9 strap, and the chip's own bumps are not
  modelled.
- The DRC deck ran on three draws of 140 of the die's 696 windows on the
  release 1.3 layout, 238 distinct windows, so about 66% of the die has not
  been checked.
- Release 1.2 as signed off, with its layout from `e709659`, carries the
  router's own SPEF in its views and no chain file, and 110 of the 160 DRC
  windows that ECO 1's rerouted nets cross were not checked there.
