Release 1.1
===========

Release 1.1 is commit ``b45f6a5``. It has the function, outline, pins and
limits of release 1.0, and spends about 30 mW less on the workload. The
SRAMs and the FIFOs of the capture unit and ``bin_out`` are clocked through
gates of their own, hold is repaired to keep 10 ps at sign-off, the routed
netlist has an equivalence proof of its own, and 570 spare cells stand ready
for metal-only ECOs.

We cloned the commit into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It built the netlist and the layout
through the ECO and GDS, proved the final netlist, ran the project's own
checks and the hand-off views, and then the whole sign-off at ``-j 8``. It
took 65 minutes 48 s and ended in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 167 s
   PASS  rtl          7 of 7 items passed, 1188 s
           note: not a full proof: 209 of 33650 compare points rest on 20000 random
                 cycles (g_engine[0].u_engine.u_butterfly.round_i[10], ... and 206 more)
   PASS  slack        36 of 36 items passed, 1224 s
   PASS  power        4 of 4 items passed, 1751 s
   PASS  ir           2 of 2 items passed, 2637 s
   PASS  gatesim      22 of 22 items passed, 2786 s
   PASS  drc          3 of 3 items passed, 3186 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3400 s
           note: survivor 104 (control): rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
           note: survivor 107 (control): rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 ...
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` check is not applicable in a run that writes the figures. The
other five have nothing to judge here, as in release 1.0. The DEF of this run
is byte for byte the one that an earlier build of the same inputs gave on this
machine (MD5 ``195cc289``), which the four extra DRC draws below read.

What changed
------------

The RTL changed twice after the freeze, both times for the power record of
release 1.0 (run record Power baseline of release 1.0):

- ``892bf33`` clocks each SRAM through its own ``clock_gate``, enabled by the
  registered chip enable that drives its ``ce_in``. The macros' Liberty
  charges every clock edge, and ``ce_in`` is high in 1.8% of the workload's
  cycles for a buffer and 55% for a delay line.
- ``bbe2bc3`` clocks the FIFO entries of ``seq_capture`` and ``bin_out``
  through a gate enabled by the write, since the record showed both units
  clocked on every cycle while their FIFOs fill about once in a thousand.

The flow hangs each SRAM gate where the macro's clock buffer stood, sized to
ICGx8DC, and ``make check-clock`` checks that each macro has a gate of its own
(run record SRAM clock gates and hold margin). Hold repair on the global
routes and in the ECO now works to 14 ps, with 15 ps of hold uncertainty at
the SRAM clock pins, and the ECO reads the constraints again once the wires
are extracted. A spares stage after stitching adds 60 clusters of spare gates
and 30 spare flops (run record Spare cells). ``make signoff`` now also runs
``equivalence-final``, the macro gate and spare checks and their self-tests.

Power
-----

The power check on the workload at TT, split by ``make power-report``:

=====================================  ===========  ===========
power at TT (mW)                       release 1.0  release 1.1
=====================================  ===========  ===========
total                                  77.93        47.90
internal                               42.17        13.93
switching                              7.37         5.59
leakage                                1.39         1.38
specification's assumed macro power    27.00        27.00
clock network (the tool's group)       4.08         3.19
eight 2048x39 buffers, Liberty         26.03        1.47
two 256x64 delay lines, Liberty        6.34         3.59
u_cic_decim                            4.03         4.05
clock tree buffers                     3.96         3.06
u_fir_array                            2.86         2.65
u_nco_mixer                            2.22         2.24
g_engine[0].u_engine                   1.51         1.03
u_seq_capture                          1.31         0.82
repair buffers                         1.00         0.83
u_bin_out                              0.80         0.23
hold buffers                           0.36         0.46
clock gates                            0.12         0.13
other units                            0.40         0.36
=====================================  ===========  ===========

The other units are ``u_sample_in``, the configuration ring, the port
buffers, the SRAM wrappers, the top level and the spares. Each buffer's clock
pin now gets an edge in 1.78% of the workload's cycles
and each delay line's in 54.8%, exactly their chip enables' duties. The
capture unit and ``bin_out`` use 1.07 mW less with their FIFOs gated. The
block is 7.1 mW under the 55 mW aim, and the specification's assumed 27 mW
for the macros is more than half of what it still uses.

Leakage at SS is 2.17 mW on release 1.0, 1.29 mW of it in the macros
(run record Power baseline of release 1.0). Moving every standard cell to RVT
would save at most 0.78 mW at SS, under the 1 mW that would pay for the
risk, so the flow still maps to LVT and SLVT only.

Timing, clock and cells
-----------------------

Sign-off figures of the two releases' runs, and the own checks' figures
where marked:

=============================================  ====================  ====================
figure                                         release 1.0           release 1.1
=============================================  ====================  ====================
setup slack, SS / TT / FF (func)               +57.2 / +168.7 /      +84.7 / +183.7 /
                                               +219.9 ps             +236.5 ps
hold slack, SS / TT / FF (both modes)          +16.9 / +11.9 /       +28.8 / +19.3 /
                                               +5.1 ps               +13.1 ps
setup slack in mode shift, SS                  +2,169.7 ps           +2,166.7 ps
insertion, SS / FF (``make check-clock``)      297.2 / 183.0 ps      281.1 / 181.4 ps
skew, SS / FF (``make check-clock``)           36.7 / 25.7 ps        45.5 / 40.9 ps
mean core_clk arrival, SS / FF                 251.6 / 153.4 ps      232.1 / 138.7 ps
synthesized cells                              39,420                39,998
placed cells (spares included)                 48,163                52,412
hold buffers                                   6,045                 9,267
spare cells                                    none                  570
cell area                                      8,112.2 um2           8,490.0 um2
SLVT share (``make check-vt``)                 5.2%                  1.9%
static IR drop, VDD / VSS                      0.54% / 0.44%         0.38% / 0.31%
wire                                           365,508 um            369,838 um
drain after a long sequence                    161,762 cycles        161,762 cycles
coverage of lines, branches                    99.3%, 98.5%          99.3%, 98.4%
mutants caught, all / control                  30 of 30, 18 of 20    30 of 30, 18 of 20
gate-level runs                                22 of 22              22 of 22
=============================================  ====================  ====================

Hold now keeps our own margin of 10 ps at both corners in both modes, and
setup at SS keeps more than the 25 ps that we hold to. The repair that bought
it added 3,222 hold buffers. The flops' spread at SS grew from 21 to 40 ps
with the new tree, inside the 80 ps limit. Branch coverage lost two branches,
the ``else`` of the write condition inside each gated FIFO block, which the
top-level testbench cannot reach with ``scan_en`` low and the unit benches do.

Proof of the final netlist
--------------------------

The sign-off's ``rtl`` check still proves all but 209 of its 33,650 compare
points and leaves those, the butterfly's ``round_i`` bits and the registers
around them, to 20,000 random cycles. ``make equivalence-final`` proves the
routed netlist after the tree, the hold repair and the ECO against the layout
reference with the equivalence checker, and in this run it proved every
point:

.. code-block:: text

   proved: 934 of 934 compare points (60 outputs, 574 macro input pins, 300 sequential
           inputs), 45062 points of the netlist matched to them
   g_engine[0].u_engine/u_butterfly/round_i[: 36 registers reach 308 compare points

The proof pairs no register with another, so the ``round_i`` bits have no
point of their own. Each reaches 308 proved points (the sequence buffers'
write data and four bits of ``m_axis_tuser``), which the proof covers in
full. It holds ``scan_en`` at 0 and does not look for glitches on clocks.

Own checks and hand-off views
-----------------------------

``make signoff`` ran these on the routed database, and each passed:

.. code-block:: text

   PASS ss core_clk insertion 281.1 ps (limit 350), skew 45.5 ps (limit 80)
   PASS ss macro_gates 10 macros, each on a clock gate of its own (ICGx8DC 10)
   PASS ff core_clk insertion 181.4 ps (limit 350), skew 40.9 ps (limit 80)
   PASS ff macro_gates 10 macros, each on a clock gate of its own (ICGx8DC 10)
   PASS spares removed: 0
   PASS spares on another master: 0
   PASS spares with a floating input: 0
   PASS SLVT share 1.9% (limit 28%)
   chain 0 on core_clk: 1546 flops, 1616 bits checked, 0 mismatches
   chain 7 on ring_clk: 175 flops, 2987 bits checked, 0 mismatches
   XCHECK PASS

The self-tests of the gate check (five planted faults, each named at both
corners) and of the spare check (a spare removed, one resized, one with a
floating input) failed their faulty copies, as they must. ``make views``
wrote the hand-off views, now with the map of the spare cells, and ``make
views-check`` passed every item, among them:

.. code-block:: text

   PASS slices_sites 624 registers, not in the DEF: 0, away from their listed site: 0, ...
   PASS spares_sites 570 spares, not in the DEF: 0, away from their listed site: 0, ...
   PASS spares_complete 570 spares in the DEF, not in the map: 0, listed twice: 0
   PASS spares_kinds 480 gates of 480, 30 flops of 30, 60 ties of 60, ...

DRC on other windows
--------------------

Beside the release run we ran the ``drc`` check four more times on the same
layout, each with a seed of its own and into a folder of its own, for example:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only drc --seed 53 -j 3 --out build/so_drc11_seed53

==============  =======  ==========  ====================  ======
draw            windows  violations  stock markers         result
==============  =======  ==========  ====================  ======
default seed    140      0           127,776 in 14 rules   PASS
seed 53         140      0           128,878 in 13 rules   PASS
seed 67         140      0           128,286 in 13 rules   PASS
seed 79         140      0           127,785 in 13 rules   PASS
seed 83         140      0           128,431 in 13 rules   PASS
==============  =======  ==========  ====================  ======

The extra draws read the GDS of an earlier build of the same inputs, whose
DEF is the release's byte for byte. ``flow/drc_windows.py``, which now places
a window without M6 or M7 by its other layers, counts 238 distinct windows of
696 over the first three draws and 289 over all five, 42% of the die. No
window of these draws lacked a strap. The release 1.0 draws read another
layout and are not counted. About 407 windows were not checked.

Release bars
------------

We then ran the sign-off once more on the same build with the release bars
(``signoff run signoff/prach_fe.toml --release -j 8``), under which nothing
may be open and the figures are compared with the recorded ones. It ended the
same way, in 52 minutes 42 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3074 s
   PASS  mutants      2 of 2 items passed, 3157 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``b45f6a5``, with an empty home folder and
build folder, passed all 25 targets in 22 minutes 1 s, while the release
sign-off was running beside it. It passed again, in 20 minutes 49 s, on
``fa4e782``, which adds this record, the figures in the README and the plan,
and the spare cells' row in the power report.

What was not run or stays open
------------------------------

- The testbench's runs took 109 s in the release sign-off, against the
  project's own aim of 40 s for CI.
- The two control mutants of release 1.0 survive. The new gates' faults (a
  gate held open, its test enable ignored) change no pin and are caught only
  by the unit tests, since the top-level testbench must not look inside the
  block. With the SRAMs gated, the models' inversion of stale read data no
  longer reaches the top-level runs.
- The hold margin at the SRAM inputs rests on the 15 ps of hold uncertainty in
  repair. At 13.1 ps, FF hold is 3.1 ps above our own margin.
- The IR drop is fed at every M9 strap, not at the chip's bumps.
- DRC covered about 289 of the die's 696 windows on this layout.
- The SRAMs have a typical timing view only, with a 10% derate, and their
  power is Liberty's plus the specification's assumed figure.
- No metal-only ECO has used a spare yet.
- ``make views-check`` times the views' netlist, SPEF and SDC at SS as a
  sanity figure that it does not judge. It reads setup +75.7 ps and hold
  -4.5 ps, from ``scan_in[2]`` into the first flop of its chain (release 1.0
  read +12.2 ps there), where sign-off reads +28.8 ps. The written SDC ties
  the port delays to one register's clock pin, launched at its early arrival
  (190 ps) against the flop's late one (230 ps), while sign-off counts from
  the registers' mean arrival. The views script also picks that pin before it
  reads the SPEF. Read in that order it picks another pin and gives -2.2 ps,
  so the order alone does not explain the gap. The integration notes tell a
  top to take its input budgets from the mean arrival.
