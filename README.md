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

## Targets and results

Layout figures come from the sign-off run recorded in
[runs/signoff_first.rst](runs/signoff_first.rst), on the routed database after
the ECO, built from commit `2a9f1b1` (the RTL frozen at `d72baf2`). The SRAMs have a typical timing view only,
with a 10% derate, so their timing is an estimate. The picture shows the
layout with the fixed power grid.

| target | specification | measured | source |
|---|---|---|---|
| setup, core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps, slack >= 0 | +48.8 ps (FF +217.1 ps) | sign-off `slack` |
| hold at SS and FF, 10 ps uncertainty, both modes | slack >= 0 | +18.9 ps SS, +2.5 ps FF | sign-off `slack` |
| scan shift at 200 MHz (mode `shift`) | slack >= 0 | setup +2,225 ps, hold +2.5 ps | sign-off `slack` |
| clock insertion, flops and SRAM clock pins | <= 350 ps | 298.9 ps SS, 182.1 ps FF | `make check-clock` |
| clock skew | <= 80 ps | 33.8 ps SS, 22.0 ps FF | `make check-clock` |
| all eight antennas' bins out after a long sequence | <= 202,500 cycles (180 us) | 154,658 cycles | testbench run `workload` |
| bins bit-exact against the model | every bin | 11 of 11 runs, 0 mismatches | sign-off `bench` |
| coverage of lines and branches | >= 90% | 99.3%, 98.5% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | sign-off `mutants` |
| placed cells after the tree and hold repair | about 50,000 | 46,914 (46,995 after the ECO) | flow summary |
| SLVT share | <= 28% of cells | 2.6% | `make check-vt` |
| outline | width 1.25 x height, 54% | die 288.900 x 231.120 um (66,771 um2), core 284.580 x 226.800 um at 54.0% | `make check-floorplan` |
| sliced registers at their sites | all | 624 of 624 | `make check-slices` |
| static IR drop | <= 3% per rail | 0.29% (2.1 mV), fed at every M9 strap | sign-off `ir` |
| signal layers | M1 to M7, power on M8 and M9 | M2 to M7 for signals, no router marker | sign-off `routing` |
| DRC and LVS | no marker beyond a stock block's | LVS passes; DRC failed on two grid rules (4,262 markers in 140 of 696 windows), 0 after the grid fix | sign-off `drc`, `lvs`; [runs/grid_fix.rst](runs/grid_fix.rst) |
| testbench run time | all runs under 40 s together | 118 s, not met | sign-off `bench` note |

The block is **not signed off**. The whole sign-off ended in `SIGNOFF FAIL`
with 27 checks passed and one failed: DRC found the power grid's M6 to M9 via
stacks breaking M7's width and V6's spacing. The grid now carries the stacks on
M7 straps, and on the rebuilt layout the DRC check finds neither rule broken
and the slack, clock, electrical, placement, grid, macro and power checks pass
again (setup +48.6 ps, hold +2.1 ps; [runs/grid_fix.rst](runs/grid_fix.rst)).
The routing and IR checks and the whole sign-off have not yet been run on it.

## Building and testing

The test command is `make test`, which `.ci/run` calls on a clean checkout. It
runs, in order: the locked-limits check, the model's self-checks and its
regenerated expected outputs, the unit testbenches, the sign-off of the design,
testbench, coverage and mutants on the RTL, synthesis with its equivalence
proof, the flow through global placement with its constraint checks, detailed
placement with the floorplan, slice and SLVT checks and their self-tests, early
sign-off on the placed DEF, the equivalence proof of the placed netlist with
its scan flops, the scan shift through every chain, and the four-state check
after reset. It took about 24 minutes here.

`make signoff` builds the layout through routing, the ECO and GDS, runs the
project's own checks on that database (clock insertion and skew, sliced
registers, SLVT share, scan shift, four-state reset, hand-off views), and then
the whole sign-off. `make views` writes the hand-off views (GDS, abstract LEF,
Liberty at SS and FF, netlist, SPEF, SDC) into `build/views`.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD (pictures
and view checks), KLayout (GDS), Python 3 with numpy, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and is never committed.

## Status

The RTL was frozen at commit `d72baf2`, with the outline above. From there on, a change of the RTL needs a reason from a report, a review or a failing test, recorded in `runs/`.

What is open:

- A whole sign-off on the layout with the fixed grid; the DRC, timing and
  layout checks were run on it alone ([runs/grid_fix.rst](runs/grid_fix.rst)).
- Hold at FF has 2.1 ps to spare on the fixed grid (2.5 ps before), on an
  SRAM write input.
- The testbench's eleven runs take about 120 s together, against the 40 s
  aimed at. The simulated design, not the testbench, takes most of the time.
- Two mutants in control logic survive (the engine's `running` and
  `job_accept` stuck at 1); neither changes an output, as
  [runs/mutants.rst](runs/mutants.rst) shows.
- Output saturation is reachable only when a transform's last pass sits at
  its bound, which no testbench case reaches, so the saturation counter is
  checked only at 0.
- The IR drop feeds the block at every M9 strap; the chip's own bumps are not
  modelled.
