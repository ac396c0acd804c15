# prach_fe: NR PRACH receive front end

`prach_fe` is a hard macro for a 32-path radio-unit ASIC, which carries four of
them. Each serves eight receive antennas. It takes their interleaved 122.88 Msps
samples on AXI4-Stream, shifts the PRACH band to DC, decimates it by a CIC and
shared halfband and droop filters, removes the cyclic prefix, combines the
repetitions of each antenna in its own SRAM buffer, transforms the buffer in
place (1536 or 256 points) and sends the 839 or 139 PRACH bins of every antenna
out on AXI4-Stream, bit-exact against the reference model. It is configured
over a byte-wide daisy-chained ring on its own 100 MHz clock.

The block is flat, on ASAP7, with ten SRAM macros and one transform engine.
Release 1.4 is its 1.25 GHz grade, closed at 800 ps at SS on the released
outline (288.900 x 231.120 um). Release 1.5 builds the same block as a
derivative on the compact outline (288.900 x 202.500 um) of the cost-down
chip. Since release 1.5 two faults have been mended in the RTL (an antenna
now claims its buffer region at its first write rather than at the opening
strobe, and the ring's status copy is never stale after a ring reset), and
both outlines have been laid out again and signed off again. The design is described in `doc/` (PRACH receive front end:
specification, interface, integration notes and release notes, and the Design
review), and its runs in [runs/](runs/).

![routed layout of prach_fe](runs/prach_fe_route.png)

## Targets and results

The table's figures are those of the current RTL's layouts. The released
outline's come from `make signoff SIGNOFF_FLAGS=--record` on an empty build
of `5274626` (`SIGNOFF PASS prach_fe`), the compact outline's from `make
signoff OUTLINE=compact` at `5acbfc5` (`SIGNOFF PASS prach_fe_compact`), whose
final DEF a rebuild of `5274626` gives again; both are described in the run
record Region check at the first write and the status copy after a ring
reset. Release 1.5's figures are in its run records. The SRAMs
have a typical timing view only, with a 10% derate, so their timing is an
estimate.

| target | specification | released outline | compact outline | source |
|---|---|---|---|---|
| core period of the 1.25 GHz grade (our own goal) | at most 800 ps | 800 ps | 800 ps | sign-off `goals` |
| setup, core clock at SS with 5% OCV and 25 ps uncertainty | period at most 889 ps, slack >= 0 | +48.4 ps at 800 ps (TT +120.3 ps, FF +155.6 ps); +137.4 ps at 889 ps | +32.7 ps at 800 ps (TT +121.4 ps, FF +169.5 ps) | sign-off `slack`; `make grade-timing` |
| hold at SS and FF, 10 ps uncertainty, both modes | slack >= 0 | +23.9 ps SS, +11.1 ps FF | +25.4 ps SS, +9.8 ps FF | sign-off `slack` |
| scan shift at 200 MHz (mode `shift`) | slack >= 0 | setup +2,266 ps, hold +11.1 ps | setup +2,099 ps, hold +9.8 ps | sign-off `slack` |
| clock insertion, flops and SRAM clock pins | <= 350 ps | core 287.7 ps SS, 185.5 ps FF; ring 84.5 ps SS | core 289.6 ps SS, 178.9 ps FF; ring 107.9 ps SS | `make check-clock` |
| clock skew | <= 80 ps | core 60.0 ps SS, 51.1 ps FF; ring 15.8 ps SS | core 33.9 ps SS, 21.8 ps FF; ring 4.2 ps SS | `make check-clock` |
| all eight antennas' bins out after a long sequence's last sample | <= 202,500 cycles (162 us at 1.25 GHz, 180 us at 1.125 GHz) | 161,762 cycles (129.4 us at 1.25 GHz, 20% to spare) | 161,762 cycles | testbench run `workload`, sign-off `goals` |
| bins bit-exact against the model | every bin | 12 of 12 runs, 0 mismatches | 12 of 12 runs, 0 mismatches | sign-off `bench` |
| coverage of lines and branches | >= 90% | 99.3%, 98.4% | 99.3%, 98.4% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | 100% (30 of 30), 90% (18 of 20) | sign-off `mutants` |
| placed cells after the tree, hold repair and ECO | about 50,000 planned; the specification now gives the measured count | 44,800, of them 570 spares (all free) | 44,708, of them 570 spares (all free) | sign-off `placement` |
| hold repair cells (our own target) | at most 2,000 and 150 um2 | 1,453 cells, 110.7 um2 | 1,338 cells, 101.3 um2 | `make layout-report` |
| cell area and power (our own goals) | at most 8,490.0 um2 and 55.5 mW at TT | 7,864.5 um2, 49.44 mW at TT | 7,866.4 um2, 50.04 mW at TT | sign-off `goals` |
| SLVT share | <= 28% of cells | 9.1% | 10.2% | `make check-vt` |
| die size and area | at most 66,771 um2 (released), 58,503 um2 (compact) | 288.900 x 231.120 um = 66,770.6 um2 | 288.900 x 202.500 um = 58,502.3 um2 | sign-off `goals` (`die_area_um2`) |
| outline and pins | die <= 66,771 um2, width 1.25 x height, 54%; pins as release 1.3 (compact: width 1.427 x height, 61.9%, pins on the same edges) | die 288.900 x 231.120 um (66,770.6 um2), core 284.580 x 226.800 um; 129 pins at release 1.2's places | die 288.900 x 202.500 um, core 284.580 x 198.180 um; aspect 1.427, 62.0% from synthesis; 129 pins by interface within the outline table's spans | sign-off `goals`; `make check-floorplan` (CI run) |
| sliced registers at their sites | all | 624 of 624 | 624 of 624 | `make check-slices`, `make views-check` |
| well taps | every row segment | 3,950 of 3,950, none over 25 um from a site | 3,834 of 3,834, none over 25 um from a site | `make check-floorplan` (CI run) |
| full scan, spares off the chains | every flop on one of 8 chains | 11,004 flops, chains of 1,545 to 1,549 and 183, 0 spares on them | 11,004 flops, chains of 1,545 to 1,548 and 183, 0 spares on them | `make scan-shift`, `make views-check` |
| static IR drop | <= 3% per rail | 0.41% (2.84 mV) VDD, 0.33% (2.33 mV) VSS, fed at every M9 strap | 0.41% (2.87 mV) VDD, 0.34% (2.40 mV) VSS, fed at every M9 strap | sign-off `ir` |
| power on the workload run | reported | 49.44 mW at TT at 1.25 GHz (47.53 mW at 1.125 GHz in release 1.3) | 50.04 mW at TT at 1.25 GHz | sign-off `power` |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 for signals, no router marker | M2 to M7 for signals, no router marker | sign-off `routing` |
| DRC and LVS | no marker beyond a stock block's | both pass, DRC on five draws of 140 of 696 windows, 293 distinct (42%) | both pass, DRC on five draws of 122 of 609 windows, 257 distinct (42%) | sign-off `drc`, `lvs` |

The testbench counts in cycles, so at 1.25 GHz its deadline of 202,500 cycles
is stricter than the specification's 180 us (225,000 cycles), and its denser
stream (11% more samples a second than eight paths) sets the power figure.
Release 1.3's figures beside release 1.4's are in
[runs/release_1_4.rst](runs/release_1_4.rst).

## Building and testing

The test command is `make test`, which `.ci/run` calls on a clean checkout. It
runs the targets that `make -s ci-targets` lists, from the locked-limits check
and the RTL's unit and sign-off checks through synthesis, placement and the
checks on the placed design.

| command | what it does |
|---|---|
| `make signoff` | layout through routing, ECO rounds and GDS, our own checks on the final database and the views, then the sign-off command |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with the figures written to `runs/signoff.csv` |
| `make views`, `make views-check`, `make views-check-selftest` | hand-off views (GDS, abstract LEF, Liberty and SDC at SS and FF, netlist, SPEF, chains, slice and spare maps), read back against the sign-off within 1 ps, and the checks' self-test on faulty copies |
| `make layout-report` | cells by unit, channel and strip, the spares, the clock tree level by level |
| `make hold-report` | hold cells of `HOLD_FLOW_DIR` by pin, stage, mode and clock relation |
| `make power-report POWER_RUN=DIR` | power of a sign-off run by kind, unit and macro |
| `make path-table`, `make path-table-merge` | setup paths at SS by class (`PATHS_FLOW_DIR`, `PATHS_STAGE`), over one or several flow folders |
| `make grade-timing` | the sign-off's slack check at `GRADE_PERIOD_NS` (0.889 by default) |
| `make equivalence`, `equivalence-layout`, `equivalence-final` | proofs of the synthesized, placed and final netlists, with self-tests |

`OUTLINE=compact` selects the derivative for every target (for example
`make signoff OUTLINE=compact`). The default, `OUTLINE=released`, builds in
`build/` and signs off with `signoff/prach_fe.toml`. The compact outline
builds in `build/compact/`, with its own synthesis, flow, views, checks and
sign-off folders, and signs off with `signoff/prach_fe_compact.toml`.
`build/` is never committed.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/](tools/), Verilator, Yosys, OpenROAD (pictures, view checks and
extraction, since the router's own differs from the sign-off's), KLayout
(GDS), Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME` (`.ci/run` takes /opt/orfs/flow where none is set). The
tools' own commands are described in [tools/](tools/).

## Status

Each release is described in the release notes (PRACH receive front end:
release notes).

| release | commit | content |
|---|---|---|
| 1.5 | `3ac2f18` | the compact derivative beside the released outline |
| 1.4 | `22abef7` | the 1.25 GHz grade (800 ps) |
| 1.3 | `92cd0d1` | the 1.125 GHz part (889 ps) |
| 1.2 | `e709659` | release 1.1 with metal-only ECO 1 |
| 1.1 | `b45f6a5` | clock-gated SRAMs and FIFOs, spare cells |
| 1.0 | `84b7d14` | first release |

The earlier release commits still rebuild their layouts and views, but
`make signoff` at any of them now fails the sign-off's `lock` check, because
the current lock adds the compact limits file
(`signoff/prach_fe_compact.limits.toml`). At releases 1.0 to 1.2 `tb/` also
lacks ECO 1's patch, which the lock's testbench carries. Their sign-off
records stand as run, and signing one off again would need the lock of its
time.

The current RTL is signed off on both outlines. `make signoff
SIGNOFF_FLAGS=--record` on an empty build of `5274626` ended in `SIGNOFF PASS
prach_fe` (28 checks passed, six not applicable, 118 min 51 s), with the final
DEF of the earlier rebuild (MD5 `91563707...`). `make signoff OUTLINE=compact`
ended in `SIGNOFF PASS prach_fe_compact` in a working build at `5acbfc5`, and
a rebuild of `5274626` gives its final DEF again (MD5 `5cbef65b...`). Later
commits change records and documents only. CI passed 32 of 32 targets on
`5acbfc5`, and again on `51190c5` in 38 min 37 s (run record
[runs/first_write_and_status_copy.rst](runs/first_write_and_status_copy.rst)).
No release run (`--release`, clean checkout) was made for it, and no release
number is given. Release 1.5's own records stand as run
([runs/release_1_5.rst](runs/release_1_5.rst),
[runs/compact_outline.rst](runs/compact_outline.rst)). The RTL was frozen at
`d72baf2` and has changed six times since (PRACH receive front end: release
notes, RTL changes since the freeze). ECO 1's scripts, patches and
configuration (`eco/`, `flow/eco1*.tcl`, `flow/eco_*.py`,
`signoff/prach_fe_eco1.toml`, `tools/eco1_proof.mk`) stay in the tree outside
the build and CI; they run at `8f22d60`, the record of release 1.2, on
release 1.1's layout. What is open:

- On the compact outline the scan-link limit is the core's height plus the
  front-end width (238.68 um), not the core's height, because the ring chain
  must climb about 210 um to the flops beside the ring pins. Only seed 1 of
  the derivative was routed.
- DRC found no violation on five draws of windows on each outline (the
  sign-off's default draw and `--seed` 53, 67, 83 and 89 released, 53, 67,
  71 and 89 compact), which cover 293 of 696 windows on the released die and
  257 of 609 on the compact one, so 58% of each die is unchecked.
- The bench's twelve runs take longer than our aim of 40 s. CI takes 38 min 37 s on this
  machine (32 targets on `51190c5`, alone on the machine), against its
  20-minute aim.
- Two control mutants survive (the engine's `running` and `job_accept` stuck
  at 1). `make mutant-proof` proves the first harmless at the engine's ports
  (not in CI, [runs/mutants.rst](runs/mutants.rst)), but the sign-off's prover
  has no answer, and no proof backs the second.
- A clock gate held open or a test enable ignored changes no pin, so only the
  unit tests catch it.
- Output saturation and SAT_HELD's high byte are checked only by the unit
  benches. A SAT_LO read during ring reset is not specified or tested.
- Hold at FF has 9.8 ps on the compact outline in its sign-off, where our
  own margin is 10 ps (the sign-off's limit is 0 with 10 ps of uncertainty).
  Setup at SS has 32.7 ps there at 800 ps.
- The ring-to-core data ends keep hold cells in mode `shift`, since the ring
  tree is the faster (385 hold cells on flop data pins in all on the released
  layout, `make hold-report` on the build of `5274626`). Delaying the ring
  tree was not tried.
- Placed cells are 44,800 on the released outline and 44,708 on the compact
  one, under the 50,000 first planned.
- REVISION reads 0x01 on both grades and both outlines, and also after the two
  RTL mends, so software cannot tell them apart from release 1.5.
- The status copy's first transfer after a ring reset lands four ring cycles
  after the reset ends only while the core answers within one ring cycle. A
  ring reset of one or two cycles is not tested, and the acknowledge now rises
  during a ring reset while the request may be low, which a strict four-phase
  checker would flag.
- The specification's bounds on the first-write check (230, 171 and 113
  cycles by rate) and on the end of the capture come from the filter array's
  job costs and queue. The worst sample pattern found by search reaches 224
  and 167 cycles at RATE 0 and 1. An occasion whose regions are all busy now
  captures until its first writes are due.
- The IR drop is fed at every M9 strap, without the chip's bumps.
- Release 1.2's views carry the router's own SPEF and no chain file, and 110 of
  the 160 DRC windows that ECO 1's nets cross were not checked.
