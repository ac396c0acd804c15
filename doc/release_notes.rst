PRACH receive front end: release notes
======================================

Each release of ``prach_fe`` is one commit, from which its layout and hand-off
views are rebuilt with ``make signoff``. The newest release comes first. Every
release run below started from a clean checkout with an empty build folder,
and its full figures are in the run record named at the end of its section.

Release 1.5
-----------

Release 1.5 is commit ``3ac2f18``. It builds the block of release 1.4 a
second time, as a derivative on the compact outline of the cost-down chip
(288.900 x 202.500 um, 58,502.3 um2, specification limit 58,503 um2), with the
same RTL, function, register map, constraints, port budgets and 800 ps grade.
``OUTLINE=compact`` selects it for every make target, it builds in
``build/compact``, and its own configuration (``prach_fe_compact``) signs it
off against its own specification limits. The released outline stays the
default build, and its final DEF is release 1.4's to the byte.

What differs between the outlines is one table of settings, by stage
(``flow/outlines.tcl``): the die, the buffer row at the core's north edge,
pins placed by interface within spans, the M8 pairs centred on the shorter
core, the scan-link limit, and the floorplan check's targets. The spares stage
skips a strip lower than a row, the chain order stage moves a run before a
link over the limit, the DRC window count reads the die from the DEF, and the
views go to each outline's own folder with a pin table. CI takes the
derivative through placement, its floorplan check with a self-test for each
outline, and the sign-off's early check. The README is short again, and the
history of releases 1.0 to 1.4 moved here.

=====================================  ==================  ==================
figure                                 released            compact
=====================================  ==================  ==================
setup at SS / TT / FF (ps)             35.2 / 117.1 /      47.1 / 123.6 /
                                       159.5               159.9
hold at SS / FF (ps)                   29.8 / 11.0         28.9 / 10.7
core insertion / skew at SS (ps)       302.7 / 52.8        318.0 / 62.3
placed cells, hold cells               44,629, 1,361       44,453, 1,259
cell area (um2), power at TT (mW)      7,830.1, 49.58      7,917.6, 49.92
IR drop VDD                            0.41%               0.51%
DRC windows checked                    324 of 696          206 of 609
=====================================  ==================  ==================

Both outlines ended in ``SIGNOFF PASS`` in ``make signoff`` on a clean
checkout (run records Release 1.5 and Compact outline).

Release 1.4
-----------

Release 1.4 is commit ``22abef7``, the 1.25 GHz grade. It keeps release 1.3's
RTL, function, register map, outline, pins and specification limits, and is
built and signed off with the core clock at 800 ps in mode ``func``.

The period is set in ``design.json`` alone. ``constraints/func.sdc`` is
generated from its template at that period (``make sdc``, checked in CI by
``make sdc-check``), so the crossing and reset bounds follow it and the test
ports take 40% of it. The port budgets stay in picoseconds as the
specification gives them, so the block's own share of each core port path is
89 ps smaller than at 889 ps. The specification allows periods up to 889 ps,
and the grade is a goal of our own configuration (``period_ns`` at most
0.800).

The RTL stays as release 1.3 left it. To decide that, the setup paths of
release 1.3's RTL at 800 ps were tabled by class on three placement seeds. Release 1.3's
own layout, built at 889 ps, misses 800 ps by 23.8 ps at the CIC's last comb
stage. Built at 800 ps, the same RTL has no failing class after the tree or
at global route, and all three routed seeds passed the sign-off's timing
(+35.2, +42.1 and +23.7 ps of setup at SS). The two changes tried (a
registered comb select in the CIC and a two-entry output stage behind TREADY)
were not kept.

=======================================  ==============================================
run                                      result
=======================================  ==============================================
``make signoff SIGNOFF_FLAGS=--record``  ``SIGNOFF PASS``, 28 checks passed, 6 not
                                         applicable, 72 min, setup +35.2 ps at SS,
                                         hold +11.0 ps at FF
release bars, same build                 29 checks passed, the specification's lock and
                                         the recorded figures among them
``make grade-timing`` at 889 ps          setup +124.2 ps at SS, over our own margin of
                                         25 ps for the 1.125 GHz part
DRC on six further draws                 no violation (seven draws in all, 324 of 696
                                         windows, 47%)
``.ci/run``                              27 of 27 targets in 18 min 39 s
=======================================  ==============================================

The release run had the specification's lock beside it. The records are run
records Release 1.4 (with release 1.3's figures beside release 1.4's) and
Setup paths of release 1.3's RTL at 800 ps, by class.

Release 1.3
-----------

Release 1.3 is commit ``92cd0d1``, the 1.125 GHz part (889 ps). It is a new
layout of the block, with the function, register map, outline, pins and limits
of release 1.2. ECO 1's change (SAT_HELD and REVISION) is now in the RTL and
synthesized, so all 570 spare cells are free again.

The release cuts the hold repair at its cause. Release 1.2 carried 9,267 hold
cells, most of them on scan links between flops under different clock gates,
stitched before the clock tree stood. The chains are now ordered again on the
built tree. The routed stages are timed on the sign-off's own extraction, so
the hold margin over the 10 ps uncertainty falls from 14 to 11 ps with nothing
given away, and the hold repair may use the kit's delay cells.

===========================  ===============  ==============
figure                       release 1.2      release 1.3
===========================  ===============  ==============
hold cells                   9,267            1,319
hold cell area               732.7 um2        99.1 um2
===========================  ===============  ==============

The layout has 7,865.5 um2 of cell area and takes 47.5 mW at TT, both under
release 1.2's. The hand-off views' SPEF is now the sign-off's extraction, and
the views carry the final chain file. The pins stand where release 1.2 put
them.

``make signoff SIGNOFF_FLAGS=--record`` ended in ``SIGNOFF PASS`` (27 checks
passed, 7 not applicable) in 75 minutes. The lock was among the checks not
applicable, since the clone had no copy of it beside it. The same build passed
the release bars (29 checks passed, the specification's lock and the recorded
figures among them), and DRC ran on two further draws of windows with no
violation. ``.ci/run`` passed all 25 targets in 17 minutes. The records are
run records Release 1.3, Hold cells of the release 1.2 layout by cause, Hold
repair at its cause (the changes tried on three placement seeds) and Hand-off
SPEF and scan chains.

Release 1.2
-----------

Release 1.2 is commit ``e709659``, the layout of release 1.1 with one
metal-only ECO. Every cell keeps its site and master, 65 spare cells (8 flops
and 57 gates) take new logic, and only metal and vias changed (129 nets routed
again).

The ECO adds two read-only ring registers. SAT_HELD (0x0D) returns the high
byte of SAT as it was at the last SAT_LO read, so that SAT_LO and then
SAT_HELD give one consistent count. REVISION (0x0E) reads 0x01. The
interface (PRACH receive front end: interface, Reading SAT) describes the
read. The hand-off views now carry an SDC for each corner, with every port
budget as a number, and ``make views-check`` compares every port path with
the sign-off.

At release 1.2 the RTL, testbench and layout scripts stayed as at release
1.1. The change and its tests were patches applied to a copy, and the ECO was
a scripted stage on the rebuilt release 1.1 database, checked against the MD5
of its DEF, with a sign-off configuration of its own that held every cell's
site and master. ``make signoff`` rebuilt release 1.1's layout, built the ECO,
ran every own check on the ECO database and the views, and ended in
``SIGNOFF PASS`` (29 checks passed, 5 not applicable) in 98 minutes. The same
build passed the release bars (30 checks passed, the recorded figures among
them). ``.ci/run`` passed all 28 targets in 24 minutes. The records are run
records Release 1.2, SAT read test of ECO 1 (the test that failed before the
change) and ECO 1 layout.

After release 1.2 the ECO's patches were applied to ``rtl/``, ``tb/`` and the
unit tests, and the ECO's own build (its patches, stage, configuration and
proof targets) left the head, since its base can no longer be rebuilt there.
Release 1.2 builds from ``e709659``, and release 1.3 replaces its layout.

Release 1.1
-----------

Release 1.1 is commit ``b45f6a5``, with the function, outline, pins and limits
of release 1.0. The release is about power. The workload at TT takes 47.9 mW,
down from 77.9 mW, because each SRAM and the FIFOs of the capture unit and
``bin_out`` are clocked only when they are written or read (run record Power
baseline of release 1.0 gives the split that led there). Hold keeps 10 ps at
sign-off at both corners in both modes, for a top that times the block flat.
``make equivalence-final`` proves the routed netlist against the RTL, and 570
spare cells (480 gates in 60 clusters and 30 flops) are ready for metal-only
ECOs, listed in the hand-off views.

``make signoff`` rebuilt the layout, proved the final netlist and ended in
``SIGNOFF PASS`` (28 checks passed, 6 not applicable), with every own check
and the views' checks passing. The same build passed the release bars.
``.ci/run`` passed all 25 targets. The record is run record Release 1.1.

Release 1.0
-----------

Release 1.0 is commit ``84b7d14``. ``make signoff`` rebuilt the layout and
ended in ``SIGNOFF PASS`` (29 checks passed, 5 not applicable), with every own
check and the views' checks passing. The same build passed the release bars.
``.ci/run`` passed all 22 targets. The record is run record Release 1.0.

Closed for the release: the drain is timed from the sequence's last sample,
with the filter chain's group delay derived in the specification. The
specification describes the one engine's placement and the clock tree as
built. The hand-off views carry the map of the sliced registers, and the
views check reads it back. The specification's limits hold the outline's
area.

RTL changes since the freeze
----------------------------

The RTL was frozen at commit ``d72baf2``. From there on, a change of the RTL
needs a reason from a report, a review or a failing test, recorded in
``runs/``. Three changes followed in ``rtl/``, then ECO 1's patch, which left
``rtl/`` as it was, and then the same patch in ``rtl/`` for release 1.3.
Release 1.4 changes nothing in ``rtl/``, because no path class fails at
800 ps on any of three placement seeds. After release 1.5 two faults were
mended in ``rtl/``, and both outlines were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - commit
     - change
     - reason
   * - ``95f7abb``
     - A COMMIT written while a commit is in flight is rejected and flagged
       in STATUS bit 2.
     - Design review R17 (run record Rejected commits and the second whole
       sign-off)
   * - ``892bf33``
     - Each SRAM is clocked through its own gate, enabled by its registered
       chip enable.
     - run record Power baseline of release 1.0
   * - ``bbe2bc3``
     - The FIFO entries of ``seq_capture`` and ``bin_out`` are clocked
       through a gate enabled by the write.
     - the same power record
   * - ``7300fce`` (ECO 1's patch at ``e709659``)
     - A SAT_LO read holds SAT's high byte for the new register SAT_HELD
       (0x0D), and REVISION (0x0E) reads 0x01. SAT_LO and SAT_HI are
       unchanged.
     - Design review R29, a torn SAT read, shown by the unit test that fails
       on release 1.1 (run record SAT read test of ECO 1)
   * - ``021e0c9`` (ECO 1 in ``rtl/``)
     - The same change, taken from ECO 1's patch into ``rtl/``, ``tb/`` and
       the unit tests. The register map stays as in release 1.2, so REVISION
       reads 0x01.
     - Design review R29 (ECO 1). A new layout is built from the RTL, so the
       patch has no base left to apply to.
   * - ``cdbc500``
     - An antenna claims its region with its first write, and the busy check
       is made there rather than at the opening strobe.
     - Design review R63, two or three antennas of every second occasion lost
       with a long format in every subframe (run ``consecutive``, run record
       Region check at the first write and the status copy after a ring reset)
   * - ``5650c7e``
     - The ring holds the status acknowledge high during a ring reset.
     - Design review R64, a stale status copy after power-up or a ring reset
       alone (unit bench ``status_reset_tb``, the same run record)
