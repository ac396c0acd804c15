Release 1.4
===========

Release 1.4 is commit ``22abef7``. It is the 1.25 GHz grade of the block: the
RTL, function, register map, outline, pins and the specification's limits of
release 1.3, built and signed off with the core clock at 800 ps in mode
``func``. The period is now set in design.json alone, and
``constraints/func.sdc`` is generated from its template at that period, with
the crossing and reset bounds at one period and the test ports at 40% of it.
The specification's limit allows periods up to 889 ps, so the grade is a goal
of the project's own configuration (``period_ns`` at most 0.800). Release 1.3
(``92cd0d1``) stays the 1.125 GHz part.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of ``22abef7``
with an empty build folder, the default thread counts and the specification's
lock beside it. It rebuilt the layout, ran every own check and the views'
checks, and ended in:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prach_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 72 min 29 s. Other runs shared the machine with it (two more placement
seeds routed and timed, the two DRC draws and the slack run at 889 ps below),
so its bench time (114 s) is not comparable with release 1.3's 79 s. The final DEF has MD5 ``b2d9b8e910d85fae50994de916bd7596``,
the same as that of a working build of the same sources, on which the DRC
draws, the slack run at 889 ps and the hold report below ran. Their GDS files
differ only in the date stamps of the library and cell records.

``signoff run signoff/prach_fe.toml --release -j 8 --out
build/signoff/release`` then ran on the same build, with nothing else on the
machine, and ended in:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 51 min 21 s.

The own checks of the run, in its order:

==========================================  =====================================================
check                                       result
==========================================  =====================================================
SAT read bench on faulty ring nodes         every faulty copy caught
``equivalence-final``                       934 of 934 compare points proved
``check-clock`` and its self-test           pass, every planted fault found at both corners
``layout-report`` and its self-test         pass, 1,361 hold cells and 99.6 um2 within targets
``check-slices``                            624 of 624 at their sites
``check-vt``                                SLVT 7.1% (limit 28%)
``scan-shift`` with the reordered chains    8 chains, 0 mismatches, 4 synchronizer stages
``xcheck``                                  pass
``views`` and ``views-check``               pass, port paths within 0.001 ps of the sign-off
==========================================  =====================================================

Paths by class, before and after
--------------------------------

The run record Setup paths of release 1.3's RTL at 800 ps, by class has the
tables on three placement seeds. Release 1.3's own layout, built at 889 ps,
misses 800 ps by 23.8 ps at the CIC's last comb stage (15 endpoints). Built at
800 ps, the same RTL has no failing class after the tree or at global route on
any seed, and the sign-off's timing passed on all three routed seeds (+35.2,
+42.1 and +23.7 ps of setup at SS). Worst slack of the closest classes:

==========================  ===================  =======================  ============
class                       release 1.3 layout   release 1.4, global      release 1.4,
                            at 889 ps            route, seeds 1, 2, 3     sign-off
==========================  ===================  =======================  ============
CIC last comb stage         +65.2 ps (its worst  43.2, 51.2, 49.7 ps      +55.4 ps
                            path)
multipliers                 over +65.2 ps        21.2, 29.9, 32.0 ps      +35.2 ps
TREADY                      over +65.2 ps        32.3, 54.7, 36.1 ps      +41.2 ps
butterfly and scaling       over +65.2 ps        35.6, 48.4, 50.4 ps      +46.2 ps
==========================  ===================  =======================  ============

Sign-off's worst path is in the multipliers, the rotator's ``sin_magnitude``
to ``low_q[21]``, and seed 1 is the release's layout. The view's setup arc on
``m_axis_tready`` at SS is 30.3 ps, under the 77.5 ps that the plan asked for
(109.8 ps in release 1.3's view).

RTL changes
-----------

None. The RTL stays as frozen for release 1.3, since no class fails at
800 ps. Two changes were tried at placement and not kept: the CIC comb
stages' one-hot select registered a cycle early (a gain of 12 ps on average,
within the seeds' spread), and a two-entry output stage in ``bin_out`` that
leaves TREADY on four flops (71 to 120 ps on TREADY, which already had 32 ps
at global route without it). The run record on the paths gives their figures.
The CIC and ``bin_out`` unit benches gained the runs that the plan asked of a
changed unit (one antenna on consecutive cycles and the other orders that the
stream allows, and TREADY stalls with the AXI4-Stream rules checked) with
self-tests, so that a later change to either is judged by them.

Before and after
----------------

Release 1.3 figures are from its release run at 889 ps, release 1.4 figures
from this run at 800 ps:

==================================  =============  =============
figure                              release 1.3    release 1.4
==================================  =============  =============
core period (ps)                    889            800
setup at SS / TT / FF (ps)          65.2 / 168.7   35.2 / 117.1
                                    / 215.8        / 159.5
setup at SS on the same layout at   65.2           124.2
889 ps (ps)
hold at SS / TT / FF (ps)           25.9 / 17.3    29.8 / 17.4
                                    / 10.8         / 11.0
scan shift setup at SS (ps)         2,097.6        2,193.4
core insertion SS / FF (ps)         279.8 / 169.5  302.7 / 197.0
core skew SS / FF (ps)              41.0 / 26.8    52.8 / 44.6
ring insertion SS (ps), skew        86.2, 14.6     179.9, 12.3
synthesized cells                   39,474         40,019
placed cells                        44,166         44,629
hold cells                          1,319          1,361
hold cell area (um2)                99.1           99.6
cell area (um2)                     7,865.5        7,830.1
wire (um)                           354,075        363,163
power at TT (mW)                    47.53          49.58
energy a cycle at TT (pJ)           42.25          39.66
IR drop VDD / VSS                   0.38% / 0.31%  0.41% / 0.33%
SLVT share                          5.0%           7.1%
DRC, LVS                            pass, pass     pass, pass
coverage, lines / branches          99.3% / 98.4%  99.3% / 98.4%
mutants, all / control              100% / 90%     100% / 90%
drain, cycles                       161,762        161,762
==================================  =============  =============

Clock figures are from ``make check-clock``, the rest from the sign-off. The
goals of the grade hold: ``period_ns`` 0.8 (at most 0.800), ``power_mw`` 49.58
(at most 55.5), ``cell_area_um2`` 7,830.1 (at most 8,490.0), and the hold
cells 1,361 and 99.6 um2 (at most 2,000 and 150). Power at TT is lower than
the 52.8 mW that release 1.3's energy a cycle would give at 1.25 GHz, because
most of the SRAMs' power does not follow the clock: the sign-off reads 32.1 mW
for the macros at 889 ps and 32.5 mW at 800 ps, which fits about 28.4 mW held
constant, close to the specification's assumed 27 mW for the ten macros (3 mW
for each 2048x39 and 1.5 mW for each 256x64) and their 1.3 mW of leakage. The
standard cells take 13.7 pJ a cycle in both releases (13.75 and 13.68 pJ). The
drain is counted in cycles by the testbench: its 161,762 cycles are 129.4 us
at 1.25 GHz, against the testbench's deadline of 202,500 cycles (162 us at
1.25 GHz, stricter than the specification's 180 us, which is 225,000 cycles).
The testbench's stream, idle one cycle in eight, brings 11% more samples a
second at 1.25 GHz than eight paths give, and its strobe comes every 900 us,
so the power figure is that of a workload denser than the air interface's.

The ring tree now reaches its flops at 179.9 ps at SS, since the placer put
the ring node in the south strip on this netlist, so the configuration
crossing's ring to core ends in mode ``shift`` stand about 120 ps ahead of
the core tree rather than 190 ps. The hold cells on flop data pins fell from
384 to 286 (``make hold-report`` on the working build of the same layout).

The slack run at 889 ps
-----------------------

``make grade-timing`` (``GRADE_PERIOD_NS`` 0.889 by default) writes design.json
and the functional SDC at 889 ps into a folder of their own and runs the
sign-off's ``slack`` check alone on the built layout, since its ``sdc`` check
holds the SDC to design.json's target. On the release layout it ended in:

.. code-block:: text

   figures: period_ns=0.889 setup_slack_ns=0.12419 hold_slack_ns=0.011037
   SIGNOFF PARTIAL prach_fe (not signed off): 1 passed

So the same layout, run as the 1.125 GHz part, keeps 124.2 ps of setup at SS,
over our own margin of 25 ps. The target fails when the sign-off's check
fails: on release 1.3's layout at 800 ps it stopped on
``SIGNOFF FAIL`` with the setup miss above.

Hand-off views
--------------

The views are built at 800 ps. Every port path of the views' sessions matches
the sign-off within 0.001 ps at SS and FF, against a tolerance of 1 ps, and
the chain, slice and spare maps read back against the netlist. The integration
notes give the grade, the port budgets with the block's own share at 800 ps
and the timing views' arcs.

DRC
---

The whole run's ``drc`` ran the default draw of 140 of the die's 696 windows,
with no violation. Six further draws ran on the same layout, each in a folder
of its own:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only drc --seed 53 -j 3 --out build/so_drc_53

The layout for them was rebuilt with ``make eco`` on a clean clone of
``22abef7`` on another machine, and its final DEF has the release's MD5
(``b2d9b8e910d85fae50994de916bd7596``). The default draw and seeds 53 and 67
ran on it again and gave the same marker counts as on the first build. The
first five draws ran side by side with 3 threads each, and seeds 83 and 89
with 4 threads each, so their times are not comparable.

========  =======  ==========  =======================  ======  ==========
draw      windows  violations  markers of stock rules   result  time
========  =======  ==========  =======================  ======  ==========
default   140      0           128,422                  PASS    71 min
seed 53   140      0           129,507                  PASS    71 min
seed 67   140      0           128,325                  PASS    70 min
seed 71   140      0           132,015                  PASS    70 min
seed 79   140      0           126,036                  PASS    67 min
seed 83   140      0           126,873                  PASS    43 min
seed 89   140      0           126,449                  PASS    43 min
========  =======  ==========  =======================  ======  ==========

``make drc-windows`` over the seven folders counts 324 distinct windows of
696, so 47% of the die's windows were checked on this layout and 372, about
53%, were not. The draws overlap more than independent draws would, and each
of the last four added 17 to 27 new windows:

========================  =================
draws                     distinct windows
========================  =================
default, 53, 67           237
and 71                    260
and 79                    287
and 83                    307
and 89                    324
========================  =================

CI
--

``.ci/run`` on a clean clone of ``22abef7``, with nothing else running on
the machine, passed all 27 targets in 18 min 39 s, within the 20 minutes that
CI may take. The two new targets check that the functional SDC matches its
template at design.json's period and that the check fails on an SDC made at
889 ps. The unit self-tests take longer, since the ``bin_out`` and CIC benches
now have faulty copies of their own:

=======================================  ===========  ===========
target                                   release 1.3  release 1.4
=======================================  ===========  ===========
SDC check and its self-test              none         3 s
unit benches                             69 s         86 s
their self-tests                         172 s        219 s
function (lock, design, bench,           395 s        385 s
coverage, mutants)
early sign-off on the placed DEF         150 s        132 s
everything else                          254 s        294 s
total                                    17 min 22 s  18 min 39 s
=======================================  ===========  ===========

The same script ran again on another machine, with nothing else running on
it, on a clean clone of ``596d6ef`` (release 1.4 with the mutant proof, the
further DRC draws and the CI preamble that prints the free disk space and
sets ``FLOW_HOME`` where the environment gives none) and then of ``22abef7``.
Both passed all 27 targets, in 28 min 51 s and 30 min 54 s. That machine is
slower, since ``22abef7`` took 12 minutes longer there than on the first, and CI is
over its 20-minute aim on it:

=======================================  ===========  ===========  ===========
target                                   ``22abef7``  ``22abef7``  ``596d6ef``
                                         first        second       second
                                         machine      machine      machine
=======================================  ===========  ===========  ===========
unit benches                             86 s         129 s        112 s
their self-tests                         219 s        343 s        293 s
function (lock, design, bench,           385 s        639 s        602 s
coverage, mutants)
early sign-off on the placed DEF         132 s        246 s        229 s
whole run                                18 min 39 s  30 min 54 s  28 min 51 s
=======================================  ===========  ===========  ===========

What was not run or stays open
------------------------------

- The grade's setup at SS is +35.2 ps, which also meets the 1.125 GHz part's
  own margin of 25 ps, but the margin was not a target of the grade. Hold at
  FF is 11.0 ps, 1.0 ps above our own margin of 10 ps.
- DRC ran on 324 of the die's 696 windows (seven draws), so about 53% of the
  die has not been checked by the deck.
- REVISION reads 0x01 on both grades, since the register map stays as in
  release 1.3, so the grade cannot be told over the ring.
- The changes tried on the RTL were judged on two placement seeds at
  placement, not three, and were not taken further.
- The bench time of this run was measured with other runs on the machine.
