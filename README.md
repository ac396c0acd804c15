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

## Release 1.0

Release 1.0 is commit `84b7d14`. `make signoff` on a clean checkout of it,
with an empty build folder, rebuilt the layout and ended in `SIGNOFF PASS`
(29 checks passed, 5 not applicable), with every own check and the hand-off
views' checks passing. The same build also passed the sign-off's release
bars. `.ci/run` passed all 22 targets on a clean checkout of the same
commit. The record is [runs/release_1_0.rst](runs/release_1_0.rst).

Closed for the release: the drain is timed from the sequence's last sample,
with the filter chain's group delay derived in the plan. The plan describes
the one engine's placement and the clock tree as built. The hand-off views
carry the map of the sliced registers, and the views check reads it back. The
specification's limits now hold the outline's area. What stays open is listed
under Status.

## Targets and results

Every figure below comes from commit `84b7d14`, from the release run of
`make signoff` or, where marked, from the CI run on the same commit. The
layout, and so every layout figure, is the same as that of the second whole
sign-off on `b516e19`
([runs/second_signoff.rst](runs/second_signoff.rst)). The RTL was frozen at
`d72baf2` and changed once since, for the commit rule of design review R17.
The SRAMs have a typical timing view only, with a 10% derate, so their timing
is an estimate.

| target | specification | measured | source | commit |
|---|---|---|---|---|
| setup, core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps, slack >= 0 | +57.2 ps (FF +219.9 ps) | sign-off `slack` | `84b7d14` |
| hold at SS and FF, 10 ps uncertainty, both modes | slack >= 0 | +16.9 ps SS, +5.1 ps FF | sign-off `slack` | `84b7d14` |
| scan shift at 200 MHz (mode `shift`) | slack >= 0 | setup +2,170 ps, hold +5.1 ps | sign-off `slack` | `84b7d14` |
| clock insertion, flops and SRAM clock pins | <= 350 ps | 297.2 ps SS, 183.0 ps FF | `make check-clock` | `84b7d14` |
| clock skew | <= 80 ps | 36.7 ps SS, 25.7 ps FF | `make check-clock` | `84b7d14` |
| all eight antennas' bins out after a long sequence's last sample | <= 202,500 cycles (180 us) | 161,762 cycles (20% to spare) | testbench run `workload`, sign-off `goals` | `84b7d14` |
| bins bit-exact against the model | every bin | 11 of 11 runs, 0 mismatches | sign-off `bench` | `84b7d14` |
| coverage of lines and branches | >= 90% | 99.3%, 98.5% | sign-off `coverage` | `84b7d14` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | sign-off `mutants` | `84b7d14` |
| placed cells after the tree, hold repair and ECO | about 50,000 | 48,163 | sign-off `placement` | `84b7d14` |
| SLVT share | <= 28% of cells | 5.2% | `make check-vt` | `84b7d14` |
| outline | die <= 66,771 um2, width 1.25 x height, 54% | die 288.900 x 231.120 um (66,770.6 um2), core 284.580 x 226.800 um at 54.0% | sign-off `goals`, `make check-floorplan` (CI run) | `84b7d14` |
| sliced registers at their sites | all | 624 of 624 | `make check-slices`, `make views-check` | `84b7d14` |
| well taps | every row segment | 3,950 of 3,950, none over 25 um from a site | `make check-floorplan` (CI run) | `84b7d14` |
| static IR drop | <= 3% per rail | 0.54% (3.75 mV) VDD, 0.44% (3.07 mV) VSS, fed at every M9 strap | sign-off `ir` | `84b7d14` |
| power on the workload run | reported | 77.9 mW at TT | sign-off `power` | `84b7d14` |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 for signals, no router marker | sign-off `routing` | `84b7d14` |
| DRC and LVS | no marker beyond a stock block's | both pass, DRC on five draws of 140 of 696 windows (about 276 distinct) | sign-off `drc`, `lvs` | `84b7d14` |

## Building and testing

The test command is `make test`, which `.ci/run` calls on a clean checkout. It
runs, in order: the locked-limits check, the model's self-checks and its
regenerated expected outputs, the unit testbenches and the self-tests of their
SRAM and FIFO clock gate checks, the sign-off of the design, testbench,
coverage and mutants on the RTL, synthesis with its equivalence proof, the
flow through global placement with its constraint checks, detailed placement
with the floorplan, slice and SLVT checks and their self-tests, early sign-off
on the placed DEF, the equivalence proof of the placed netlist with its scan
flops, the scan shift through every chain, the four-state check after reset,
and the self-tests of the power report and the DRC window count. On a clean
checkout of `84b7d14` its 22 targets of that time passed in 17.5 minutes,
while a sign-off ran beside them.

`make signoff` builds the layout through routing, the ECO and GDS, runs the
project's own checks on that database (clock insertion and skew, sliced
registers, SLVT share, scan shift, four-state reset, hand-off views), and then
the whole sign-off. Run from a clean checkout of `84b7d14`, it rebuilt the same
DEF and ended in `SIGNOFF PASS` with the recorded figures, in 59 minutes on
the default thread counts. `make views` writes the hand-off views (GDS, abstract
LEF, Liberty at SS and FF, netlist, SPEF, SDC and the map of the sliced
registers and of the spare cells) into `build/views`, and `make views-check`
reads them back. `make layout-report` counts each unit's cells by channel and
strip, checks that no spare cell was lost or resized, and walks the clock
tree level by level. `make power-report POWER_RUN=DIR` splits the power of a
sign-off run by kind, unit and macro, as in
[runs/power_baseline.rst](runs/power_baseline.rst). Tool commands and the
equivalence targets (`equivalence`, `equivalence-layout`, `equivalence-final`
with its self-test) are described in [tools/README.rst](tools/README.rst).

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD (pictures
and view checks), KLayout (GDS), Python 3 with numpy, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.

## Status

The RTL was frozen at commit `d72baf2`, with the outline above. From there on,
a change of the RTL needs a reason from a report, a review or a failing test,
recorded in `runs/`. One change followed: a COMMIT written while a commit is
in flight is now rejected and flagged in STATUS bit 2
([runs/second_signoff.rst](runs/second_signoff.rst)).

What is open:

- The testbench's eleven runs take 104 s together in the release sign-off,
  against the project's own aim of 40 s for CI, which is not a target of the
  specification. The simulated design, not the testbench, takes most of the
  time.
- Two mutants in control logic survive (the engine's `running` and
  `job_accept` stuck at 1). Neither changed a pin of the block in any run, as
  [runs/mutants.rst](runs/mutants.rst) shows, but no proof backs that. The
  first changes neither a pin nor the clock gate. The second only keeps the
  engine's clock gate open while the engine is idle, which the engine's unit
  test now checks. The top-level testbench cannot see the gate, because the
  sign-off's testbench must not look inside the block.
- Output saturation is reachable only when a transform's last pass sits at
  its bound, which no top-level case reaches, so the top-level testbench
  checks the saturation counter only at 0. The `bin_out` unit test checks it
  with saturating bins.
- Hold at FF has 5.1 ps to spare, on an SRAM address input. A top that times
  the block flat may read hold a few picoseconds worse than the block alone.
- The IR drop is fed at every M9 strap, and the chip's own bumps are not
  modelled.
- The DRC deck ran on five draws of 140 of the die's 696 windows, about 276
  distinct windows by our estimate, so about 60% of the die has not been
  checked.
