Region check at the first write and the status copy after a ring reset
======================================================================

Two faults in the RTL, found after release 1.5, needed RTL changes, so both
outlines were laid out again from synthesis and signed off once more with
their views rebuilt.

Long formats in consecutive subframes
-------------------------------------

With a long format in every subframe (PERIOD 1 and format 0 or 3), two or
three antennas of every second occasion were dropped although TREADY was high
throughout. The eighth TLAST of an f0 occasion is accepted about 130 us after
the sequence's last sample, and the next strobe comes about 97 us after it,
so the engine still has two or three antennas to read out. ``seq_capture``
decided at the opening strobe which antennas it captured, from the busy bits
of their regions, so those antennas were dropped, although the occasion first
writes its buffers only after SKIP output samples, about 110 us after the
strobe.

The check now sits at each antenna's first write. Every antenna takes part in
an occasion from its opening, and an antenna whose region is still busy when
its first write is due is dropped, counted once and left out of the job. A
release in the cycle of the check frees the region for it. An occasion whose
regions are all busy therefore captures until its first writes are due, and
then hands on an empty job, which the engines ignore.

The testbench's run ``consecutive`` (f0, PERIOD 1, strobes 1,125,000 cycles
apart) shows it. On release 1.5's RTL:

.. code-block:: text

   ERROR core cycle 1155316: drops after strobe 1: register 0a reads 03, expected 00 under mask ff
   occasion 1 (f0): 3 of 8 packets missing, 4195 bins accepted
   run consecutive: 2 occasions, 13 packets, 10907 bins checked, 0 mismatches, 7 other checks, 3 errors, 2600000 core cycles
   BENCH FAIL

With the change:

.. code-block:: text

   occasion 0 (f0): 161762 cycles from the sequence's last sample to the last bin, filter delay 777 input samples (7104 cycles before the last sample in the window)
   occasion 1 (f0): 161762 cycles from the sequence's last sample to the last bin, filter delay 777 input samples (7104 cycles before the last sample in the window)
   run consecutive: 2 occasions, 16 packets, 13424 bins checked, 0 mismatches, 12 other checks, 0 errors, 2296704 core cycles
   BENCH PASS

The ``seq_capture`` unit bench was rewritten for the rule. It keeps its own
record of the busy regions and plans each release against the cycle of the
check. It passes 407 checks and fails 83 on release 1.5's ``seq_capture.v``.
Its self-test adds six faults of the check (the same-cycle release ignored, a
release of another antenna or region taken, a refusal not counted, a refused
antenna still writing, a refused antenna left in the job), and each is
caught.

Status copy after a ring reset
------------------------------

The core's status request and word have no reset, so that a core reset never
withdraws a word that the ring may be sampling. While the ring was in reset,
its acknowledge was low, so the request stayed high with a word from before
the reset (or from power-up), and the ring copied it at its first
synchronized request after the reset. From the power-up state of a pending
request with the word ``{16'h5A3C, 8'hC3, 1'b0}`` DROPS read 0xC3, and after a
ring reset alone DROPS read the count from before the reset.

The ring now holds its acknowledge high during a ring reset. The core sees it
and withdraws its request, and the first word that the ring copies after the
reset is one that the core took after the acknowledge fell. The core side is
unchanged.

The new unit bench ``status_reset_tb`` runs at 24 clock phases. It forces the
power-up state above into both units, holds a 20 to 30 us ring reset while
DROPS moves from 8 to 16, and resets the core during a held request. Every
read must be 0 before the first transfer after the reset lands and the live
value after it, and no word that the core took before the ring left reset
may reach the copy.

=======================================  ==================  ==================
status_reset_tb, 24 runs                  release 1.5 RTL     this change
=======================================  ==================  ==================
power-up state                           24 fail (0xC3)      24 pass (0x00)
ring reset alone                         24 fail (0x08)      24 pass (0, then 16)
core reset during a held request         24 pass             24 pass
first transfer after a ring reset        (stale word)        4 ring cycles
STATUS bit 0 after the loading strobe    not measured        5 to 6 ring cycles
=======================================  ==================  ==================

Layout
------

Both outlines were laid out again from synthesis at ``5acbfc5`` with 6
threads. Synthesis gives 39,930 cells (11,004 registers) on both.

The compact outline's ``make signoff OUTLINE=compact`` in a working build
ended in ``SIGNOFF PASS prach_fe_compact`` with 28 checks passed. A second
build from the committed files alone, on another machine, gave the same final
DEF (MD5 ``5cbef65b27f76925c7bedef4cb9fa5f7``).

=========================================  =====================================
compact outline, sign-off                  figure
=========================================  =====================================
setup at 800 ps                            SS +32.7 ps, TT +121.4 ps, FF +169.5 ps
hold, both modes                           SS +25.4 ps, TT +15.1 ps, FF +9.8 ps
scan shift setup                           +2,098.6 ps
placed cells, cell area                    44,708, 7,866.4 um2
power at TT on the workload run            50.04 mW
static IR drop                             VDD 0.41% (2.87 mV), VSS 0.34% (2.40 mV)
coverage of lines and branches             99.3%, 98.4%
mutants caught                             100% and 90% (control 104 and 107 survive)
drain on the workload run                  161,762 cycles
wire length                                363,570 um
DRC                                        default draw, 122 of 609 windows
=========================================  =====================================

Its own checks (``make check-clock``, ``make layout-report``,
``make check-vt``, ``make scan-shift``) gave core insertion 289.6 ps at SS and
178.9 ps at FF with skew 33.9 and 21.8 ps, ring insertion 107.9 ps and skew
4.2 ps, 1,338 hold cells (101.3 um2), 10.2% SLVT, 3,834 well taps and
chains of 1,545 to 1,548 flops and 183.

On the released outline the first sign-off of the new layout failed only its
electrical check: the scan input's buffer ``load_slew3023`` had a slew of
320.3 ps against 320 ps. The ECO's design repair now keeps 5% of each slew
limit in hand (``5acbfc5``), and the shift round resizes that buffer (slew
111.7 ps); the compact layout is unchanged by it.

The mended released layout was signed off on another machine with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record`` at ``5274626`` (whose
RTL, flow and configuration are those of ``5acbfc5``) rebuilt it from
synthesis, ran every own check on the final database and the views, and
ended in ``SIGNOFF PASS prach_fe`` with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable, in 118 min 51 s. Its final
DEF has the MD5 of the earlier rebuild, ``91563707f48265854fe44eeab65538a4``.
The same build gave the compact DEF above again.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 3384 s
   PASS  drc          3 of 3 items passed, 4504 s
   PASS  mutants      2 of 2 items passed, 4632 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prach_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  =====================================
released outline, sign-off                 figure
=========================================  =====================================
setup at 800 ps                            SS +48.4 ps, TT +120.3 ps, FF +155.6 ps
setup at 889 ps (``make grade-timing``)    SS +137.4 ps
hold, both modes                           SS +23.9 ps, TT +15.9 ps, FF +11.1 ps
scan shift setup                           +2,266.4 ps
electrical, worst slew                     244.5 ps at SS (limit 320 ps)
placed cells, cell area                    44,800, 7,864.5 um2
power at TT on the workload run            49.44 mW
static IR drop                             VDD 0.41% (2.84 mV), VSS 0.33% (2.33 mV)
coverage of lines and branches             99.3%, 98.4%
mutants caught                             100% and 90% (control 104 and 107 survive)
drain on the workload run                  161,762 cycles
wire length                                356,947 um
DRC                                        default draw, 140 of 696 windows, 0 violations
=========================================  =====================================

Its own checks in the same run gave core insertion 287.7 ps at SS and
185.5 ps at FF with skew 60.0 and 51.1 ps, ring insertion 84.5 ps (SS) and
51.0 ps (FF) with skew 15.8 and 10.5 ps, 1,453 hold cells (110.7 um2), 9.1%
SLVT, chains of 1,545 to 1,549 flops and 183 (11,004 in all, every bit shifted
through without a mismatch), and 934 of 934 points proved by ``make
equivalence-final``. The views check held every port path within 1 ps of the
sign-off at SS and FF (469 and 463 port paths).

On the released outline the least hold, +11.1 ps at FF in both modes, is on
the path from ``scan_in[0]`` to the first flop of chain 0, 1.1 ps above our
own margin of 10 ps; the compact outline's +9.8 ps is 0.2 ps under it.

DRC
---

Beside the sign-offs' default draws, further draws ran with ``--only drc`` on
the same build of ``5274626``, three threads each, each in a folder of its
own, for example

.. code-block:: text

   signoff run signoff/prach_fe.toml --only drc --seed 53 -j 3 --out build/so_drc/seed53

The compact outline's default draw ran the same way, since the build of its
sign-off at ``5acbfc5`` was not kept. ``make drc-windows`` counted the
distinct windows.

=========  ================================  ================================
draw       released (140 of 696 windows)     compact (122 of 609 windows)
=========  ================================  ================================
default    0 violations, 127,051 stock       0 violations, 110,655 stock
seed 53    0, 129,039                        0, 111,190
seed 67    0, 127,461                        0, 110,983
seed 71    not run                           0, 112,038
seed 83    0, 127,443                        not run
seed 89    0, 125,083                        0, 111,267
distinct   293 of 696 (42%)                  257 of 609 (42%)
=========  ================================  ================================

Each draw took 40 to 48 minutes. The stock markers lie in the rules that
stock blocks break too, which the sign-off counts and does not judge. 403
windows of the released die and 352 of the compact one were not checked.

CI (``.ci/run`` on a clean clone of ``5acbfc5``, empty HOME) passed 32 of 32
targets in 40 min 1 s, with the compact sign-off beside it, and on a clean
clone of ``51190c5``, which holds these records, in 38 min 37 s with nothing
beside it.

What is open
------------

- DRC left 403 of the released die's 696 windows and 352 of the compact
  die's 609 unchecked.
- Hold at FF on the compact outline is 9.8 ps, under our own margin of
  10 ps (the sign-off's limit, 0 ps with 10 ps of uncertainty, holds).
- No release run (``--release`` on a clean checkout) was made for these
  layouts.

- The first transfer lands four ring cycles after a ring reset ends only
  while the core answers within one ring cycle, which the 100 MHz ring clock
  and the core clock give by a wide margin. A ring reset of one or two cycles
  is not tested.
- The acknowledge now rises during a ring reset while the request may be low,
  which a strict four-phase protocol checker would flag.
- An antenna that never receives its output sample SKIP keeps the occasion
  capturing, as before, and this now also holds for an occasion whose
  regions are all busy.
- The bounds on the check's latency and on the end of the capture in the
  specification come from the filter array's job costs and queue. The worst
  sample pattern found by search reaches 224 of 230 cycles at RATE 0 and 167
  of 171 at RATE 1, so the true worst case lies in between.
