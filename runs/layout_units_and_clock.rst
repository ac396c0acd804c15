Placement of the units and the clock tree
=========================================

The specification's floorplan still showed two engines, with an engine's core
in c0 and c2, ``bin_out`` in the east strip and a clock trunk at mid-height
with repeaters in the channels. The block has one engine, and the placer and
the tree builder decided the rest, so we measured what the signed-off layout
holds and rewrote the plan's floorplan, clock and port-budget text from it.

The database read is the routed ECO database of the signed-off layout
(commit ``b516e19``), rebuilt in a build folder outside the repository from a
later commit of main with the same RTL, constraints and layout scripts. Its
summary (48,163 cells without taps, 8,112.2 um2) and its clock report
(``make check-clock``) give the signed-off figures exactly:

.. code-block:: text

   PASS ss core_clk insertion 297.2 ps (limit 350), skew 36.7 ps (limit 80)
   PASS ss ring_clk insertion 195.9 ps (limit 350), skew 2.4 ps (limit 80)
   PASS ff core_clk insertion 183.0 ps (limit 350), skew 25.7 ps (limit 80)
   PASS ff ring_clk insertion 120.2 ps (limit 350), skew 2.5 ps (limit 80)

Units by region
---------------

``make layout-report`` (``flow/layout_report.tcl``) reads the routed DEF in
OpenROAD, takes the channels and the pair columns from the buffers' own
boxes, and counts every cell but taps and fill by the RTL path in its name.
It took 24 s on two threads and wrote:

.. code-block:: text

   unit                            front     s0     s1     s2     s3     c0     c1     c2     c3     n0     n1     n2     n3   east    row  total
   engine 0 butterfly                  0      0      0     10      0      0      0   2321      0      0      0      0      0      0      0   2331
   engine 0 control                    0      0     28    199      0      1    388   1255      1      0     47    158      0      0      0   2077
   engine 0 job queue                  0      0      0      0      0      0    416      0      0      0      0      0      0      0      0    416
   engine 0 pair 0 registers           0      0      0      0      0     92      0      0      0      0      0      0      0      0      0     92
   engine 0 pair 1 registers           0      0      0      0      0      0     92      0      0      0      0      0      0      0      0     92
   engine 0 pair 2 registers           0      0      0      0      0      0      0     92      0      0      0      0      0      0      0     92
   engine 0 pair 3 registers           0      0      0      0      0      0      0      0     92      0      0      0      0      0      0     92
   engine 0 twiddle multiplier         0      0      0      0      0      0      0   5486      0      0      0      0      0      0      0   5486
   engine 0 write queue                0      0      0      0      0      0      0   1211      0      0      0    718      0      0      0   1929
   u_bin_out                           0      0     62    789    851      0      0     31      0      0      0      0      0      0      0   1733
   u_cfg_ring                          0    231    306      0      0      2      0      0      0      5      0      0      0      0      0    544
   u_cfg_sync                          0     52    125      0      0      0      0      0      0      0      0      0      0      0      0    177
   u_cic_decim                      8463      1      0      0      0      3      0      0      0      0      0      0      0      0      0   8467
   u_core_rst                          1      8      0      0      0      0      0      0      0      0      0      0      0      0      0      9
   u_dline_*                         148      0      0      0      0      0      0      0      0      0      0      0      0      0      0    148
   u_fir_array                      1604   3436      2      0      0   1366      0      0      0      0      0      0      0      0      0   6408
   u_nco_mixer                      3937    596      0      0      0     19      0      0      0      0      0      0      0      0      0   4552
   u_ring_rst                          0      0      0      0      0      0      0      0      0      9      0      0      0      0      0      9
   u_sample_in                       160     15      0      0      0      8      0      0      0      0      0      0      0      0      0    183
   u_seq_capture                       0     89   1298     32      0      0   2076     95      0      0      0      0      0      0      0   3590
   u_seqbuf_*                          0      0      0      0      0      1      6      5      0      0      1      0      3      0      0     16
   clock tree                        360    116     45     19     17     31     51     74     12      7      0      8      0      0      0    740
   hold repair                      3965    957    323     21      0     87    318    332     31      2      0      2      6      1      0   6045
   timing repair and ports           677    218    111     64     37    171    342    596     59     39     23     40     20     90      0   2487
   top level                           0     28     27     41     42     26    126     70     16     16     19      4     30      3      0    448
   all                             19315   5747   2327   1175    947   1807   3815  11568    211     78     90    930     59     94      0  48163
   cell area (um2)                  3501   1070    402    203    186    290    576   1658     45      8      9    152      4      6      0   8112
   s, c and n: south strip, channel and north strip of each pair's column
   cells without taps and fill: 48163

Every pair register stands in its own pair's channel, and the engine's core
fills c2. The other channels went to whatever the placer pulled there: a
fifth of the filter array in c0 and most of the capture unit in c1, while c3
holds little but pair 3's registers. The pair registers include only the
flops. The tie cell of each pair's constant bit 38 counts as engine control.

======================  ======================================  =============================================
part                    plan before                             signed-off layout
======================  ======================================  =============================================
engines                 two, cores in c0 and c2                 one, core in c2 (10,273 cells), pair k's
                                                                registers in channel ck
c0                      an engine's core                        ``fir_array`` 1,366, pair 0 registers
c1                      second pair's registers                 ``seq_capture`` 2,076, job queue, control,
                                                                pair 1 registers
c3                      second pair's registers                 pair 3 registers, 211 cells in all
north strip             twiddle tables, engine control          write queue 718, control 205, otherwise empty
south strip             multipliers, ``seq_capture``            ``fir_array``, ``nco_mixer``, ``seq_capture``,
                                                                ``cfg_ring``, ``cfg_sync``, ``bin_out``
east strip              ``bin_out`` at its pins                 the ``m_axis`` port buffers, 94 cells
clock                   trunk at mid-height on M6 and M7,       tree builder, eight levels (nine for 697
                        longest route about 410 um              flops), longest path about 500 um
======================  ======================================  =============================================

The picture is the placement density of the same build, drawn by
``flow/picture.tcl`` from its placed DEF. The picture in the earlier run
records (``prach_fe_place.png``) is of the two-engine placement before the
engine count was settled.

.. image:: prach_fe_place_one_engine.png
   :alt: placement density of the signed-off layout, with the engine's core in the channel between the fifth and sixth buffers

Clock tree
----------

The same report walks each clock from its port and counts the cells, sinks
and wire by layer at every level:

.. code-block:: text

   clock core_clk
   level  buffers  gates  flops  macros     M2     M3     M4     M5     M6     M7
   0            0      0      0       0      2      0      0      0      0      0
   1            1      0      0       0      0      0      0      0     62     23
   2            1      0      0       0      0      0      0      5     86      0
   3            2      0      0       0      0      0      0      1     75     87
   4            3      0      0       0      0      1      2      9     88    100
   5            8      1      0       0      1      2      8     23    379    361
   6           31      9      0       0     11     29     59     93    510    306
   7           60     55      0       0     30     44    447    921   2012   1204
   8          563     21  10130      10   2346   6527   5693   1842    794    403
   9           41      0    697       0    141    500    580    123      0      0
   longest path from the port: 443 um to a flop, 503 um to a macro

The stage delays in the plan come from the latest path at SS, to
``u_seqbuf_5``'s clock pin. We timed it in OpenROAD on the clock report's own
SS extraction (libraries, routed DEF, ``constraints/func.sdc``, propagated
clocks, then ``report_checks -path_delay min -to u_seqbuf_5/u_macro/addr_in[0]
-format full_clock_expanded``), whose capture clock is the late one:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    2.4   16.0    4.4    4.4 ^ core_clk (in)
        1   11.7   17.4   23.7   28.1 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2   13.7   21.8   34.0   62.1 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        2   14.4   22.4   28.5   90.6 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        3   11.4   26.8   38.7  129.4 ^ clkbuf_3_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.6   30.7   31.6  161.0 ^ clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_L)
        2   14.7   23.5   36.0  197.0 ^ clkbuf_5_2_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        7   21.3   31.4   34.0  230.9 ^ clkbuf_6_9__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1   25.1   48.5   65.0  296.0 ^ clkbuf_macro_7_core_clk/Y (BUFx8_ASAP7_75t_L)
                   36.5    1.8  297.7 ^ u_seqbuf_5/u_macro/clk (fakeram7_2048x39)

That session reads 297.7 ps where the clock report reads 297.2 ps, with the
same extraction, so the two timers differ by 0.5 ps here. The macro's own
buffer takes 65 ps, about twice a tree buffer, which is why the macros arrive
up to 16 ps after the latest flop (276.0 to 297.2 ps against 260.4 to
281.4 ps).

The report's last table follows each macro input back through buffers and
inverters and counts the hold cells. A chain shared by the two buffers of a
pair counts for both:

.. code-block:: text

   macro                  inputs   hold cells   mean   most
   u_dline_0/u_macro          74          268    3.6      5
   u_dline_1/u_macro          74          295    4.0      6
   u_seqbuf_0/u_macro         52           36    0.7      5
   u_seqbuf_1/u_macro         52           40    0.8      5
   u_seqbuf_2/u_macro         52          194    3.7      6
   u_seqbuf_3/u_macro         52          194    3.7      6
   u_seqbuf_4/u_macro         52          250    4.8      8
   u_seqbuf_5/u_macro         52          244    4.7      8
   u_seqbuf_6/u_macro         52           28    0.5      3
   u_seqbuf_7/u_macro         52           30    0.6      3

The report stops on what it cannot place. On a copy of the DEF with one hold
cell renamed, it ended with ``Error: layout_report.tcl, 140 cell stray4739
matches no unit`` and exit status 1.

What was not checked
--------------------

The layout did not change, so neither the sign-off nor the project's own
checks were run again. The report knows a unit only by its name, and
synthesis merges the mixer's and the filter array's multipliers into their
units, so they cannot be placed apart from them. The hold count sees delay
cells only in buffer chains right at a macro input. The stage delays of the
path above come from one session on the clock report's extraction and are not
written by a make target. The design review's mitigation for R9 still
describes the mid-height trunk, which was never built, and the power grid
script's header names M5 and M6 straps but not M7.
