Rejected commits and the second whole sign-off
==============================================

A second reading of the plan (design review R14 to R18) found that a COMMIT
written while a commit was in flight was remembered and started later, copying
the shadow registers as they were by then. Software that had meanwhile written
part of a third set would get a mixture that was never committed. That is a
reason to change the frozen RTL: ``cfg_ring`` now rejects such a COMMIT,
leaves staging and the handshake alone, and sets STATUS bit 2 until a COMMIT
is accepted or the ring is reset. The interface specification states the rule,
and nothing else in the RTL changed.

The configuration unit test checks the new rule (319 checks in each of its two
clock phasings) and fails 19 of them against the ring node of the frozen RTL.
The testbench's ``ring_reset`` run writes a second COMMIT during c0's commit
and fails with five errors against the old node.

Layout
------

Synthesis gave 39,420 cells against 39,346 before, so the layout was rebuilt
from the netlist on, inside the outline fixed at RTL freeze. Two runs were
needed. The first, with the ECO mending hold to 2 ps, passed the whole
sign-off with hold at FF only 0.8 ps, on the write data of ``u_seqbuf_4``,
where our own extraction read 2.8 ps. The ECO now mends hold to 8 ps, which
cost 573 cells and nothing in setup. The flow repeats exactly: the second
layout, built once in a scratch folder and once in place, gave identical DEFs.

==============================  ===================  ===================
figure                          ECO margin 2 ps      ECO margin 8 ps
==============================  ===================  ===================
cells without taps and fill     47,590               48,163
cell area                       8,070.3 um2          8,112.2 um2
setup WNS at SS (flow)          +51.2 ps             +51.2 ps
hold WNS at FF (flow)           +2.8 ps              +8.0 ps
setup slack at SS (sign-off)    +57.2 ps             +57.2 ps
hold slack at FF (sign-off)     +0.8 ps              +5.1 ps
hold slack at TT (sign-off)     +7.3 ps              +11.9 ps
verdict                         SIGNOFF PASS         SIGNOFF PASS
==============================  ===================  ===================

The rebuild also showed a fault in the make rules. A stage wrote its DEF
beside its database through a rule without a recipe, so make kept the DEF's
old time and left the previous layout's GDS in place. The first ECO of this
rebuild came out with a new DEF and an old GDS. A one-line recipe now makes
make read the DEF's time again.

Whole sign-off
--------------

The second layout (commit ``b516e19``) passed the whole sign-off on twelve
cores in 53 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1932 s
   PASS  drc          3 of 3 items passed, 2842 s
         note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS prach_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ===================================================================
check          result
=============  ===================================================================
function       design 14/14, bench 15/15, coverage 99.3% lines and 98.5% branches,
               mutants 30/30 and 18/20 in control, gatesim 22/22
logic          size, structure, equiv 6/6, rtl 7/7, crossings 6/6
timing         slack 36/36, clocks 16/16, electrical 13/13, sdc 21/21,
               constrained 19/19, exceptions 3/3, corners 11/11, parasitics 3/3
layout         placement 4/4, macros 11/11, grid 7/7, routing 6/6, power 4/4,
               ir 2/2; antenna not applicable
decks          lvs 7/7, drc 3/3
project        lock 2/2, goals 1/1
=============  ===================================================================

==================================  ==================  ==================
figure                              SS                  FF
==================================  ==================  ==================
setup slack, mode func              +57.2 ps            +219.9 ps
hold slack, modes func and shift    +16.9 ps            +5.1 ps
setup slack, mode shift             +2,170 ps
mean clock arrival, core_clk        252 ps              153 ps
==================================  ==================  ==================

The worst hold path at FF runs from a pair address register to
``u_seqbuf_6``'s address input. The block draws 77.9 mW on the workload run
at TT, and its static drop is 3.75 mV (0.54%) on VDD and 3.07 mV (0.44%) on
VSS, at ``u_dline_0``, with the block fed at every M9 strap. The drop is
higher than the 0.29% of the first sign-off because that run's grid had no M7
straps and its via stacks joined M6 to M9 directly. The figures are in
``runs/signoff.csv``, written by this run.

The project's own checks on the same database all pass: clock insertion
297.2 ps at SS and 183.0 ps at FF with skew 36.7 and 25.7 ps, 624 sliced
registers on their sites, SLVT 5.2% of 48,163 cells, every scan chain shifts,
the four-state check after reset, the floorplan check with a tap in each of
the 3,950 row segments, and the view checks.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` on a clean checkout of ``72d64c6``, with an empty build
folder, rebuilt the netlist and the layout (the same DEF byte for byte), ran
the own checks and the views, and ended in ``SIGNOFF PASS`` in 78 minutes.
Its ``record`` check found all 14 figures equal to those in
``runs/signoff.csv``. The test command, ``.ci/run``, passed its 22 targets on
another clean checkout of the same commit in 25 minutes.

What was not checked
--------------------

The DRC deck ran on 140 of the 696 windows. The testbench's runs took 160 s
of the sign-off's time together, against the 40 s aimed at. The SRAMs have
a typical timing view only, so their paths are estimates.
