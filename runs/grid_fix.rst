Power grid fix for the DRC of the first sign-off
================================================

The first whole sign-off (see the run record of the first whole sign-off)
failed its DRC on two rules, both broken by the power grid's via stacks from
the M6 straps straight up to the M9 straps. A stack leaves an M7 pad as wide
as the M9 strap above it, 1.6 um against M7's horizontal limit of 640 nm, and
pdngen spaced its V6 cuts 34 nm apart against 45 nm.

We now put an M7 strap 0.544 um wide under each M9 strap (same 10.8 um pitch,
centred on it), join M6 to M7 with a V6 cut pitch of 78 nm, and join M7 to M8
and M9 above at the grid's 114 nm. The M7 straps take about 10% of M7's
vertical tracks. The layout was rebuilt from the floorplan on.

==========================  =====================  =====================
figure                      grid of the first run  grid with M7 straps
==========================  =====================  =====================
M7.W.2 markers (sampled)    358                    0
V6.S.1-2-3 markers          3,904                  0
router markers              0                      0
setup WNS at SS (flow)      +41.7 ps               +41.4 ps
hold WNS at FF (flow)       +3.5 ps                +2.7 ps
cells without taps (ECO)    46,995                 47,015
==========================  =====================  =====================

The DRC figures come from the sign-off's drc check on both databases, which
runs the deck on the same 140 of the 696 windows. On the new database it
reported only that the two pending rows had nothing left under them, so the
rows were removed. The slack, clock, electrical and layout checks were run
again on the new database (see below). The whole sign-off, with its gate-level
simulation, LVS, mutants and the rest, has not been run on it yet.

Checks on the new database
--------------------------

================  ==================================================
check             result
================  ==================================================
placement         4 of 4
grid              7 of 7
macros            11 of 11
electrical        13 of 13
slack             36 of 36: setup +48.6 ps at SS, hold +2.1 ps at FF
                  (both modes), shift setup +2,231 ps
power             4 of 4
clocks            16 of 16
routing, ir       not finished: the run was stopped at the end of the
                  session, after 18 minutes; the router itself reports
                  no marker
================  ==================================================

Hold at FF fell from +2.5 to +2.1 ps with the new grid. The whole sign-off,
the routing and IR checks, and the hand-off views have still to be run on this
database.
