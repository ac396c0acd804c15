SRAM clock gates and hold margin
================================

Commit ``892bf33`` clocks each of the ten SRAMs through a ``clock_gate`` of its
own, enabled by the registered chip enable that drives the macro's ``ce_in``.
This record covers the layout of that RTL: the clock tree script, the check of
the gates, the hold margin at sign-off and the power on the workload. We built
everything in an empty build folder with ``make synth`` and ``make eco`` on the
flow's default thread counts. Unless a row says otherwise, the figures come
from the layout built from commit ``b283d97``. Synthesis gave 39,297 cells
(39,420 in release 1.0).

Clock tree
----------

The tree script used to hang each macro's clock pin on a new buffer after the
tree was built. With the gates that pin is on the gate's output, so the script
now takes the gates' clock pins off before the tree and afterwards feeds each
gate from the net of the nearest ungated leaf buffer, beside the macro's clock
pin, sized to ICGx8DC (the plan's section Clock tree gives the reasons). It
stops with an error if a macro's clock pin is not driven by a gate of its own.
On a copy of the placed database with ``u_seqbuf_1``'s clock pin moved onto
the clock port, the stage stopped with "the clock pin of u_seqbuf_1/u_macro is
not driven by a clock gate of its own".

For comparison we also built the tree once with the gates left on the clock
net, from a copy of the script without the gate handling. The builder then
sized the gates to ICGx8DC itself, and on the placement's estimate the macros
arrived at 285 to 295 ps at SS against the flops' 302 to 314 ps, with 29 ps of
skew, where our script gave 277 to 315 ps against 272 to 317 ps and 45 ps. That
tree was not routed, so it cannot be compared further.

``make check-clock`` on the ECO database:

.. code-block:: text

   PASS ss core_clk insertion 285.8 ps (limit 350), skew 44.0 ps (limit 80)
   PASS ss ring_clk insertion 163.4 ps (limit 350), skew 14.7 ps (limit 80)
   PASS ss macro_gates 10 macros, each on a clock gate of its own (ICGx8DC 10)
   PASS ff core_clk insertion 174.8 ps (limit 350), skew 34.8 ps (limit 80)
   PASS ff ring_clk insertion 104.7 ps (limit 350), skew 12.9 ps (limit 80)
   PASS ff macro_gates 10 macros, each on a clock gate of its own (ICGx8DC 10)

The macros arrive at 251.3 to 283.7 ps at SS, within the flops' 241.8 to
285.8 ps, with 32 to 35 ps of slew at their clock pins. Sign-off's clock check
(``--only clocks``, ``build/so_clocks``) passed 16 of 16 items, with a mean
latency of 236.3 ps at SS, 37.0 ps of skew, 25.9 ps between the port registers
and the mean, and 25.8 ps of clock slew.

``make check-clock-gates-selftest`` plants five faults in a copy of the routed
DEF, and the check names each of them at both corners:

.. code-block:: text

   FAIL ss gate_test u_dline_0/u_macro: gate test enable on u_dline_0/_003_, not on scan_en
   FAIL ss macro_gate u_seqbuf_1/u_macro: clock pin on clknet_5_1__f_core_clk, driven by BUFx12f_ASAP7_75t_L
   FAIL ss macro_gate u_seqbuf_2/u_macro: gate u_seqbuf_2/u_clock_gate/u_icg drives 2 pins
   FAIL ss macro_gate u_seqbuf_3/u_macro: gate u_seqbuf_2/u_clock_gate/u_icg drives 2 pins
   FAIL ss gate_enable u_seqbuf_3/u_macro: gate enable on u_seqbuf_2/_004_, ce_in on u_seqbuf_3/_004_
   FAIL ss gate_clock u_seqbuf_4/u_macro: gate clock from g_engine[0].u_engine/_1255_, not through buffers from core_clk
   FAIL ss gate_enable u_seqbuf_5/u_macro: gate enable on u_seqbuf_5/_003_, ce_in on u_seqbuf_5/_004_

The extractor refuses the opens and shorts that the moved pins leave, so the
faulty copy has no wires and the report times its placement. Its insertion and
skew fail too (368.9 and 167.6 ps at SS), which the self-test does not ask for.

Hold at sign-off
----------------

The first layout with the gates, repaired as release 1.0 was (2 ps on the
global routes, 8 ps in the ECO), passed sign-off's slack check with hold at
+5.2 ps at FF and +15.5 ps at SS. Its worst ends were input ports, which our
own timing put 7 to 8 ps higher:

.. code-block:: text

   scan_in[6] -> u_bin_out/fifo[2][1]$_DFFE_PP_/SI    ours +13.0 ps, sign-off +5.2 ps at FF
   s_axis_tvalid -> u_sample_in/pin_valid             ours +12.7 ps, sign-off +5.5 ps at FF

The port budgets count from the registers' mean clock arrival, which the SDC
takes when it is read. The ECO read it before the SPEF, so it chose its
reference register on a tree without wires. On the extracted tree that
register's clock came 5.5 ps later at FF than that of the register chosen
there, and so did every input port's data. The ECO and final stages now read
the constraints again once the SPEF is in, and the SPEF once more after them,
and the shift-mode hold repair does the same on its estimate. With the layout
unchanged up to the ECO, that took sign-off's hold to +6.2 ps at FF, where the
worst ends are now SRAM write inputs.

What is left is the extraction. Sign-off's extraction gives the block 53.5 pF
against our 58.5 pF, about 14% less on an ordinary net and 6% less on a net to
an SRAM pin, so its short paths are faster. Compared end by end with
sign-off's own slack on the same database, the ends at FF within 25 ps of their
limit read a median 0.4 ps and a 99th percentile 2.1 ps lower than on ours.
The largest gaps are all at SRAM write data and address inputs: up to 3.6 ps
among the ends under 14 ps (``u_seqbuf_0``'s ``wd_in[25]`` at 10.2 ps), and
up to 5.3 ps among the ends between 15 and 20 ps, on ``u_seqbuf_6`` and ``_7``.
On ``u_seqbuf_0``'s ``wd_in[25]`` the data arrives 2.6 ps earlier in
sign-off's extraction and the clock reaches the macro 1.0 ps later. Hold must
keep 10 ps at sign-off, so the repairs on the global routes and in the ECO,
which mend only the ends that miss, now aim at 14 ps, the 10 ps plus the
largest gap at the ends that the repair brings to the margin. The global route
repair found 4,132 ends under 14 ps and added 3,351 buffers, and the two ECO
rounds changed 423 and 2 cells.

===============================  ============  ============  ============
figure                           margins 2, 8  constraints   margins 14
                                               read again
===============================  ============  ============  ============
hold at SS, func and shift       +15.5 ps      +20.3 ps      +30.5 ps
hold at TT, func and shift       +8.1 ps       +12.1 ps      +20.0 ps
hold at FF, func and shift       +5.2 ps       +6.2 ps       +10.5 ps
setup at SS, func                +48.7 ps      +48.7 ps      +50.0 ps
setup at FF, func                +230.3 ps     +231.4 ps     +229.9 ps
hold at FF, our extraction       +8.0 ps       +8.0 ps       +14.0 ps
setup at SS, our extraction      +36.2 ps      +36.2 ps      +37.1 ps
cells without taps and fill      48,389        48,391        51,470
cell area                        8,096.6 um2   8,096.7 um2   8,349.4 um2
===============================  ============  ============  ============

The three columns are sign-off runs of ``--only slack,electrical`` on
``build/flow/eco`` (``build/so_slack_base``, ``build/so_slack_ref`` and
``build/so_slack``), and each passed both checks. The last is the layout of
``b283d97``. The worst hold ends there are the write inputs ``wd_in[36]`` of
``u_seqbuf_7`` and ``u_seqbuf_6`` at FF (+10.5 and +10.6 ps), which our
extraction puts at 15.0 and 15.5 ps, above the margin, so the repair left them
alone. Their gaps, 4.4 and 4.9 ps, exceed the 4 ps that the margin allows, so
the 10 ps held here because those ends happen to sit above 14 ps. The worst at
SS is an engine control register (+30.5 ps).

The gate enables
----------------

The clock gating checks on the ten gates' enables, from the chip enable flops
``pair_ctrl_q_<p>`` and ``dline_ctrl_q_<n>``:

==============  ==================  ==================
check           make check-clock    sign-off, func
==============  ==================  ==================
setup at SS     507.1 to 583.5 ps   510.7 to 587.2 ps
hold at FF      86.3 to 113.7 ps    84.5 to 112.5 ps
==============  ==================  ==================

Hold repair put a buffer ahead of ``ce_in`` on ``u_seqbuf_1`` and
``u_seqbuf_6``, so there the gate's enable and ``ce_in`` are on different nets
of the same signal, which the check allows.

Power
-----

Sign-off's power check (``--only power``, ``build/so_power``) on the same
layout gave 49.3 mW on the workload at TT, against 77.9 mW in release 1.0 and
a target of 55 mW:

=======================  ============  ============
figure                   release 1.0   gated SRAMs
=======================  ============  ============
power                    77.9 mW       49.3 mW
macros                   59.4 mW       32.1 mW
sequential               8.3 mW        8.0 mW
combinational            6.1 mW        5.6 mW
clock                    4.1 mW        3.7 mW
leakage                  1.4 mW        1.4 mW
=======================  ============  ============

The eight sequence buffers fell from 26.0 to 1.5 mW and the two delay lines
from 6.3 to 3.6 mW, and the ten gates take 0.03 mW where the macros' buffers
took 0.19 mW. Of the macros' 32.1 mW, 27.0 mW is the fixed power that the
specification's limits assume for the IR drop (3 mW a buffer, 1.5 mW a delay
line), which the check adds. The macros' own power by their Liberty is now
5.1 mW, 1.3 mW of it leakage. Both runs take the workload over the same
1,041,263 ns.

Other checks
------------

``make check-slices SLICE_DEF=build/flow/eco/prach_fe.def`` found 624 sliced
registers, none off its site, and ``make check-vt`` gave 1,553 SLVT cells,
3.0% of 51,470 (limit 28%). The detailed route and both ECO rounds left no
router marker. ``make scan-shift`` on the ECO's netlist shifted every chain
with no mismatch, through the hold buffers that the repair added, most of them
on scan inputs, and ``make xcheck`` passed on the RTL and the synthesized
netlist. ``make equivalence`` and ``make equivalence-layout`` proved the
synthesized and the placed netlists equal to the RTL.

What was not run
----------------

No whole sign-off was run, so DRC, LVS, IR drop, the gate-level runs and the
release bars were not judged on this layout. The hand-off views were not
written, and the routed netlist, which the tree script changed, was not
checked for equivalence. No ECO round was run on sign-off's own parasitics
(``make eco-signoff``), which would mend the SRAM inputs whose gap exceeds the
margin. The plan's table of the units' placement, the integration notes and
the README's targets still describe the layout of release 1.0.
