Release 1.3
===========

Release 1.3 is commit ``92cd0d1``. It is a new layout of the block from the
RTL, with the function, register map, outline, pins and limits of release 1.2.
ECO 1's change (SAT_HELD at 0x0D and REVISION at 0x0E) is now in ``rtl/`` and
comes as synthesized cells, so all 570 spare cells are free again. The hold
repair was cut at its cause: the scan chains are ordered again on the clock
tree, the routed stages are timed on the sign-off's own extraction with a hold
margin of 11 ps, and the hold repair may use the kit's delay cells. The views'
SPEF is now the sign-off's extraction, and the views carry the final chain
file.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of ``92cd0d1``
with an empty build folder and the default thread counts. It rebuilt the
layout, ran every own check and the views' checks, and ended in:

.. code-block:: text

   SIGNOFF PASS prach_fe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It took 75 min 1 s. The clone's folder had no copy of the specification's
lock beside it, so the sign-off's ``lock`` check had nothing to compare and
was not applicable in this run. ``signoff lock`` in the same clone, once the
lock stood beside it, gave ``LOCK PASS``, and the release bars' run compared
it in full.

``signoff run signoff/prach_fe.toml --release -j 8 --out
build/signoff/release`` then ran on the same build, beside the two DRC draws
below, and ended in:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 55 min 23 s. The final DEF has MD5 ``aeecf74d409c3f3ae0b2dba1681c4dc8``,
the same as the flow's in the working build, whose own reports this record
also quotes.

The own checks of the run, in its order:

==========================================  =====================================================
check                                       result
==========================================  =====================================================
SAT read bench on faulty ring nodes         every faulty copy caught
``equivalence-final``                       934 of 934 compare points proved
``check-clock`` and its self-test           pass, every planted fault found at both corners
``layout-report`` and its self-test         pass, 1,319 hold cells and 99.1 um2 within targets
``check-slices``                            624 of 624 at their sites
``check-vt``                                SLVT 5.0% (limit 28%)
``scan-shift`` with the reordered chains    8 chains, 0 mismatches, 4 synchronizer stages
``xcheck``                                  pass
``views`` and ``views-check``               pass, port paths within 0.001 ps of the sign-off
==========================================  =====================================================

Hold cells by class, before and after
-------------------------------------

Release 1.2 from the run record Hold cells of the release 1.2 layout by
cause, release 1.3 from ``make hold-report`` on the release database:

=================  ==================  ==================
pin served         release 1.2         release 1.3
=================  ==================  ==================
scan input (SI)    7,448 (580.3 um2)   404 (23.9 um2)
flop data (D)      382 (33.9 um2)      384 (33.7 um2)
SRAM input         1,384 (114.0 um2)   513 (40.2 um2)
several or other   53 (4.6 um2)        18 (1.4 um2)
total              9,267 (732.7 um2)   1,319 (99.1 um2)
=================  ==================  ==================

=================  =====  =====
stage and mode     1.2    1.3
=================  =====  =====
post_cts, func     5,314  587
shift_hold, shift  396    354
global_route       3,313  330
eco_func           243    45
eco, shift         1      3
=================  =====  =====

The targets were 4,600 cells and 366.3 um2, half of release 1.2's. The
scan links that still carry a cell are 401 of 11,002 (420 cells, 384 of them
HB1xp67). Before repair, on the ``chain_order`` database, 10,061 links join
two flops on one leaf and 506 flops on leaves one level apart, and 52 links
are under 5 ps at FF, 293 under 10 ps and 2,753 under 14 ps. The data ends are
mostly the configuration crossing's ring to core ends in the mode ``shift``
(63 pins of ``u_cfg_sync``, four or five cells each), where the core tree
reaches its flops about 190 ps after the ring tree at SS.

The chain rule as built
-----------------------

The chains are stitched by location after global placement, as before, and
CI's floorplan check and scan shift read them there. The stage
``chain_order`` runs after the tree on every chain: it keeps the chain's flops,
its scan ports and its synchronizer pairs, walks its flops leaf by leaf down
the clock tree with the children of every branch in the mean stitched position
of their flops, and takes the flops of a leaf nearest first. A run of one
leaf's flops more than 40 um from the flop before it moves to the place
between two flops of the chain where it adds the least wire. The stage fails
on a link longer than the core's height (226.8 um), on a chain that would end
on a first synchronizer stage, and on a chain that traced back from its ports
differs from the order written. On the release layout the links take 35.3 mm
of wire against 44.9 mm as stitched, 38 links are over 40 um and the longest is
192.9 um. The hold rule for a link is its slack at FF with the derates and
without the common clock path, at least the repair margin, and the walk and
the repair meet it together.

Before and after
----------------

Release 1.2 figures are from its release run, release 1.3 figures from this
run, sign-off's slack in both modes:

==================================  =============  =============
figure                              release 1.2    release 1.3
==================================  =============  =============
setup at SS / TT / FF (ps)          84.7 / 185.0   65.2 / 168.7
                                    / 236.0        / 215.8
hold at SS / TT / FF (ps)           26.6 / 19.3    25.9 / 17.3
                                    / 13.1         / 10.8
scan shift setup at SS (ps)         1,890.5        2,097.6
core insertion SS / FF (ps)         281.1 / 181.4  279.8 / 169.5
core skew SS / FF (ps)              45.5 / 40.9    41.0 / 26.8
ring insertion SS (ps)              214.0          86.2
placed cells                        52,412         44,166
hold cells                          9,267          1,319
cell area (um2)                     8,490.0        7,865.5
wire (um)                           375,410        354,075
power at TT (mW)                    47.91          47.53
IR drop VDD / VSS                   0.38% / 0.31%  0.38% / 0.31%
DRC, LVS                            pass, pass     pass, pass
bench time (s)                      112            79
coverage, lines / branches          99.3% / 98.4%  99.3% / 98.4%
mutants, all / control              100% / 90%     100% / 90%
==================================  =============  =============

Clock figures are from ``make check-clock``. Setup at SS is 19.5 ps lower, at
``u_cic_decim/stage_ant[11]`` to ``u_cic_decim/out_i[14]`` (our own margin is
25 ps). Hold at FF is 10.8 ps, 0.8 ps above our own margin of 10 ps, on
``g_engine[0].u_engine/g_pair_0.pair_wdata_q_0[32]`` into ``u_seqbuf_0``'s
write data. Release 1.2 held its ends to 14 ps on the router's extraction; the
ECO now holds them to 11 ps on the sign-off's, within 0.7 ps of it at every
end measured (run record Hold repair at its cause). Power fell 0.38 mW, to
within the goal of 47.91 mW, and cell area by 624 um2. Placed cells dropped
under the specification's planned 50,000 because the hold cells went.

Hand-off views
--------------

The views' SPEF equals the sign-off's but for its date line, and every port
path of the views' sessions matches the sign-off within 0.001 ps at SS and FF,
against a tolerance of 1 ps. ``make views-check-selftest`` on the same layout
in the working build failed the router's own SPEF, a budget shifted by 2 ps,
a missing port path, the sign-off's helper in the SDC, and four faulty chain
files, as it must. The chain file holds 11,010 flops on eight chains, and the
check found 608 buffers and inverters between flops and no inverted link. The
pins equal release 1.2's, placed from a table generated from its DEF.

DRC
---

The whole run's ``drc`` ran the default draw of 140 of the die's 696 windows,
with no violation. Two further draws ran on the same build, each in a folder
of its own beside the release bars' run:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only drc --seed 53 -j 3 --out build/so_drc_seed53

========  =======  ==========  =======================  ======  ==========
draw      windows  violations  markers of stock rules   result  time
========  =======  ==========  =======================  ======  ==========
default   140      0           126,811 in 13 rules      PASS    in the run
seed 53   140      0           127,993 in 13 rules      PASS    35 min
seed 67   140      0           126,792 in 13 rules      PASS    34 min
========  =======  ==========  =======================  ======  ==========

``make drc-windows`` over the three folders counts 238 distinct windows of
696, so 458 windows, about 66% of the die, have not been checked on this
layout.

CI
--

``.ci/run`` on a clean clone of ``92cd0d1``, with nothing else running on
the machine, passed all 25 targets in 17 min 22 s (release 1.2: 28 targets in
23 min 48 s, with a sign-off beside them). ECO 1's three CI targets left with
its build, the unit benches and their self-tests now run side by side, and the
function checks take 12 threads, since CI runs alone:

=======================================  ===========  ===========
target                                   release 1.2  release 1.3
=======================================  ===========  ===========
unit benches                             139 s        69 s
their self-tests                         201 s        172 s
function (lock, design, bench,           517 s        395 s
coverage, mutants)
ECO 1's three targets                    151 s        gone
early sign-off on the placed DEF         121 s        150 s
everything else                          280 s        254 s
total                                    23 min 48 s  17 min 22 s
=======================================  ===========  ===========

The mutants take most of what is left. The function checks and the early
sign-off are the sign-off command's own runs, which the requirements put in
CI.

What was not run or stays open
------------------------------

- The configuration crossing in mode ``shift`` keeps four or five hold cells
  on each of 63 data ends, because the ring tree reaches its flops about
  190 ps before the core tree at SS. Delaying the ring tree was not tried.
- Hold at FF is 0.8 ps above our own 10 ps margin. The margin now rests on our
  timer matching the sign-off's extraction, which was measured on release
  1.2's layout and on this one only through the port paths.
- No seed but the first was routed and signed off among the hold experiments.
- DRC ran on 238 of the die's 696 windows (three draws), so about 66% of
  the die has not been checked by the deck.
