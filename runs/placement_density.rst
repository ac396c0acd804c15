Placement of the committed RTL: density and the output unit
===========================================================

We placed the RTL as committed, synthesized with the team's script (50,817 cells, 7,949 um2 of standard cells). The floorplan script sized the core at 290.6 x 232.5 um, with a front end of 46.2 um, an east strip of 11.6 um and strips of 32.9 um. The figures are estimates on placement wires with ideal clocks, and the SRAM views are typical only.

At the default target density of 0.62 the block meets the placement target with room to spare, and every check passes.

=============================  ===================
figure                         result
=============================  ===================
setup WNS / TNS (SS)           +2.9 ps / 0 ps
hold WNS (ideal clocks)        -16.4 ps
cells, without taps            62,560, 53,022
cell area, utilization         9,113 um2, 56.1%
static drop VDD / VSS          2.67% / 2.69%
check-floorplan                22 of 22 passed
sliced registers off site      0 of 624
early sign-off                 PARTIAL, 5 of 5 passed
=============================  ===================

The worst paths are the engine butterfly's rounding (``u_butterfly/slow_e_i`` to ``round_i``, 23 to 25 cells deep, +2.9 to +19 ps). The tightest slice group is engine 1's address register for its second pair, with 47.5 ps of setup slack at its inputs. The hold misses are the delay lines' write registers straight into the macro pins, which need 50 ps of hold and get delay cells later.

The picture shows that the placer packs the south strip, the front end and the port channels, and leaves most of the north strip empty. We tried two ways of spreading it, with a trial global route (not yet a stage of the flow) on each result.

=============================  ==============  ==============  ==================
target                         setup WNS       route wire      tightest gcell
=============================  ==============  ==============  ==================
density 0.62 (kept)            +2.9 ps         537,581 um      113% (channel c1)
density 0.50                   -3.5 ps         568,272 um      97%
=============================  ==============  ==============  ==================

Both routed globally without overflow, and at 0.62 only 0.2% of the die is over what detailed routing can fill, at the write-data pins in channel c1. We keep 0.62 because it is 6 ps faster with 5% less wire. The second way, a partial blockage of 70% over each channel to keep room for the hold cells on the buffer inputs, was refused by the placement check, because the taps and sliced registers are fixed inside it. A soft blockage would move the bank muxes out of the channels, away from the read pins.

The placer also leaves ``bin_out`` near engine 1 (x from 83 to 210 um) rather than in the east strip that the plan gives it. We tried holding its 1,747 cells to the east strip with an inclusive region.

=============================  ==================  ==================
figure                         placer's choice     held to east strip
=============================  ==================  ==================
setup WNS                      +2.9 ps             -1.0 ps
slack to ``m_axis_*``          +114 ps             +88 ps
slack from ``m_axis_tready``   +102 ps             +57 ps
route wire, tightest gcell     537,581 um, 113%    546,173 um, 99%
=============================  ==================  ==================

The output flops gain nothing by standing at the pins, because the bins come from the engines and the FIFO then stretches along an 11 um strip. We leave ``bin_out`` to the placer, and the east strip holds taps, repair buffers and the logic that the placer puts there.

What was not run: the clock tree, hold repair, detailed routing and the full sign-off. Channel c1 should be watched when hold repair adds its delay cells there.

.. image:: prach_fe_place.png
   :alt: placement density, with the buffer row across the middle and the delay lines in the south-west corner
