Clock tree, routing and the first sign-off of the layout
========================================================

This is the first run of the layout past placement, on the committed RTL with
one transform engine (39,356 synthesized cells, 41,453 placed without taps).
The outline is 284.2 x 227.3 um. The stages behind placement are the clock
tree, setup and hold repair under the functional constraints, hold repair under
the shift constraints, global route with repair, detailed route, fill and the
final database, then an ECO round for each mode. ``make route`` runs them up to
the final database and ``make eco`` adds the ECO and its GDS. From synthesis
to the ECO's GDS it took about five minutes, of which the detailed route was
21 s and the global route under 2 s.

Clock tree
----------

The tree builder was run as it stands, bounded at 40 ps of skew, with the clock
wires priced on M5 and BUFx12-class buffers (BUFx16f at the root). The SRAMs'
clock pins are taken off before it runs, since it would otherwise give them a
tree of their own clocked early. Afterwards each macro gets a buffer beside its
clock pin, of the same size as the nearest ungated leaf buffer and fed from the
same net. Hung straight on the leaf net, two macros took that leaf's slew to
106 ps and their flops 30 ps late, so we gave them buffers of their own.

The stock tree meets the limits of 350 ps insertion and 80 ps skew at both
corners, so no trunk of our own was built. ``make check-clock`` reads the late
arrivals, derate included, at every flop and macro clock pin of the ECO
database with its own extraction:

======  ========  ================  ================  ============
corner  clock     flops (ps)        macros (ps)       insertion,
                                                      skew (ps)
======  ========  ================  ================  ============
SS      core_clk  251.0 to 273.9    267.1 to 293.2    293.2, 42.2
SS      ring_clk  138.2 to 149.3                      149.3, 11.1
FF      core_clk  153.9 to 174.4    164.0 to 180.6    180.6, 26.7
FF      ring_clk  85.6 to 93.3                        93.3, 7.7
======  ========  ================  ================  ============

Sign-off gives a mean latency of 242 ps at SS, 22 ps of skew, 12.9 ps between
the port registers and the mean, and 24.9 ps of clock slew. The report fails, as
it should, on a tree whose macros are clocked from the port
(``make check-clock-selftest``: 1,731 ps insertion and 1,391 ps skew at SS).

Cells
-----

==================================  ==============  ==========
step                                without taps    with taps
==================================  ==============  ==========
placement                           41,453          50,752
clock tree                          42,130          51,429
setup and hold repair (func)        47,506          56,805
hold repair (shift)                 48,120          57,419
global route and its repair         48,185          57,484
ECO                                 48,195          57,494
==================================  ==============  ==========

Hold repair after the tree added 5,289 cells with a margin of 5 ps. A margin of
15 ps took 9,873, because 7,357 scan inputs sit within 15 ps of their hold
limit, so we kept 5 ps. About five cells went on each SRAM input, in the
channels beside the pins.

Routing
-------

Global route on M2 to M7 ended without overflow, with the tightest gcell at
84% at (21.7, 26.2) um in the front end. Channel c1 is no longer the tightest
spot. The detailed route left no marker. Its wire is 366,492 um with 500,627
vias, and nothing is on M8 or M9.

What we changed on the way
--------------------------

The first detailed route left four M4 spacing markers. Three lay between the
back-to-back buffers, which stood 28 nm apart while their obstructions, which
fill M4, want 72 nm beside them. The fourth was where the two delay lines abut.
The floorplan now keeps 72 nm between them. The front end stays at 40.12 um and
the east strip comes to 11.10 um, and ``make check-floorplan`` passes.

The first sign-off of the timing found hold misses in the shift mode (77 ends at
FF, -44 ps at the status handshake), where the ring and core clocks are timed
together, since the flow repaired hold only under the functional constraints. A
stage behind the tree now repairs hold under the shift constraints as well (614
cells). Its electrical check also found 23 scan enable pins at 355 ps of slew
against 320, because ``scan_en`` and ``scan_mode`` are constant in both modes and
the timer gave their tree no slew. Repair now lifts that case analysis for the
two ports. Three ports (``m_axis_tready``, ``s_axis_tvalid``, ``sf_strobe``)
reached logic without a buffer, and the ports are now buffered behind the tree.

The place-and-route tool's hold repair also pads ends that meet the margin. At
a margin of 0 on the global routes that cost 2,545 cells, and an ECO for five
failing ends took 1,858. A hook in ``tools/`` limits it to the ends that miss,
and the same ECO then took seven cells.

Our own slack after extraction first showed 90 ps of clock latency at FF. The
timer takes an extraction only through SPEF, so the final stage now reads it
back for each corner.

Sign-off
--------

The routed database still missed hold at FF on our extraction, by up to 2.8 ps
at three ends (two write inputs of ``u_seqbuf_5`` and a butterfly register), so
the ECO was run with a margin of 2 ps: ten hold cells on seven ends in the
functional round and none in the shift round, with 16 nets routed again and no
marker.

==================  ==================  ==================
figure              first sign-off      after the fixes
==================  ==================  ==================
setup WNS SS / FF   +82.4 / +245.5 ps   +42.2 / +238.1 ps
setup TNS           0                   0
hold WNS SS / FF    -5.7 / -6.2 ps      +9.7 / +0.2 ps
hold, shift mode    -44.4 ps, 77 ends   +0.2 ps
electrical          13 of 13            13 of 13
slack               30 of 36            36 of 36
clocks              16 of 16            16 of 16
==================  ==================  ==================

The first sign-off ran on a layout without the shift repair, and its
electrical check passed because the scan enable tree and the port buffers
happened to come out well there. With the fixes, slack, clocks and electrical
pass, and so do placement (4 of 4), macros (11 of 11), grid (7 of 7) and
routing (6 of 6, no router marker, no open or short). The antenna check is not
applicable, since the kit has no antenna rules.

We then read sign-off's own parasitics of the ECO database back into the ECO
script (``make eco-signoff``). It timed hold at FF at +0.7 ps and setup at SS
at +41.5 ps, against sign-off's +0.2 and +42.2, and added four hold cells on
three ends under its 2 ps margin (+3.1 ps on our extraction). That database
(``build/flow/eco_signoff``) was not run through sign-off, so the DEF and GDS
handed to sign-off stay those of ``build/flow/eco``.

What was not checked
--------------------

Hold at FF has only 0.2 ps to spare at sign-off, on an SRAM write input, so a
later change of the layout can take it below zero. The DRC and LVS decks, power
and IR drop were not run. The static drop estimated at placement is 2.98% on VDD
against the 3% limit, before the clock tree, so ir should be run next. The
routed netlist (``build/flow/eco/prach_fe.v``) was not checked for equivalence or
simulated. The flow repairs at SS and FF only, while sign-off also times TT,
which passed.

.. image:: prach_fe_route.png
   :alt: routed layout, with the buffer row across the middle and the delay lines in the south-west corner
