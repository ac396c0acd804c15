Power baseline of release 1.0
=============================

This record splits the power of prach_fe at release 1.0 (commit ``84b7d14``)
by kind, by unit and by macro, gives the leakage at the three corners, and
checks whether moving cells to RVT would pay. The figures at TT come from
the release's whole sign-off run (``build/so_release``), whose power check
annotated the workload's activity on the routed database:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2281 s
     total: 77.93 mW on the run test=workload, mode func, corner TT
     annotated: 100 % (at least 95), of 199402 pins
     note: activity comes from a run without cell delays, so glitch power is left out
     note: the power of fakeram_256x64, fakeram7_2048x39 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates

``flow/power_report.py`` reads that run's ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl`` and groups every
instance into a unit of ``rtl/prach_fe.v`` or into the cells that the
layout added. Every clock gate (an ICG cell) is counted under the clock,
not under its unit. The script fails unless the instances add up to each
of report.json's figures within 0.005 mW, and its self-test
(``make power-report-selftest``) breaks a small run folder in nine ways,
each of which must fail:

.. code-block:: text

   ok   missing_column: FAIL .../instances.tsv: columns ['instance', 'cell', 'internal_w',
        'switching_w', 'total_w'], expected [..., 'leakage_w', 'total_w']
   ok   total_off: FAIL total power: 11.0004 mW from the instances, 11.0104 mW in report.json
   ok   no_ce_activity: FAIL no activity on u_seqbuf_0/u_macro/ce_in

Power by kind
-------------

The sign-off adds the specification's assumed macro power (3 mW for each
2048x39 and 1.5 mW for each 256x64, 27 mW for the ten) to what Liberty
gives. Release sign-off run, TT:

===================  ======  =====
kind                 mW      %
===================  ======  =====
internal             42.171  54.1
switching            7.369   9.5
leakage              1.394   1.8
assumed macro power  27.000  34.6
total                77.934  100.0
===================  ======  =====

The same total by the tool's groups:

=============================  ======  ====
group                          mW      %
=============================  ======  ====
clock network                  4.081   5.2
sequential                     8.344   10.7
combinational                  6.142   7.9
macro, with the assumed power  59.367  76.2
pad                            0.000   0.0
=============================  ======  ====

The clock network's 4.081 mW is exactly the clock tree buffers and clock
gates of the table below, which the script checks.

Power by unit
-------------

Release sign-off run, TT, in mW. The layout's cells are named by their
step (``clkbuf_``, ``hold``, ``rebuffer``, ``load_slew``, ``remap``,
``input``, ``output``), and ``top-level logic`` holds the synthesized cells
of the top module.

=============  =======================  ======  ========  =========  =======  =======  ========  ====
group          unit                     cells   internal  switching  leakage  assumed  total mW  %
=============  =======================  ======  ========  =========  =======  =======  ========  ====
memories       fakeram7_2048x39 macros  8       24.208    0.792      1.031    24.000   50.031    64.2
memories       fakeram_256x64 macros    2       6.060     0.018      0.258    3.000    9.336     12.0
front end      u_cic_decim              8427    2.810     1.196      0.021             4.027     5.2
clocking       clock tree buffers       740     1.667     2.289      0.004             3.960     5.1
front end      u_fir_array              6373    2.117     0.731      0.011             2.860     3.7
front end      u_nco_mixer              4544    1.367     0.848      0.006             2.221     2.9
engine         g_engine[0].u_engine     12606   1.007     0.476      0.029             1.512     1.9
capture        u_seq_capture            3590    1.300     0.005      0.006             1.310     1.7
layout         repair buffers           2373    0.197     0.793      0.012             1.002     1.3
output         u_bin_out                1733    0.794     0.001      0.003             0.798     1.0
layout         hold buffers             6045    0.280     0.070      0.006             0.356     0.5
front end      u_sample_in              183     0.217     0.047      0.000             0.264     0.3
clocking       clock gates              88      0.108     0.008      0.005             0.121     0.2
memories       SRAM wrappers            164     0.004     0.045      0.000             0.048     0.1
top level      top-level logic          448     0.002     0.029      0.000             0.031     0.0
layout         port buffers             114     0.009     0.019      0.000             0.029     0.0
configuration  u_cfg_sync               175     0.014     0.000      0.002             0.016     0.0
configuration  u_cfg_ring               542     0.006     0.000      0.001             0.008     0.0
clocking       reset synchronizers      18      0.004     0.000      0.000             0.004     0.0
layout         taps and fill            926127  0.000     0.000      0.000             0.000     0.0
=============  =======================  ======  ========  =========  =======  =======  ========  ====

The standard cells of the front end (u_sample_in, u_nco_mixer, u_cic_decim
and u_fir_array) take 9.4 mW together, and all standard cells 18.6 mW.

Macros
------

Each macro's Liberty charges 1.345 pJ on every clock edge, whatever ce_in
is. At release 1.0 every macro clock pin sees the core clock's full rate,
so the Liberty internal power is about 3.03 mW for each macro, 30.3 mW for
the ten. Release sign-off run, TT, in mW:

==================  ================  ========  =========  =======  =======  =======  ========  ===
macro               cell              internal  switching  leakage  Liberty  assumed  total mW  %
==================  ================  ========  =========  =======  =======  =======  ========  ===
u_dline_0/u_macro   fakeram_256x64    3.030     0.009      0.129    3.168    1.500    4.668     6.0
u_dline_1/u_macro   fakeram_256x64    3.030     0.009      0.129    3.168    1.500    4.668     6.0
u_seqbuf_0/u_macro  fakeram7_2048x39  3.026     0.152      0.129    3.307    3.000    6.307     8.1
u_seqbuf_1/u_macro  fakeram7_2048x39  3.026     0.131      0.129    3.286    3.000    6.286     8.1
u_seqbuf_2/u_macro  fakeram7_2048x39  3.026     0.050      0.129    3.205    3.000    6.205     8.0
u_seqbuf_3/u_macro  fakeram7_2048x39  3.026     0.030      0.129    3.184    3.000    6.184     7.9
u_seqbuf_4/u_macro  fakeram7_2048x39  3.026     0.060      0.129    3.214    3.000    6.214     8.0
u_seqbuf_5/u_macro  fakeram7_2048x39  3.026     0.073      0.129    3.228    3.000    6.228     8.0
u_seqbuf_6/u_macro  fakeram7_2048x39  3.026     0.140      0.129    3.295    3.000    6.295     8.1
u_seqbuf_7/u_macro  fakeram7_2048x39  3.026     0.156      0.129    3.311    3.000    6.311     8.1
==================  ================  ========  =========  =======  =======  =======  ========  ===

The duty of ce_in is the share of the workload's 1,171,275 cycles (1,041,263
ns at 0.889 ns) in which it is high, from the activity that the power check
annotated. The clock pin toggles at 2.2497e9 per second in every macro,
which is 2.000 toggles a cycle, the core clock itself.

==================  ============  ==============  ===================  =================
macro               ce_in high %  cycles          ce_in toggles/cycle  clk toggles/cycle
==================  ============  ==============  ===================  =================
u_dline_0/u_macro   54.78         641,656         0.1421               2.000
u_dline_1/u_macro   54.78         641,608         0.1555               2.000
u_seqbuf_0 to _7    1.78 each     20,807 each     0.0026 each          2.000
==================  ============  ==============  ===================  =================

The eight sequence buffers have the same count because the workload's one
occasion (case f0) has the same length and settings on all eight antennas,
so each buffer sees the same number of writes and transform passes, each
at its own time. If each macro saw only the
edges where ce_in is high, its Liberty clock power would fall in
proportion, to about 0.43 mW for the eight buffers and 3.3 mW for the two
delay lines, 26.5 mW less in all. That is an estimate from these duties,
not a run. The SRAM clock gates committed after release 1.0 do this, and
the next sign-off will measure them.

Registers clocked while idle
----------------------------

The script also counts, for each unit, the registers whose clock pin
toggles on every cycle and how often their outputs change. Two units have
no clock gate and are clocked on every cycle while they hold still:

=====================  =========  ===================  ==================  ====================
unit                   registers  clocked every cycle  mean clock edges %  output toggles/cycle
=====================  =========  ===================  ==================  ====================
u_cic_decim            4177       313                  12.4                0.0518
g_engine[0].u_engine   2191       216                  21.8                0.0219
u_fir_array            2137       652                  38.9                0.0950
u_seq_capture          963        963                  100.0               0.0013
u_nco_mixer            582        326                  60.2                0.1979
u_bin_out              569        569                  100.0               0.0006
u_sample_in            109        109                  100.0               0.3797
=====================  =========  ===================  ==================  ====================

u_seq_capture (1.31 mW) and u_bin_out (0.80 mW) spend nearly all of their
power in the clock pins of registers whose outputs change about once in a
thousand cycles. Gating them would save most of the 2.1 mW at TT. The RTL
is frozen, so this is listed for a later change and was not tried.
u_sample_in is also clocked on every cycle, but its registers are busy.

Leakage at the three corners
----------------------------

We ran the power check alone at SS and at FF, from a checkout of
``84b7d14`` with the release's build, each with a configuration committed
with this record that includes ``signoff/prach_fe.toml`` unchanged and
only sets ``[power] corner``. Each run wrote to a folder of its own outside the
release build, called ``power_ss`` and ``power_ff`` here:

.. code-block:: text

   signoff run signoff/prach_fe_power_ss.toml --only power -j 1 --out power_ss
   PASS  power        4 of 4 items passed, 873 s
   figures: power_mw=75.44
   SIGNOFF PARTIAL prach_fe (not signed off): 1 passed; not run: lock, design, ...

   signoff run signoff/prach_fe_power_ff.toml --only power -j 1 --out power_ff
   PASS  power        4 of 4 items passed, 874 s
   figures: power_mw=83.776

Both runs read the same inputs as the release run (every hash in their
report.json equals the release's) and simulated the workload again, which
gave an activity file identical to the release's. The SRAMs have a typical
view only, so their leakage is the same 0.129 mW each at every corner.

======  ==============  ===========================  ========  ==========  ======================
corner  standard cells  macros (Liberty, TT view)    leakage   all power   run
======  ==============  ===========================  ========  ==========  ======================
TT      0.105 mW        1.289 mW                     1.394 mW  77.93 mW    release sign-off run
SS      0.883 mW        1.289 mW                     2.172 mW  75.44 mW    ``power_ss``
FF      0.061 mW        1.289 mW                     1.350 mW  83.78 mW    ``power_ff``
======  ==============  ===========================  ========  ==========  ======================

The kit's SS corner is at 100 C and 0.63 V, which is why its standard-cell
leakage is 8.4 times that at TT. FF is at 0 C.

Would an RVT swap pay?
----------------------

The flow maps to LVT and SLVT only, and the project swaps cells to RVT only
if that saves at least 1 mW at SS. ``flow/rvt_leakage.py`` takes each
standard cell's leakage in the SS run and scales it by the ratio of its RVT
twin's state-independent leakage to its own in the kit's SS Liberty
(``make rvt-leakage POWER_RUN=power_ss``):

.. code-block:: text

   flavour  cells   leakage mW  as RVT mW  saved mW
   SL         2520      0.2152     0.0049    0.2102
   L         45643      0.6680     0.0979    0.5701
   R             0      0.0000     0.0000    0.0000
   all       48163      0.8832     0.1028    0.7804
   macros (Liberty, unchanged) 1.2890 mW
   upper bound of the saving: 0.7804 mW of 2.1722 mW

Even with every standard cell moved to RVT, which timing would never allow,
the saving is 0.78 mW, below the 1 mW bar. The SLVT cells sit on the paths
that needed them, so a likelier bound is the LVT cells' 0.57 mW, and with
57.2 ps of setup slack at SS only part of those could move. We therefore do
not swap. The macros hold 59% of the leakage at SS and are out of reach of
any swap.

DRC window count
----------------

``flow/drc_windows.py`` estimates which of the die's 696 windows a ``drc``
check covered. Its header said that a window without M6 or M7 straps is
placed by its other shapes, but the code stopped on such a window. It now
places a missing axis by the median centre of the window's layers from M4
to M9 that stay within two windows on that axis, and it fails on a draw
whose file count differs from its report.json, on two windows at one
place, on another die and on a window with nothing to place it by
(``make drc-windows-selftest``).

On the five release 1.0 draws every window has both straps, so the count is
unchanged at 276 distinct windows of 696:

.. code-block:: text

   python3 flow/drc_windows.py build/so_release/drc build/so_drc_seed{11,23,37,41}/drc
   build/so_release/drc: 140 windows, 140 distinct, 0 placed by other layers
   ...
   all runs: 276 distinct windows of 696

With ``--without-straps`` every one of the 700 windows is placed by its
other layers alone, and each lands where its straps put it, so the new rule
agrees with the straps on this die.

What was estimated or not run
-----------------------------

- The macros' power is only their Liberty plus the specification's assumed
  figure. The SRAMs have typical views only, so their leakage at SS and FF
  is the typical one, and their real leakage at 100 C is not modelled.
- The activity comes from a run without cell delays, so glitch power is
  left out.
- The saving from the SRAM clock gates on main and from gating u_seq_capture
  and u_bin_out are estimates from the activity, not runs.
- The RVT figures scale each cell's leakage by its twin's ratio in Liberty.
  No timing run checked which cells have the slack to move, because even
  the upper bound stays below the bar.
- The SS and FF runs ran the power check alone, so the IR drop was not
  checked at those corners.
