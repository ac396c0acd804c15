Spare cells
===========

The block now carries 480 spare gates and 30 spare flops for metal-only ECOs,
in 60 clusters with a tie cell each (integration notes, section Spare cells).
A stage of their own places them between the stitch stage and detailed
placement. This record covers the layout built with them on commit
``79f65ad``, the checks run on it, and a layout built the same way without
them.

Both layouts ran from synthesis through the ECO on the same netlist, with the
flow's own thread counts. The clock tree script of the branch's base
(``892bf33``) stops on the clock gates that now drive the SRAMs' clock pins,
with "no leaf of the u_dline_0/_001_ tree for u_dline_0/u_macro". It stops
the same way on a placement without spares. Both layouts therefore took their
tree from a copy of the script that leaves each macro whose clock pin a clock
gate drives on that gate's net, and moves only the others to a buffer of
their own. That copy is not committed, because the tree script is being
reworked for the gated SRAM clocks. Every figure from the tree on rests on it
and must be taken again with the reworked script.

================================  ================  ================
figure (flow's own extraction)    without spares    with spares
================================  ================  ================
cells without taps, placement     41,468            42,038
cells without taps, ECO           47,434            49,236
cell area, ECO                    8,109.2 um2       8,211.4 um2
hold buffers behind the tree      3,950             5,055
setup WNS at SS, ECO              +58.9 ps          +54.7 ps
hold WNS at SS, ECO               +20.4 ps          +14.8 ps
hold WNS at FF, ECO               +8.1 ps           +8.0 ps
static drop estimate, placement   3.57% VDD         3.57% VDD
================================  ================  ================

The spares themselves take 62 um2 of the 102 um2 added. The layout with them
also holds 1,232 more cells than the 570 spares, most of them hold buffers
from the repair behind the tree, which found 2,946 ends short of the margin
against 2,645. The spares only displace cells in legalization, so the tree and
the repair start from a slightly different placement. We have not told whether
they cost that many hold buffers every time or whether this is the scatter of
one pair of runs.

Checks
------

All of these ran on the layout with spares, the equivalence proof and the
scan shift on its placed netlist. The sign-off runs are in ``build/so_check``
and ``build/so_logic``.

===============================  =================================================
check                            result
===============================  =================================================
``check-floorplan``              23 of 23, 8 chains, 30 spare flops on none
``check-floorplan-selftest``     fails on every planted fault
``check-slices`` and self-test   624 of 624 at their sites, the moved one found
``check-vt`` and self-test       SLVT 5.9%, the DEF over the limit fails
``equivalence-layout``           equal, with the spares in the netlist
``scan-shift``                   8 chains, 0 mismatches, 4 synchronizer stages
``layout-report``                570 of 570 spares, none removed, resized or
                                 floating
``layout-report-selftest``       fails on a spare removed, one resized and one
                                 with its input cut
``views-check``                  every view, 624 sliced registers, 570 spares
``views-check-selftest``         fails on every faulty view and map
sign-off, six checks             placement 4, routing 6, slack 36, electrical 13,
                                 constrained 19, clocks 16 items, all passed
sign-off, two more               structure 6, equiv 6 items, all passed
===============================  =================================================

The spares stage's list and the views' map of the ECO database agree line
for line (compared with diff), so no spare moved or turned on the way.

Sign-off's slack check read setup +64.9 ps at SS and hold +6.3 ps at FF, on
an SRAM address input, and +17.2 ps at SS. The views check's own session at
SS, which is not judged, read hold -6.2 ps from ``scan_in[4]`` to the first
flop of chain 4, where the release's views read +12.2 ps.

A spare flop's clock pin is tied low, so it is a register without a clock.
Sign-off lists the 30 spare flops' clock pins in its register table apart
from the clocked ones, as constant, and counts none of them against a check:
``clocks`` found 11,012 clock pins on the tree (the 11,002 flops and ten
macros), and ``constrained`` reported no register clock pin without a clock,
no unconstrained endpoint and no register clocked in no mode. ``structure``
reported no unlisted constant output or unread input, and ``equiv`` proved
the next states of 11,012 registers and the clocks of 11,002, counts
that leave the spare flops out.

Not run: the whole sign-off, ``check-clock`` (the clock report is being
reworked together with the tree), and the sign-off subsets on the layout
without spares.
