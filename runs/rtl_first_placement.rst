First placement of the RTL
==========================

This is the first run of the whole layout flow on the RTL, synthesized from the working copy with the team's synthesis script and ``NUM_ENGINES`` = 2. Synthesis gave 53,319 cells, 8,133 um2 of standard cells and 28,500 um2 of macros. The floorplan script sized the core at 54% of that, so the outline is 291.3 x 233.0 um (the plan's estimate was about 289 x 231 um). The figures are estimates, because the SRAM timing views are typical only and the wires are estimated from the placement, with ideal clocks.

Floorplan
---------

The macro row and strips came out as below. Every number is derived in the floorplan script from the outline and the macro LEF sizes.

======================  ==========================
item                    size (um)
======================  ==========================
core                    291.28 x 233.01
front end (west)        46.76
channels c0 to c3       20.01, 15.04, 20.01, 15.04
east strip              11.69
north and south strips  33.19, 33.22
======================  ==========================

.. image:: prach_fe_place.png
   :alt: placement density of the first RTL placement, with the buffer row across the middle and the delay lines in the south-west corner

``make check-floorplan`` passed all 22 of its checks on the placed design, among them the outline's 54.0% and aspect 1.250, keep-outs, pin edges, macro orientation, M8/M9 supply pins and mesh, scan share (12,617 of 12,617 flops) and the chains (seven of 1,777 to 1,779 flops on ``core_clk`` and one of 175 on ``ring_clk``). ``make check-floorplan-selftest`` found each of its five planted faults. All 624 sliced registers were at their sites after detailed placement.

Timing
------

In the first run the worst path was ``scan_in[7]`` into the ring chain, at -823 ps, and its last flop to ``scan_out[7]`` at -572 ps. Chain 7 is the ring-clock chain, but the constraints timed every scan port against the core clock. The constraints now time ``scan_in[7]`` and ``scan_out[7]`` against ``ring_clk``, and the rerun from global placement gave these figures.

==================  ===========  ===========
figure              first run    rerun
==================  ===========  ===========
setup WNS (SS)      -823.3 ps    -9.3 ps
setup TNS (SS)      -1414.8 ps   -13.5 ps
hold WNS            -16.3 ps     -16.3 ps
cells (no taps)     55,493       55,537
cell area           9,292 um2    9,291 um2
utilization         56.1%        56.1%
==================  ===========  ===========

The target at placement is a worst setup slack no worse than about -45 ps, so this run meets it. Only two endpoints fail, both in the engine's butterfly rounding:

.. code-block:: text

   slack_ps   depth  startpoint                                              endpoint
   -9.3       23     g_engine[0].u_engine/u_butterfly/slow_e_i[2]$_DFF_P_/QN  .../u_butterfly/round_i[31]$_DFF_P_/D
   -4.2       23     g_engine[0].u_engine/u_butterfly/slow_e_i[2]$_DFF_P_/QN  .../u_butterfly/round_i[30]$_DFF_P_/D
   28.4       27     u_nco_mixer/q_carry_3[0]$_DFF_P_/QN                      u_nco_mixer/out_q[17]$_DFF_P_/D

The sliced registers cost no time. The tightest slice group is the engine's write data into the buffers (88.7 ps of setup slack), and every read capture has over 340 ps.

The hold figure is ideal-clock and pre-repair. Its worst paths are the delay lines' write registers straight into the macro pins, which need 50 ps of hold, and they get the delay cells that the channels keep room for at the clock-tree stage.

Early sign-off on the first run's placed DEF gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.

What was not run: routing, the clock tree, hold repair and the full sign-off. The RTL was a working copy that had not all landed yet, so the run must be repeated on the committed netlist.
