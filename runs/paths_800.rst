Setup paths of release 1.3's RTL at 800 ps, by class
=====================================================

The 1.25 GHz grade runs release 1.3's RTL at a core period of 800 ps. Before
any change to the RTL we wanted to know which paths stand closest to that
period after placement, after the clock tree and at global route, and how much
they move with the placement seed.

``make path-table`` answers this for one stage of one flow folder. It loads the
stage's database with the functional constraints at SS and times it on the
same wires as the stage's own summary: placement estimates for ``place`` and
``post_cts``, the router's estimate for ``global_route``. Once the tree stands,
the constraints are read again on those wires. The input and output budgets in
the constraints count from the registers' mean clock arrival
(``at_mean_arrival``), and the sign-off takes that mean on its own wires, so
the port paths here are timed as the sign-off times them. On this reading the
table's WNS equals the stage summary's in all nine sessions (to 0.1 ps).

Every setup endpoint's worst path is taken. Those with less than 20 ps of slack
are classified by their start and end. A path is named by the first class of
``flow/path_classes.tsv`` that matches its path group, launching instance and
end pin, and otherwise by its start and end unit and register group, with
indices and generate indices removed and numbered unit copies folded
(``u_seqbuf_*/u_macro/rd_out``, ``in:s_axis_tdata``). Each named class is also
timed on its own, from its start set to its end set, so that its worst slack is
listed even where nothing fails. Depth counts the cells after the launching
register or port. Cell delay runs from the launch clock at the register to the
end and includes clock to Q, and skew is capture less launch clock arrival.
CRPR is reported on its own. ``make path-table-merge`` runs every stage of
several flow folders and writes one table over them.

Named classes
-------------

================================ ==================================================================
Class                            Paths
================================ ==================================================================
crossing bounds                  the ``set_max_delay`` group: reset pins to their synchronizers,
                                 and the configuration crossing in both directions
SRAM clock gate enables          to the enable of the buffer and delay-line gates
unit clock gate enables          to the enable of every other gate in the RTL
TREADY                           from ``m_axis_tready``
input ports                      from ``s_axis_*`` and ``sf_strobe``
output ports                     to ``m_axis_*``
buffer write                     to a buffer SRAM's pins
buffer read                      from a buffer SRAM, through the pair or bank mux
delay-line read                  from a delay-line SRAM
CIC last comb stage              stage registers and comb stage 3 to ``out_i`` and ``out_q``
CIC integrator loops             integrators, sample counts and clear flags to the integrators
phase accumulator                phase and clear flags to the phase registers
multipliers                      to the sum and carry registers of the mixer and FIR trees and the
                                 rotator's partial products
butterfly and scaling            to any register of ``u_butterfly``
================================ ==================================================================

Synthesis flattens the Booth rows and the carry-save trees into their units,
so no instance name shows that a path crosses them. The multipliers are
therefore named by the registers that take their results.

How it was run
--------------

One synthesis (``make synth``, 13 s) fed three flows that differed only in
``FLOW_PLACE_SEED``. Each flow ran side by side in its own folder on three
cores:

.. code-block:: sh

   make synth TOOL_THREADS=9
   FLOW_PLACE_SEED=$seed taskset -c $cores make FLOW_DIR=build/seed$seed/flow \
       LAYOUT_THREADS=3 TOOL_THREADS=3 build/seed$seed/flow/global_route/prach_fe.odb
   make path-table-merge PATHS_FLOW_DIRS="build/seed1/flow build/seed2/flow build/seed3/flow" \
       PATHS_STAGES="place post_cts global_route" PATHS_MERGED_DIR=build/paths_800
   make path-table-selftest PATHS_FLOW_DIR=build/seed1/flow PATHS_STAGE=global_route

The stage scripts set their own thread counts (6 up to placement, 8 after the
tree), so ``LAYOUT_THREADS`` does not bound them. ``taskset`` kept each flow to
three cores instead. The flows took 1 min 59 s, 2 min 15 s and 2 min 7 s to
global route, in at most 1.7 GB each. The nine timing sessions took 51 s in
all on three threads.

Results
-------

No setup endpoint fails after the tree or at global route, on any seed. Only
placement misses, on seeds 2 and 3, by one endpoint each, and the repair after
the tree closes both.

============ ======= ======= ======= ======
Stage        seed 1  seed 2  seed 3  spread
============ ======= ======= ======= ======
place          4.05   -4.80  -19.78   23.83
post_cts      17.85   27.09   29.82   11.97
global_route  21.25   29.94   26.78    8.69
============ ======= ======= ======= ======

WNS at SS in ps. TNS is 0 everywhere but at placement, where it equals the
one failing endpoint's slack.

The failing endpoints at placement are these:

==== ========================================================================= ===== ===== ===== =====
Seed Class                                                                     Slack Depth Cell  Net
==== ========================================================================= ===== ===== ===== =====
2    ``u_engine/u_write_queue/read_pointer`` to ``g_pair_3/pair_wdata_q_3``    -4.8  12    637.4 108.5
3    ``u_engine/state`` to ``u_engine/long_seq``                               -19.8 7     598.6 159.3
==== ========================================================================= ===== ===== ===== =====

Both are long wires across the engine, 108 and 159 ps of net delay, which the
repair after the tree buffers. Within 20 ps at placement sit nine multiplier
ends (worst 4.0 ps, ``u_nco_mixer/cos_2`` to ``i_sum_3``), one output port
(5.4 ps) and one write-queue end on seed 1, two multiplier ends on seed 2, and
one multiplier end and nine ends of the engine's job queue (``u_queue/head``
to ``done_mask`` and ``count``, 14.6 ps) on seed 3. After the tree only seed
1's TREADY end is within 20 ps (17.9 ps), and at global route no endpoint is.

Global route, every named class (worst slack in ps and depth, seeds 1, 2, 3,
and the split of the worst of the three in ps):

========================= ============ ============ ============ ===== ===== ======
Class                     seed 1       seed 2       seed 3       Cell  Net   Skew
========================= ============ ============ ============ ===== ===== ======
crossing bounds           484.0 (5)    481.5 (4)    479.9 (5)    114.8   0.6  n/a
SRAM clock gate enables   337.0 (2)    477.9 (1)    475.8 (1)    255.8  34.3  -75.5
unit clock gate enables   172.6 (5)    146.1 (6)    171.5 (5)    357.7  35.3 -200.1
TREADY                     32.3 (8)     54.7 (7)     36.1 (9)    220.7  15.9  n/a
input ports               207.0 (2)    173.4 (1)    167.3 (5)    145.9  39.4  n/a
output ports               83.7 (2)     72.3 (2)     80.0 (2)    214.2  14.6  -41.8
buffer write              355.7 (2)    368.2 (4)    357.5 (4)    323.6  46.9   -8.6
buffer read               227.7 (3)    313.8 (2)    267.6 (3)    408.4  36.9  -82.3
delay-line read           472.9 (0)    473.4 (0)    477.8 (0)    239.8   0.0  -55.4
CIC last comb stage        43.2 (19)    51.2 (20)    49.7 (19)   667.6  34.4  -31.6
CIC integrator loops       82.3 (16)    69.9 (17)    80.2 (15)   617.6  33.7  -41.4
phase accumulator          92.3 (18)    85.8 (18)    93.3 (14)   595.2  29.3  -42.5
multipliers                21.2 (16)    29.9 (11)    32.0 (17)   699.8   8.7  -48.0
butterfly and scaling      35.6 (19)    48.4 (21)    50.4 (14)   681.1  19.5  -43.3
========================= ============ ============ ============ ===== ===== ======

The split of each named class's worst path at global route, seed by seed, in
ps of cell delay, net delay and clock skew (capture less launch; n/a where
the path starts at a port or ends under a max delay without clocks):

========================= ====================== ====================== ======================
Class                     seed 1                 seed 2                 seed 3
========================= ====================== ====================== ======================
crossing bounds           122.6 / 0.6 / n/a      81.6 / 0.7 / n/a       114.8 / 0.6 / n/a
SRAM clock gate enables   255.8 / 34.3 / -75.5   148.3 / 3.5 / -78.2    126.6 / 2.9 / -91.8
unit clock gate enables   368.4 / 29.4 / -158.8  357.7 / 35.3 / -200.1  357.5 / 30.1 / -167.1
TREADY                    220.7 / 15.9 / n/a     202.9 / 7.2 / n/a      222.1 / 12.3 / n/a
input ports               145.4 / 2.8 / n/a      128.4 / 13.8 / n/a     145.9 / 39.4 / n/a
output ports              213.3 / 6.9 / -37.0    214.2 / 14.6 / -41.8   211.3 / 10.3 / -38.3
buffer write              323.6 / 46.9 / -8.6    366.0 / 5.6 / -11.7    373.4 / 4.1 / -4.0
buffer read               408.4 / 36.9 / -82.3   348.8 / 26.6 / -60.9   394.0 / 36.9 / -64.2
delay-line read           239.8 / 0.0 / -55.4    239.8 / 0.1 / -50.9    239.8 / 0.0 / -44.5
CIC last comb stage       667.6 / 34.4 / -31.6   647.8 / 9.0 / -49.8    658.7 / 7.1 / -39.5
CIC integrator loops      618.8 / 14.8 / -44.5   617.6 / 33.7 / -41.4   601.0 / 30.4 / -42.2
phase accumulator         613.6 / 13.1 / -45.1   595.2 / 29.3 / -42.5   621.2 / 8.9 / -42.4
multipliers               699.8 / 8.7 / -48.0    693.0 / 5.2 / -42.2    710.5 / 5.8 / -42.6
butterfly and scaling     681.1 / 19.5 / -43.3   678.4 / 15.3 / -49.4   693.3 / 3.8 / -37.5
========================= ====================== ====================== ======================

No class has a failing endpoint at global route, so the failing count and TNS
are 0 throughout. The multipliers set the WNS on every seed, through the
rotator's partial products (``u_rotate/sin_magnitude`` to ``low_q``, 16 cells)
on seeds 1 and 3 and the mixer's sum (``cos_neg_2`` to ``i_sum_3``) on seed 2.
TREADY follows at 32 to 55 ps, then the butterfly and the CIC's last comb
stage at 36 to 51 ps. The long logic paths spend 600 to 700 ps in cells and
under 35 ps in wires, and lose 30 to 50 ps to skew, so they are cell-bound.
With the window at 50 ps (``PATHS_WINDOW=50``) the multipliers have 22, 9 and
18 endpoints in it on the three seeds, the CIC's last comb stage 8, 0 and 3,
the butterfly 7, 1 and 0, and TREADY 2, 0 and 2. The other ends in that window
fall in single groups of the rotator, the CIC's earlier comb stages, the
mixer's output rounding, the FIR and the capture unit, none closer than
26.8 ps.

TREADY
------

``m_axis_tready`` drives one input buffer (``BUFx6f``), which reaches 62
flops, all in ``u_bin_out``: 32 ``m_axis_tdata``, 17 ``m_axis_tuser``, 4
``reserved``, 4 ``read_ptr``, 2 ``out_region``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``release_valid``. The worst end is ``reserved[2]`` at
32.3 ps on seed 1:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         275.7  275.7   clock network delay (propagated)
                         444.0  719.7 ^ input external delay
        2    7.1   17.7   19.3  741.7 ^ input3034/Y (BUFx6f_ASAP7_75t_SL)
        3    2.5   14.0   26.0  781.3 v u_bin_out/_1746_/Y (OR2x6_ASAP7_75t_SL)
        1    2.4   35.8   37.0  818.3 v hold4123/Y (HB1xp67_ASAP7_75t_L)
        6   15.1   16.2   24.5  842.8 v rebuffer1693/Y (BUFx12f_ASAP7_75t_SL)
        1    1.2   48.9   56.2  946.0 v u_bin_out/_2764_/SN (FAx1_ASAP7_75t_SL)
                                959.1   data arrival time
                         238.9 1038.9   clock network delay (propagated)
                                991.4   data required time
                                 32.3   slack (MET)

The budget starts at the mean clock arrival (275.7 ps), and ``u_bin_out``'s
flops are clocked 37 ps earlier (238.9 ps), so the port path gives up that much
to its place on the tree. A hold delay cell (``hold4123``, 37 ps) sits on it
too. The port's minimum input delay of 0 is a hold budget against those early
flops, and a hold repair after the tree padded the path for it.

Which classes fail
------------------

None of the named classes fails at 800 ps after the tree or at global route,
on any seed. The closest are the multipliers (21.2 ps at worst, depth 16),
TREADY (32.3 ps, depth 8), the butterfly and scaling (35.6 ps, depth 19) and
the CIC's last comb stage (43.2 ps, depth 19). The integrators, the phase
accumulator, the ports, the SRAM paths, the clock gate enables and the
crossing bounds keep 70 ps or more.

Against release 1.3's layout, and at sign-off
---------------------------------------------

Release 1.3's own layout, built at 889 ps, misses 800 ps at sign-off by
23.8 ps (``make grade-timing GRADE_PERIOD_NS=0.8`` on the release 1.3 build,
15 of 22,656 endpoints, 142.4 ps in all), on the path that the plan expected:

.. code-block:: text

   fail setup/func/SS: -0.023814 ns (at least 0), u_cic_decim/stage_ant[11]$_DFF_P_/QN
        to u_cic_decim/out_i[14]$_DFF_P_/D; 15 of 22656 endpoints miss, by 0.1424 ns in all

Built at 800 ps, the same RTL meets it. Synthesis reads the period from the
constraints and trades less slack for area, and the repair after the tree
works to the new period, so the worst setup slack at SS is 59 ps better than
on the layout built at 889 ps. Each seed's flow was then taken on through
detailed route and the ECO, and the sign-off's slack and clocks checks passed
on all three (``signoff run ... --only slack,clocks``, with electrical and sdc
as well on seed 1, the flow's default and the release's layout):

======================== ========= ========= =========
figure                   seed 1    seed 2    seed 3
======================== ========= ========= =========
setup at SS, mode func   +35.2 ps  +42.1 ps  +23.7 ps
hold at FF, both modes   +11.0 ps  +11.1 ps  +10.8 ps
======================== ========= ========= =========

On seed 1 setup is +117.1 ps at TT and +159.5 ps at FF, and hold +29.8 ps at
SS and +17.4 ps at TT. The three seeds spread by 18.4 ps in setup at sign-off.

On seed 1 TREADY's worst end is ``u_bin_out/reserved[2]`` at +41.2 ps, and
in mode ``func`` at SS the 113 port registers' clock arrivals lie within
7.7 ps of their mean, against the sign-off's 40 ps (5% of the period). The hold repair took 1,361 cells of
99.6 um2.

Two changes were tried at placement before these results were in, and neither
was kept, since no class fails and the RTL stays frozen unless the table gives
a reason:

============================================ ================== ==================
change                                       class at placement  before (seeds 1, 2)
============================================ ================== ==================
CIC comb stages: the one-hot antenna select  59.5, 72.3 ps      61.1, 47.4 ps
registered as the sample enters the comb
and shifted with it
bin_out: two output entries behind a         TREADY 119.3,      48.1 ps (seed 1)
registered select, so that TREADY reaches    168.2 ps
four flops instead of 62
============================================ ================== ==================

The comb select's gain, 12 ps on average, is within the 23.8 ps spread of the
seeds at placement, because synthesis turned the freed time back into a
smaller subtractor. The output stage gains 71 to 120 ps on TREADY at
placement, but TREADY already keeps 32 ps at global route and 41 ps at
sign-off without it. A register after the last differentiator (one more cycle
of latency) gained nothing, since comb stages 0 to 2 have the same select, mux
and subtract as the last one.

Not checked
-----------

The tables come from the stages' own estimates. The sign-off's timing checks
ran on the three routed layouts, and the changes tried were judged at
placement on two seeds, not three. The count and TNS of a
class count each endpoint once, under the class of its worst path, while a
named class's worst slack comes from its own timing. A path of a named class
that is never the worst into its endpoint therefore shows in the class's worst
slack but not in its count.

The self-test passed on seed 1's global route and on seed 2's placement. It
lists a failing path between registers of an unknown unit under that unit and
group, and fails on a path without its start, on a missing ``[named]`` or
``[end]`` section, on a named class with no path and on rows that the summary
does not count.
