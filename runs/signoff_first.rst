First whole sign-off
====================

This is the first run of the whole sign-off command on the block, on the
routed database after the ECO (``build/flow/eco``), with the frozen RTL and
the outline fixed at RTL freeze (die 288.900 x 231.120 um). It ran on ten
cores in 50 minutes and ended in ``SIGNOFF FAIL``: 27 checks passed, one
failed (drc), and six had nothing to judge. The figures are in
``runs/signoff.csv``, written by this run.

An earlier whole run on the previous die (288.522 x 231.660 um, 1.2454 wide
for high) was stopped after its timing, layout, LVS and power checks had
passed, because the die was not exactly 1.25 times as wide as high. The
floorplan now sizes the die to 1.25 and fits the core inside it at 54%, and
the layout was rebuilt before this run.

Results
-------

=============  ===================================================================
check          result
=============  ===================================================================
function       design 14/14, bench 15/15, coverage 99.3% lines and 98.5% branches,
               mutants 30/30 and 18/20 in control, gatesim 22/22
logic          size, structure, equiv 6/6, rtl 7/7, crossings 6/6
timing         slack 36/36, clocks 16/16, electrical 13/13, sdc 21/21,
               constrained 19/19, exceptions 3/3, corners 11/11, parasitics 3/3
layout         placement 4/4, macros 11/11, grid 7/7, routing 6/6 (no router
               marker), power 4/4, ir 2/2; antenna not applicable
decks          lvs 7/7; drc 3/5, failed
project        lock 2/2, goals 1/1
=============  ===================================================================

==================================  ==================  ==================
figure                              SS                  FF
==================================  ==================  ==================
setup slack, mode func              +48.8 ps            +217.1 ps
hold slack, modes func and shift    +18.9 ps            +2.5 ps
setup slack, mode shift             +2,225 ps           +2,433 ps
mean clock arrival, core_clk        254 ps              156 ps
==================================  ==================  ==================

Clock skew at the registers is 19.7 ps and the clock slew at TT 30.2 ps. The
block draws 77.4 mW on the workload run, 59.4 mW of it in the SRAMs at the
specification's assumed figures, and its static drop is 2.1 mV (0.29%) with
the block fed at every M9 strap. The placed cell count is 46,995 without taps
and fill.

The failure
-----------

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2974 s
        fail rule/M7.W.2: 358 of 'Max. horizontal width of M7 : 640nm' at (198.56, 94.47) ...
        fail rule/V6.S.1-2-3: 3904 of 'Min. spacing between V6 : 45nm' at (190.84, 94.97) ...
        note: the deck ran on 140 of the die's 696 windows; --seed draws others

Both rules are broken by the power grid, not by signal wires. The grid ties
the M6 straps straight to M9, and the via stack leaves an M7 pad as wide as the
M9 strap (1.6 um), while M7 allows 640 nm at most. The same stack puts V6 cuts
34 nm apart against the 45 nm the deck wants. The fix is in the grid script:
M7 straps of at most 0.544 um with the M6 to M7 connection at its own wider
cut pitch, or narrower M9 straps over the stack. Either changes the tracks that
M7 signals have, so the layout and the whole sign-off must be run again. It
stands in ``signoff/pending`` until then.

What was not checked
--------------------

The DRC deck runs on a sample of 140 of the 696 windows, so the counts are of
that sample. Hold at FF is +2.5 ps, so the ECO may be needed again after the
grid fix. The testbench's runs take 118 s together against the 40 s aimed at.
