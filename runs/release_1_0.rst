Release 1.0
===========

Release 1.0 is commit ``84b7d14``. We cloned it into an empty folder with an
empty build folder and ran ``make signoff``, which built the netlist and the
layout through the ECO and GDS, ran the project's own checks on the routed
database, wrote and checked the hand-off views, and then ran the whole
sign-off at ``-j 8``. It took 58 minutes 49 s and ended in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 126 s
           note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  slack        36 of 36 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 2454 s
   PASS  gatesim      22 of 22 items passed, 2639 s
   PASS  routing      6 of 6 items passed, 2941 s
   PASS  drc          3 of 3 items passed, 3077 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3253 s
           note: survivor 104 (control): rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
           note: survivor 107 (control): rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 in 'reset | job_accept', in the logic of g_engine[0].u_engine.gate_enable
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that were not applicable have nothing to judge here: nothing
is frozen, the kit has no antenna rules, no committed view is rebuilt, no
macro is a hardened block and no fault is listed. The DEF is byte for byte the
one that an earlier build of the same flow inputs on this machine gave, and
the GDS holds the same layout (the files differ only in their time stamps). Its
RTL, constraints and layout are those of the second whole sign-off, so every
layout figure is unchanged from it.

What changed since the second sign-off
--------------------------------------

Neither the RTL nor the layout changed. The testbench now counts the drain
from the sequence's last sample at the pins rather than from the capture
window's last sample, which adds the filter chain's group delay of 777 input
samples (7,104 cycles in the workload run). The specification's limits gained
a goal on the die's area, which the outline meets. The hand-off views gained
the map of the sliced registers, and the engine's unit test gained a check
that its clock gate is closed while it is idle.

======================================  ==============  ==============
figure                                  second          release 1.0
======================================  ==============  ==============
drain after a long sequence (cycles)    154,658         161,762
testbench runs together                 160 s           104 s
die area (specification's goal)         not a goal      66,770.6 um2
======================================  ==============  ==============

The sign-off's figures, all from this run:

=====================================  ====================================
figure                                 value
=====================================  ====================================
setup slack, SS / TT / FF (func)       +57.2 / +168.7 / +219.9 ps
hold slack, SS / TT / FF (both modes)  +16.9 / +11.9 / +5.1 ps
setup slack in mode shift, SS          +2,169.7 ps
mean core_clk arrival, SS / FF         251.6 / 153.4 ps
placed cells, cell area                48,163, 8,112.2 um2
die, core                              288.900 x 231.120 um, 284.580 x 226.800 um
synthesized cells                      39,420
power on the workload, TT              77.9 mW
static IR drop                         0.54% (3.75 mV), fed at every M9 strap
wire                                   365,508 um, no router marker
drain after a long sequence            161,762 cycles, deadline 202,500
coverage of lines, branches            99.3%, 98.5%
mutants caught, all / control          30 of 30, 18 of 20
gate-level runs                        22 of 22
=====================================  ====================================

The own checks
--------------

``make signoff`` ran these on the routed database ahead of the sign-off, and
each passed:

.. code-block:: text

   PASS ss core_clk insertion 297.2 ps (limit 350), skew 36.7 ps (limit 80)
   PASS ff core_clk insertion 183.0 ps (limit 350), skew 25.7 ps (limit 80)
   PASS ss ring_clk insertion 195.9 ps (limit 350), skew 2.4 ps (limit 80)
   PASS ff ring_clk insertion 120.2 ps (limit 350), skew 2.5 ps (limit 80)
   624 sliced registers, 0 off their site or orientation, largest distance 0.000 um
   cells 48163: LVT 45643, RVT 0, SLVT 2520
   PASS SLVT share 5.2% (limit 28%)
   chain 0 on core_clk: 1546 flops, 1616 bits checked, 0 mismatches
   chain 7 on ring_clk: 175 flops, 2987 bits checked, 0 mismatches
   capture: 4 reset synchronizer stages checked, 0 mismatches
   XCHECK PASS

All eight scan chains passed the shift, and the four-state check passed on
the RTL and the synthesized netlist.

Hand-off views
--------------

``make views`` wrote the GDS, the abstract LEF, Liberty at SS and FF (each in
a session with only its own corner loaded, from an SDC without
``set_driving_cell``), the routed netlist, the SPEF, the SDC and the slice map
into ``build/views``. ``make views-check`` read them back and passed every
item:

.. code-block:: text

   PASS lef_block class BLOCK, 288.900 x 231.120 um
   PASS lef_signal_pins 129 pins, 0 off their planned edge
   PASS liberty_ss library prach_fe_ss, missing from it: 0 , not in the LEF: 0
   PASS liberty_ff library prach_fe_ff, missing from it: 0 , not in the LEF: 0
   PASS ff_faster 68 outputs, ff over ss from 0.561 to 0.601, not faster: 0
   PASS netlist_ports 129 ports, not in the netlist: 0 , not in the LEF: 0
   PASS netlist_slices 624 registers in the slice map, not flops of the netlist: 0
   PASS gds_outline top cells prach_fe, 288.900 x 231.120 um against the LEF's 288.900 x 231.120
   PASS slices_sites 624 registers, not in the DEF: 0, away from their listed site: 0, in another orientation: 0
   PASS slices_complete 624 sliced registers in the DEF, not in the map: 0, listed twice: 0, not sliced: 0
   PASS slices_pins pins not found: 0, registers not level with their pin: 0, not beside their macro: 0

``make views-check-selftest`` then ran on the same views and passed. It saw
the check fail on a fast view with the slow numbers, on a Liberty file cut
short, and on each of eight faulty slice maps (a site moved by 1 um, an
orientation turned, a line cut short, a row dropped, no rows, a register
renamed, the pin of another bit and another buffer as the macro).

DRC on other windows
--------------------

The sign-off's DRC deck runs on 140 of the die's 696 windows. We ran the
``drc`` check four more times on the same layout with other draws, each into a
folder of its own, for example:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only drc --seed 11 -j 3 --out build/so_drc_seed11

==============  =======  ==========  ====================  ======
draw            windows  violations  stock markers         result
==============  =======  ==========  ====================  ======
default seed    140      0           127,824 in 14 rules   PASS
seed 11         140      0           128,287 in 14 rules   PASS
seed 23         140      0           130,682 in 14 rules   PASS
seed 37         140      0           131,074 in 14 rules   PASS
seed 41         140      0           131,645 in 14 rules   PASS
==============  =======  ==========  ====================  ======

The extra runs read the GDS of that earlier build, whose layout is the
release's. The draws overlap a good deal. ``flow/drc_windows.py`` places each
window by its clipped M6 and M7 straps and counts 235 distinct windows over
the first three draws and 276 over all five, 40% of the die. That count is our
estimate, not a figure of the sign-off, and the other windows, about 420, were
not checked.

Release bars
------------

We then ran the sign-off once more on the same build with the release bars
(``signoff run signoff/prach_fe.toml --release -j 8``), under which nothing may
be open. It ended the same way, in 53 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3183 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``84b7d14``, with an empty home folder and
build folder, passed all 22 targets in 17 minutes 29 s. It ran while the
release sign-off was running on the same machine.

What was not run or stays open
------------------------------

- The testbench's runs take 104 s together, against the project's own aim of
  40 s for CI.
- Two control mutants survive. ``running`` stuck at 1 changes neither a pin
  nor the clock gate. ``job_accept`` stuck at 1 only keeps the engine's gate
  open while it is idle. The engine's unit test catches it, but the top-level
  testbench cannot see the gate without looking inside the block (run record
  on the mutant check).
- Hold at FF has 5.1 ps to spare, on an SRAM address input. A top that times
  the block flat may read it a few picoseconds worse.
- The IR drop is fed at every M9 strap, not at the chip's bumps.
- DRC covered about 276 of the die's 696 windows over five draws.
- The SRAMs have a typical timing view only, with a 10% derate, so paths
  through them are estimates.
