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
ASAP7, with ten SRAM macros and one transform engine. Release 1.4 is its
1.25 GHz grade, closed at 800 ps at the SS corner, and release 1.3 is the same
design signed off at 1.125 GHz (889 ps).

![routed layout of prach_fe](runs/prach_fe_route.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the notes for chip integration
in [doc/integration.rst](doc/integration.rst), and the run records in
[runs/](runs/).

## Release 1.4

Release 1.4 is commit `22abef7`, the 1.25 GHz grade of the block. It keeps
release 1.3's RTL, function, register map, outline, pins and the
specification's limits, and is built and signed off with the core clock at
800 ps in mode `func`. The period is set in `design.json` alone:
`constraints/func.sdc` is generated from its template at that period
(`make sdc`, checked in CI by `make sdc-check`), so the crossing and reset
bounds follow it and the test ports take 40% of it. The port budgets stay as
the specification gives them in picoseconds, so the block's own share of each
core port path is 89 ps smaller than at 889 ps. The specification's limit
allows periods up to 889 ps, so the grade is a goal of the project's own
configuration (`period_ns` at most 0.800).

Before any change, the setup paths of release 1.3's RTL at 800 ps were tabled
by class on three placement seeds ([runs/paths_800.rst](runs/paths_800.rst)).
Release 1.3's own layout, built at 889 ps, misses 800 ps by 23.8 ps at the
CIC's last comb stage, but built at 800 ps the same RTL has no failing class
after the tree or at global route, and all three routed seeds passed the
sign-off's timing (+35.2, +42.1 and +23.7 ps of setup at SS). The RTL
therefore stays as frozen, and the two changes tried (a registered comb select
in the CIC and a two-entry output stage behind TREADY) were not kept.

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `22abef7`, with
an empty build folder and the specification's lock beside it, rebuilt the
layout, ran every own check and the views' checks, and ended in `SIGNOFF PASS`
(28 checks passed, 6 not applicable) in 72 minutes, with setup +35.2 ps at SS
and hold +11.0 ps at FF. The same build passed the sign-off's release bars (29
checks passed, the specification's lock and the recorded figures among them).
The same layout timed at 889 ps (`make grade-timing`, the sign-off's slack
check alone) keeps +124.2 ps of setup at SS, over our own margin of 25 ps for
the 1.125 GHz part. DRC ran on six further draws with no violation. `.ci/run`
passed all 27 targets on a clean checkout of the same commit in 18 min 39 s,
with nothing else running. The record is
[runs/release_1_4.rst](runs/release_1_4.rst).

## Release 1.3

Release 1.3 is commit `92cd0d1`, the 1.125 GHz part, and stays buildable
from it. It is a new layout of the block, with the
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

Every figure below comes from commit `22abef7`, from the release run of
`make signoff` or, where marked, from the CI run on the same commit or the
slack run at 889 ps on the same layout. The RTL was frozen at `d72baf2` and
changed four times since, as Status lists, the last time for release 1.3. The
SRAMs have a typical timing view only, with a 10% derate, so their timing is
an estimate. Release 1.3's figures and release 1.4's side by side are in
[runs/release_1_4.rst](runs/release_1_4.rst).

| target | specification | measured | source | commit |
|---|---|---|---|---|
| core period of the 1.25 GHz grade (our own goal) | at most 800 ps | 800 ps | sign-off `goals` | `22abef7` |
| setup, core clock at SS with 5% OCV and 25 ps uncertainty | period at most 889 ps, slack >= 0 | +35.2 ps at 800 ps (TT +117.1 ps, FF +159.5 ps); +124.2 ps at 889 ps | sign-off `slack`; `make grade-timing` | `22abef7` |
| hold at SS and FF, 10 ps uncertainty, both modes | slack >= 0 | +29.8 ps SS, +11.0 ps FF | sign-off `slack` | `22abef7` |
| scan shift at 200 MHz (mode `shift`) | slack >= 0 | setup +2,193 ps, hold +11.0 ps | sign-off `slack` | `22abef7` |
| clock insertion, flops and SRAM clock pins | <= 350 ps | core 302.7 ps SS, 197.0 ps FF; ring 179.9 ps SS | `make check-clock` | `22abef7` |
| clock skew | <= 80 ps | core 52.8 ps SS, 44.6 ps FF; ring 12.3 ps SS | `make check-clock` | `22abef7` |
| all eight antennas' bins out after a long sequence's last sample | <= 202,500 cycles (162 us at 1.25 GHz, 180 us at 1.125 GHz) | 161,762 cycles (129.4 us at 1.25 GHz, 20% to spare) | testbench run `workload`, sign-off `goals` | `22abef7` |
| bins bit-exact against the model | every bin | 11 of 11 runs, 0 mismatches | sign-off `bench` | `22abef7` |
| coverage of lines and branches | >= 90% | 99.3%, 98.4% | sign-off `coverage` | `22abef7` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | sign-off `mutants` | `22abef7` |
| placed cells after the tree, hold repair and ECO | about 50,000 planned; the specification now gives the measured count | 44,629, of them 570 spares (all free) | sign-off `placement` | `22abef7` |
| hold repair cells (our own target) | at most 2,000 and 150 um2 | 1,361 cells, 99.6 um2 | `make layout-report` | `22abef7` |
| cell area and power (our own goals) | at most 8,490.0 um2 and 55.5 mW at TT | 7,830.1 um2, 49.58 mW at TT | sign-off `goals` | `22abef7` |
| SLVT share | <= 28% of cells | 7.1% | `make check-vt` | `22abef7` |
| outline and pins | die <= 66,771 um2, width 1.25 x height, 54%; pins as release 1.3 | die 288.900 x 231.120 um (66,770.6 um2), core 284.580 x 226.800 um; 129 pins at release 1.2's places | sign-off `goals`; `make check-floorplan` (CI run) | `22abef7` |
| sliced registers at their sites | all | 624 of 624 | `make check-slices`, `make views-check` | `22abef7` |
| well taps | every row segment | 3,950 of 3,950, none over 25 um from a site | `make check-floorplan` (CI run) | `22abef7` |
| full scan, spares off the chains | every flop on one of 8 chains | 11,010 flops, chains of 1,546 to 1,549 and 183, 0 spares on them | `make scan-shift`, `make views-check` | `22abef7` |
| static IR drop | <= 3% per rail | 0.41% (2.84 mV) VDD, 0.33% (2.32 mV) VSS, fed at every M9 strap | sign-off `ir` | `22abef7` |
| power on the workload run | reported | 49.58 mW at TT at 1.25 GHz (47.53 mW at 1.125 GHz in release 1.3) | sign-off `power` | `22abef7` |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 for signals, no router marker | sign-off `routing` | `22abef7` |
| DRC and LVS | no marker beyond a stock block's | both pass, DRC on seven draws of 140 of 696 windows, 324 distinct (47%) | sign-off `drc`, `lvs` | `22abef7` |

The testbench counts in cycles, so at 1.25 GHz its deadline of 202,500
cycles is stricter than the specification's 180 us (225,000 cycles), its
stream brings 11% more samples a second than eight paths, and the power
figure is that of this denser workload.

## Building and testing

The test command is `make test`, which `.ci/run` calls on a clean checkout. It
runs, in order: the locked-limits check, the check that the functional SDC
matches its template at design.json's period and its self-test, the model's
self-checks and its regenerated expected outputs, the unit testbenches (the
ring node's SAT read bench among them) and their self-tests on faulty copies
of the SRAM and FIFO clock gates, the output handshake and the CIC, the
sign-off of the design, testbench, coverage and mutants on the RTL, synthesis
with its equivalence proof, the flow through global placement with its
constraint checks, detailed placement with the floorplan, slice and SLVT
checks and their self-tests, early sign-off on the placed DEF, the equivalence
proof of the placed netlist with its scan flops, the scan shift through every
chain, the four-state check after reset, and the self-tests of the power
report and the DRC window count. On a clean checkout of `22abef7` all 27
targets passed in 18 min 39 s. On a slower machine, with nothing else running,
they passed in 28 min 51 s on `596d6ef` and in 30 min 54 s on `22abef7`, so
CI is over its 20-minute aim there, and every target took longer, not only
those that later commits touch. The sign-off's mutants take the largest share,
385 s with the rest of the function checks on 12 threads.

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
mend, as in [runs/hold_cause.rst](runs/hold_cause.rst). `make path-table`
tables a stage's setup paths at SS by class (`PATHS_FLOW_DIR`, `PATHS_STAGE`),
and `make path-table-merge` over several flow folders, as in
[runs/paths_800.rst](runs/paths_800.rst). `make grade-timing` runs the
sign-off's slack check on the built layout at another period
(`GRADE_PERIOD_NS`, 0.889 by default). Tool commands and the
equivalence targets (`equivalence`, `equivalence-layout`, `equivalence-final`
with their self-tests) are described in
[tools/README.rst](tools/README.rst).

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD (pictures
and view checks), KLayout (GDS), Python 3 with numpy, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME` (`.ci/run` takes /opt/orfs/flow
where the environment sets none). OpenROAD also extracts the
parasitics of the routed stages and of the views, since the router's own
extraction differs from the sign-off's. `build/` holds every generated
file and is never committed.

## Status

The RTL was frozen at commit `d72baf2`, with the outline above. From there on,
a change of the RTL needs a reason from a report, a review or a failing test,
recorded in `runs/`. Three changes followed in `rtl/`, one more as the patch of
ECO 1, which left `rtl/` as it was, and then the same patch in `rtl/` for
release 1.3. Release 1.4 changes nothing in `rtl/`, because no path class
fails at 800 ps on any of three placement seeds
([runs/paths_800.rst](runs/paths_800.rst)):

| commit | change | reason |
|---|---|---|
| `95f7abb` | a COMMIT written while a commit is in flight is rejected and flagged in STATUS bit 2 | design review R17 ([runs/second_signoff.rst](runs/second_signoff.rst)) |
| `892bf33` | each SRAM clocked through its own gate, enabled by its registered chip enable | power record of release 1.0 ([runs/power_baseline.rst](runs/power_baseline.rst)) |
| `bbe2bc3` | the FIFO entries of `seq_capture` and `bin_out` clocked through a gate enabled by the write | the same power record |
| `7300fce` (ECO 1's patch at `e709659`) | a SAT_LO read holds SAT's high byte for the new register SAT_HELD (0x0D), and REVISION (0x0E) reads 0x01; SAT_LO and SAT_HI unchanged | design review R29, a torn SAT read, shown by the unit test that fails on release 1.1 ([runs/sat_read_test.rst](runs/sat_read_test.rst)) |
| `021e0c9`: ECO 1 in `rtl/` | the same change, taken from ECO 1's patch into `rtl/`, `tb/` and the unit tests; the register map stays as in release 1.2, so REVISION reads 0x01 | design review R29 (ECO 1); a new layout is built from the RTL, so the patch has no base left to apply to |

What is open:

- The testbench's eleven runs took 114 s together in the release 1.4 sign-off,
  with other runs on the machine (79 s in release 1.3's), against the
  project's own aim of 40 s for CI, which is not a target of the
  specification. The simulated design, not the testbench, takes most of the
  time.
- CI takes 28 to 31 minutes on the slower of the two machines it ran on,
  against its 20-minute aim, for the same targets that took 18 min 39 s on
  the other. No target was shortened for it.
- Two mutants in control logic survive the sign-off's mutant check (the
  engine's `running` and `job_accept` stuck at 1). `make mutant-proof` proves
  by k-induction from reset that the first changes no port of the transform
  engine (15 s on `bf668ca`, with a self-test on a broken engine, not in CI),
  as [runs/mutants.rst](runs/mutants.rst) records, but the sign-off's own
  prover still has no answer for it. The second only keeps the engine's clock
  gate open while the engine is idle, which changes the engine's `bin_i` and
  `bin_q` while `bin_valid` is low and which the engine's unit test checks.
  It changed no pin of the block in any run, but no proof backs that. The
  top-level testbench cannot see the gate, because the sign-off's testbench
  must not look inside the block.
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
- Hold at FF has 11.0 ps, 1.0 ps above our own margin of 10 ps for a top
  that times the block flat. The ECO holds every end to 11 ps on an
  extraction that our timer reads within 0.7 ps of the sign-off's (run record
  Hold repair at its cause).
- Setup at SS has 35.2 ps at 800 ps. Our own margin of 25 ps belongs to the
  1.125 GHz part, whose slack run on the same layout at 889 ps reads
  124.2 ps. The grade is signed off at the specification's uncertainty and
  derates with slack at least 0.
- The configuration crossing's ring to core data ends keep hold cells in mode
  `shift`, because the ring tree reaches its flops before the core tree (at
  SS 179.9 against 302.7 ps on this layout). Flop data pins carry 286 hold
  cells in all, against 384 in release 1.3. Delaying the ring tree was not
  tried, since the hold cells stay under the target.
- Placed cells are 44,629, under the 50,000 first planned, because the hold
  repair no longer adds the cells that the estimate assumed. The
  specification now gives the measured count, and nothing was added to reach
  a size.
- REVISION reads 0x01 on both grades, since the register map stays as in
  release 1.3, so software cannot tell the 1.25 GHz part over the ring.
- The IR drop is fed at every M9 strap, and the chip's own bumps are not
  modelled.
- The DRC deck ran on seven draws of 140 of the die's 696 windows on the
  release 1.4 layout, 324 distinct windows (47%), so about 53% of the die has
  not been checked.
- Release 1.2 as signed off, with its layout from `e709659`, carries the
  router's own SPEF in its views and no chain file, and 110 of the 160 DRC
  windows that ECO 1's rerouted nets cross were not checked there.
