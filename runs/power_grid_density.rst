Power grid density from the first static drop estimate
======================================================

The placement stage now ends with a static IR drop estimate on the placed RTL (53,319 cells). It takes an activity of 0.2 at the inputs, propagated through the logic, with ideal clocks, and the supply pins on every M9 strap, as sign-off feeds them. That gives 100 mW at SS, of which 32 mW is in the macros' own models. The clock tree will add to this, and the sign-off run takes the activity of the testbench's workload instead, so the figures are estimates.

With the grid as first written (the platform's M5 and M6 straps at 5.4 um, M8 and M9 at 21.6 um) the worst drop was 7.7% on VDD and 7.8% on VSS, against the 3% limit. The worst cells were in the NCO and mixer in the north of the front end, where the placement is densest. Trials on the same placement showed where the resistance lies.

==========================================  ==========  ==========
grid change (each on the one before)        VDD drop    VSS drop
==========================================  ==========  ==========
as first written                            7.65%       7.78%
M9 at 10.8 um                               6.21%
M5 at 2.7 um, M9 at 10.8 um                 3.47%
M5 at 1.8 um, M9 at 10.8 um                 2.57%       3.95%
M8 pair moved between the M6 pairs          2.57%       2.50%
==========================================  ==========  ==========

Most of the drop is in the M1 and M2 rails and their stacked vias up to M5, so the M5 pitch matters most. We now run M5 straps at 1.8 um, which takes about 17% of the M5 tracks (7% before), and M9 at 10.8 um.

Two faults of the first grid showed up on the way. M8 and M9 straps 1.6 um wide stood 0.4 um apart, but the technology's spacing table asks for 1.0 um between such wide wires over a run of 1.8 um or more, so the pairs now have 1.0 um. And the VSS drop stayed at 3.95% because the M8 VDD strap covered the VSS M6 strap beside it, which cost VSS a third of its M6 to M9 vias (594 against 864 for VDD). The M8 pair now sits between two M6 pairs (offset 1.3 um), and both nets have the same via count.

Setup timing did not change (-9.3 ps WNS), because the placement does not see the straps. ``make check-floorplan`` passed, with every macro's supply pins reaching both nets.

What was not checked: the grid's vias against the DRC deck (only at sign-off), current density, and the drop with the clock tree and the workload's activity.
