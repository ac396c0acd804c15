Release 1.2
===========

Release 1.2 is commit ``e709659``. It is release 1.1's layout with one
metal-only ECO (ECO 1), which adds the SAT_HELD and REVISION registers to the
ring node on spare cells, and a hand-off SDC for each corner. Every cell of
release 1.1 keeps its site and master. The RTL, the testbench and the scripts
that build the layout are those of release 1.1 (``b45f6a5``), and the change
is a set of patches in ``eco/eco1`` that make applies to a copy.

We cloned the commit into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.1's layout
(DEF MD5 ``195cc289``, as signed off), built ECO 1 on it, ran the project's
own checks on the ECO database and the hand-off views, and then the ECO
configuration's whole sign-off at ``-j 8``. It took 97 minutes 34 s and ended
in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 313 s
   PASS  frozen       5 of 5 items passed, 395 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  rtl          7 of 7 items passed, 2382 s
           note: not a full proof: 208 of 33674 compare points rest on 20000 random
                 cycles (g_engine[0].u_engine.u_butterfly.round_i[10], ... )
   PASS  gatesim      22 of 22 items passed, 2952 s
   PASS  drc          3 of 3 items passed, 3312 s
           note: the deck ran on 140 of the die's 696 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3330 s
           note: survivor 104 (control): .../eco1/source/rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
           note: survivor 107 (control): .../eco1/source/rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 ...
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A second run on the same build with ``--release`` (``--out
build/signoff/eco1_release``) also ended in ``SIGNOFF PASS`` in 69 minutes
34 s: 30 passed, the record check among them with 16 of 16 figures within
its bounds, and antenna, rebuilt, levels and faults not applicable.

The ECO's own build, from the same clone, gave the same DEF as every earlier
build of the final change list on this machine (MD5 ``83de2184``). ``.ci/run``
passed 28 of 28 targets on a clean clone of ``e709659`` in 23 minutes 48 s,
while the sign-off's release bars ran beside it, and before that on
``16665bf``, which differs in documents only, in 23 minutes 30 s. After the
release, ``a5153ae`` moved the make targets of the ECO's proof and its
self-test from ``eco/eco1.mk`` into ``tools/eco1_proof.mk``, recipes
unchanged, because they name the equivalence tool. ``make
eco1-equivalence-final`` proved the same 934 of 934 points from there.

The fault and its test
----------------------

SAT, the 16-bit count of saturated output values, is read as SAT_LO and
SAT_HI, each from the ring's live status copy, so a status transfer between
the two reads tears it (0x00FF becomes 0x01FF or 0x0002). The new unit bench
of the ring node (run record SAT read test of ECO 1) reads SAT_LO, lets the
copy carry into bit 8, and expects one consistent value from SAT_HELD. On
the release 1.1 RTL, with the test patch alone, it failed as it should:

.. code-block:: text

   FAIL at 1310000 ps: SAT_LO then SAT_HELD read 00ff, expected 12ff (1302 after the read)
   FAIL at 110000 ps: REVISION: register 0e reads 00, expected 01
   741 passed, 59 failed

On the patched RTL it passed, 800 of 800, and ``cfg_tb`` 327 of 327 in both
runs. ``make eco1-unit-tests-before`` and ``make eco1-unit-tests`` keep both
in CI. The patched top-level testbench reads REVISION and SAT_HELD in every
run and passed the sign-off's bench (15 of 15), and gatesim on the patched
synthesis and on the ECO's routed netlist (22 of 22).

The ECO
-------

``eco/eco1/changes.txt`` names 65 spares and their functions: 8 SDFHx1 flops
for ``sat_held``, and 57 gates (15 NOR2, 9 AO21, 9 INV, 8 AO22, 8 OA21,
3 NAND2 and 5 BUFx2) in 16 of the 60 clusters. 423 gates and 22 flops stay
free. The run record ECO 1 layout has the change lists that led here.

=========  =============================  =============================================
spares     sites (um)                     function
=========  =============================  =============================================
8 SDFHx1   clusters 15, 17, 51, 47, 41,   ``sat_held[0]`` to ``[7]``, 19 to 93 um from
           1, 13, 23                      the ring node, on ring_clk leaves 2 to 7
40 gates   clusters 15, 23, 14, 22, 16,   per bit: hold or load (AO22), true value
           13, 46, 40                     (INV), read data (AO21); the decode; REVISION
8 NOR2     clusters 17, 18, 51, 47, 41,   each bit's next state with the ring reset
           1, 12, 24
3 BUFx2    clusters 23, 46, 14            the ring reset to the three groups of flops
2 BUFx2    clusters 15, 22                hold delay on two links of the ring chain
=========  =============================  =============================================

The views' spare map (``build/eco1/views/prach_fe_spares.csv``) gives each
spare's site and the function in its new ``use`` column. From that map of
this run, every spare in use with its master, region, site (x, y in um) and
function:

.. code-block:: text

   spare_1_nor2    NOR2x1_ASAP7_75t_L   front    20.466   30.510  sat_held[5] next state with reset
   spare_1_sdfh    SDFHx1_ASAP7_75t_L   front    23.274   30.510  sat_held[5]
   spare_12_nor2   NOR2x1_ASAP7_75t_L   south    53.028    9.450  sat_held[6] next state with reset
   spare_13_ao21   AO21x1_ASAP7_75t_L   south    76.626    9.450  SAT_HELD read data bit 6
   spare_13_ao22   AO22x1_ASAP7_75t_L   south    77.328    9.450  sat_held[6] hold or load (inverted)
   spare_13_inv    INVx2_ASAP7_75t_L    south    75.978    9.450  sat_held[6] true value
   spare_13_nor2   NOR2x1_ASAP7_75t_L   south    75.654    9.450  address bits 7 to 4 zero
   spare_13_oa21   OA21x2_ASAP7_75t_L   south    76.950    9.450  SAT_LO read (AND)
   spare_13_sdfh   SDFHx1_ASAP7_75t_L   south    78.462    9.450  sat_held[6]
   spare_14_ao21   AO21x1_ASAP7_75t_L   south   100.602    9.450  SAT_HELD read data bit 4
   spare_14_ao22   AO22x1_ASAP7_75t_L   south   101.304    9.450  sat_held[4] hold or load (inverted)
   spare_14_buf    BUFx2_ASAP7_75t_L    south   100.170    9.450  ring reset to held flops 4
   spare_14_inv    INVx2_ASAP7_75t_L    south    99.954    9.450  sat_held[4] true value
   spare_14_nand2  NAND2x1_ASAP7_75t_L  south    99.306    9.450  read strobe with high address bits zero (inverted)
   spare_14_nor2   NOR2x1_ASAP7_75t_L   south    99.630    9.450  address bits 2 and 1 set
   spare_14_oa21   OA21x2_ASAP7_75t_L   south   100.926    9.450  address low bits 101 (AND)
   spare_15_ao21   AO21x1_ASAP7_75t_L   south   123.228    9.450  SAT_HELD read data bit 0
   spare_15_ao22   AO22x1_ASAP7_75t_L   south   123.930    9.450  sat_held[0] hold or load (inverted)
   spare_15_buf    BUFx2_ASAP7_75t_L    south   122.796    9.450  hold delay on the chain into status_copy[4]
   spare_15_inv    INVx2_ASAP7_75t_L    south   122.580    9.450  sat_held[0] true value
   spare_15_nand2  NAND2x1_ASAP7_75t_L  south   121.932    9.450  address bit 5 or 4
   spare_15_nor2   NOR2x1_ASAP7_75t_L   south   122.256    9.450  address bits 2 and 0 set
   spare_15_oa21   OA21x2_ASAP7_75t_L   south   123.552    9.450  address low bits 110 (AND)
   spare_15_sdfh   SDFHx1_ASAP7_75t_L   south   125.064    9.450  sat_held[0]
   spare_16_ao21   AO21x1_ASAP7_75t_L   south   147.204    9.450  SAT_HELD read data bit 1
   spare_16_ao22   AO22x1_ASAP7_75t_L   south   147.906    9.450  sat_held[7] hold or load (inverted)
   spare_16_inv    INVx2_ASAP7_75t_L    south   146.556    9.450  sat_held[1] true value
   spare_16_nor2   NOR2x1_ASAP7_75t_L   south   146.232    9.450  read strobe at 0x08 to 0x0F
   spare_16_oa21   OA21x2_ASAP7_75t_L   south   147.528    9.450  SAT_HELD read (AND)
   spare_17_ao21   AO21x1_ASAP7_75t_L   south   169.830    9.720  SAT_HELD read data bit 7
   spare_17_inv    INVx2_ASAP7_75t_L    south   169.182    9.720  sat_held[7] true value
   spare_17_nor2   NOR2x1_ASAP7_75t_L   south   168.858    9.720  sat_held[0] next state with reset
   spare_17_sdfh   SDFHx1_ASAP7_75t_L   south   171.666    9.720  sat_held[1]
   spare_18_nor2   NOR2x1_ASAP7_75t_L   south   192.834    9.450  sat_held[1] next state with reset
   spare_22_ao21   AO21x1_ASAP7_75t_L   south    71.496   24.570  SAT_HELD read data bit 5
   spare_22_ao22   AO22x1_ASAP7_75t_L   south    72.198   24.570  sat_held[5] hold or load (inverted)
   spare_22_buf    BUFx2_ASAP7_75t_L    south    71.064   24.570  hold delay on the chain into ring_out_data[6]
   spare_22_inv    INVx2_ASAP7_75t_L    south    70.848   24.570  sat_held[5] true value
   spare_22_nor2   NOR2x1_ASAP7_75t_L   south    70.524   24.570  armed and read hit
   spare_22_oa21   OA21x2_ASAP7_75t_L   south    71.820   24.570  read data byte (AND)
   spare_23_ao21   AO21x1_ASAP7_75t_L   south   129.060   24.570  REVISION read data bit 0 (OR)
   spare_23_ao22   AO22x1_ASAP7_75t_L   south   129.762   24.570  sat_held[1] hold or load (inverted)
   spare_23_buf    BUFx2_ASAP7_75t_L    south   128.628   24.570  ring reset to held flops 0
   spare_23_inv    INVx2_ASAP7_75t_L    south   128.412   24.570  SAT_LO read (inverted)
   spare_23_nand2  NAND2x1_ASAP7_75t_L  south   127.764   24.570  address bit 7 or 6
   spare_23_nor2   NOR2x1_ASAP7_75t_L   south   128.088   24.570  address bits 1 and 0 set
   spare_23_oa21   OA21x2_ASAP7_75t_L   south   129.384   24.570  address low bits 011 (AND)
   spare_23_sdfh   SDFHx1_ASAP7_75t_L   south   130.896   24.570  sat_held[7]
   spare_24_nor2   NOR2x1_ASAP7_75t_L   south   187.002   24.570  sat_held[7] next state with reset
   spare_40_ao21   AO21x1_ASAP7_75t_L   c0       72.684   46.170  SAT_HELD read data bit 3
   spare_40_ao22   AO22x1_ASAP7_75t_L   c0       73.386   46.170  sat_held[3] hold or load (inverted)
   spare_40_inv    INVx2_ASAP7_75t_L    c0       72.036   46.170  sat_held[3] true value
   spare_40_oa21   OA21x2_ASAP7_75t_L   c0       73.008   46.170  REVISION read (AND)
   spare_41_nor2   NOR2x1_ASAP7_75t_L   c0       71.064   73.710  sat_held[4] next state with reset
   spare_41_sdfh   SDFHx1_ASAP7_75t_L   c0       73.872   73.710  sat_held[4]
   spare_46_ao21   AO21x1_ASAP7_75t_L   c1      130.950   52.920  SAT_HELD read data bit 2
   spare_46_ao22   AO22x1_ASAP7_75t_L   c1      131.652   52.920  sat_held[2] hold or load (inverted)
   spare_46_buf    BUFx2_ASAP7_75t_L    c1      130.518   52.920  ring reset to held flops 2 and 3
   spare_46_inv    INVx2_ASAP7_75t_L    c1      130.302   52.920  sat_held[2] true value
   spare_46_nor2   NOR2x1_ASAP7_75t_L   c1      129.978   52.920  data byte position
   spare_46_oa21   OA21x2_ASAP7_75t_L   c1      131.274   52.920  high zero and frame (AND)
   spare_47_nor2   NOR2x1_ASAP7_75t_L   c1      129.330   94.770  sat_held[3] next state with reset
   spare_47_sdfh   SDFHx1_ASAP7_75t_L   c1      132.138   94.770  sat_held[3]
   spare_51_nor2   NOR2x1_ASAP7_75t_L   c2      187.596   73.710  sat_held[2] next state with reset
   spare_51_sdfh   SDFHx1_ASAP7_75t_L   c2      190.404   73.710  sat_held[2]


By region, 47 of the 65 stand in the south strip, 8 in channel c1, 6 in c0, 2 in c2 and 2 in
the front. The sign-off's frozen check on the ECO's DEF against the rebuilt
release 1.1 DEF:

================  =====
figure            value
================  =====
cells_added       0
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     129
================  =====

placement, base_layers, pins, pin_order and outline all passed with 0
changes, and the router ended with 0 violations. ``flow/eco_windows.py``
counts the same 129 nets from the two DEFs. Most are short, but the scan
enable nets that the held flops joined run over much of the die, so the 129
nets cross 160 of the die's 696 DRC windows. The sign-off's default draw
checked 50 of them with 0 violations, and 110 were not checked.

The held flops joined the ring_clk chain between ``status_copy[12]`` and
``status_copy[9]``. ``make scan-shift`` with the ECO's own chain file passed
all eight chains (183 flops in chain 7, 2,979 bits, 0 mismatches). With the
base's chain file chain 7 fails, as it should, from cycle 175.

Proofs
------

- The sign-off's ``equiv`` proved the ECO netlist against the patched
  synthesis: 60 of 60 outputs, 11,020 of 11,020 registers' next states,
  574 of 574 macro inputs.
- ``make eco1-equivalence-final`` proved it against the patched RTL's
  reference: 934 of 934 compare points, 45,062 netlist points matched, in
  26 s on 6 threads. The proof reads a copy in which the held flops carry
  their registers' names. Without the names it gave no answer (exit code 2)
  on four tries of 12 to 13 minutes each (tools/README.rst, section ECO
  netlist). With two held flops' names swapped, the self-test's copy also
  ended with exit code 2, after 789 s, so it was not proved.
- The sign-off's ``rtl`` passed as documented: 208 of 33,674 compare points
  rest on 20,000 random cycles, all in the butterfly's ``round_i``, as in
  release 1.1.

Timing
------

================================  ================  ================
sign-off figure                   release 1.1       release 1.2
================================  ================  ================
setup SS / TT / FF (func)         +84.7 / +183.7 /  +84.7 / +185.0 /
                                  +236.5 ps         +236.0 ps
hold SS / TT / FF (both modes)    +28.8 / +19.3 /   +26.6 / +19.3 /
                                  +13.1 ps          +13.1 ps
setup in mode shift, SS           +2,166.7 ps       +1,890.5 ps
ring_clk worst hold, FF           +13.8 ps          +13.1 ps
ring_clk insertion / skew, SS     203.6 / 14.8 ps   214.0 / 23.5 ps
core_clk insertion / skew, SS     281.1 / 45.5 ps   281.1 / 45.5 ps
================================  ================  ================

The clock figures are ``make check-clock``'s. Hold at SS fell from +28.8 to
+26.6 ps on the same port path in both releases, from ``scan_in[2]`` into
the filter's input FIFO, whose cells and wires the ECO did not change. The
mean core_clk arrival that its budget counts from moved from 232.11 to
232.15 ps, and we have not traced the rest of the 2.2 ps. The worst ring_clk
hold path at FF went from +13.8 ps (``u_status_req_sync``) to +13.1 ps, on
``shadow[6][1]`` into ``commit_rejected``, a path that the ECO did not
reroute but whose leaves carry held flops now. Shift setup fell because the input
``ring_in_frame`` now also reaches the held flops through the decode. Every
figure keeps the project's margins (setup at least +25 ps at SS, hold at
least +10 ps).

The paths through the new logic, on our own extraction of the same
database (``ring_paths_func.tsv`` of ``make eco1``), worst of each group:

=========================================  =====  ============  =========  =========
endpoints                                  ends   setup SS      hold FF    hold SS
=========================================  =====  ============  =========  =========
``D`` of the held flops                    8      +4,388.6 ps   +65.2 ps   +151.3 ps
``SI`` of the held flops (chain)           7      +9,465.0 ps   +19.0 ps   +50.3 ps
``D`` of ``ring_out_data``                 8      +4,503.6 ps   +54.5 ps   +125.7 ps
``status_copy[9]`` ``SI`` (chain out)      1      +9,537.7 ps   +37.4 ps   +77.4 ps
``status_copy[4]`` ``SI`` (hold buffer)    1      +9,562.7 ps   +28.8 ps   +69.1 ps
``ring_out_data[6]`` ``SI`` (hold buffer)  1      +9,496.2 ps   +52.7 ps   +111.8 ps
=========================================  =====  ============  =========  =========

Each end on its own, worst path in ps (functional mode; the held flops are
``sat_held[0]`` to ``[7]`` on spares 15, 17, 51, 47, 41, 1, 13 and 23):

.. code-block:: text

   end                                setup SS  hold FF  hold SS
   spare_13_sdfh/D                      4431.0     69.4    156.4
   spare_13_sdfh/SI                     9507.3     57.8    110.8
   spare_15_sdfh/D                      4398.3     87.6    187.8
   spare_17_sdfh/D                      4435.2     74.3    168.5
   spare_17_sdfh/SI                     9566.6     19.0     50.3
   spare_1_sdfh/D                       4422.9     86.4    193.3
   spare_1_sdfh/SI                      9465.0     58.0    115.9
   spare_23_sdfh/D                      4388.6     94.6    202.7
   spare_23_sdfh/SI                     9532.1     38.6     81.8
   spare_41_sdfh/D                      4431.3     65.2    151.3
   spare_41_sdfh/SI                     9501.6     45.9     93.3
   spare_47_sdfh/D                      4407.3    100.9    208.9
   spare_47_sdfh/SI                     9479.0     62.0    119.0
   spare_51_sdfh/D                      4456.9     79.6    178.8
   spare_51_sdfh/SI                     9492.4     54.0    114.3
   ring_out_data[0]/D                   4561.2     54.5    125.7
   ring_out_data[1]/D                   4552.8    100.9    216.3
   ring_out_data[2]/D                   4548.3    113.2    227.7
   ring_out_data[3]/D                   4528.9    104.1    209.6
   ring_out_data[4]/D                   4588.2     84.9    176.2
   ring_out_data[5]/D                   4557.7     84.6    176.8
   ring_out_data[6]/D                   4538.2     68.1    149.3
   ring_out_data[6]/SI                  9496.2     52.7    111.8
   ring_out_data[7]/D                   4503.6     73.2    154.3
   status_copy[4]/SI                    9562.7     28.8     69.1
   status_copy[9]/SI                    9537.7     37.4     77.4

The first held flop's ``SI`` (spare 15) hangs on an existing net, so its
path is not in the table, but it is among the sign-off's ring_clk ends, whose
worst hold is +13.1 ps on another path.

Other figures
-------------

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
power at TT on the workload            47.90 mW        47.91 mW
static IR drop VDD / VSS               0.38% / 0.31%   0.38% / 0.31%
placed cells (spares included)         52,412          52,412
wire length                            369,838 um      375,410 um
drain of the workload                  161,762 cycles  161,762 cycles
coverage, lines / branches             99.3% / 98.4%   99.3% / 98.4%
mutants, all / control                 30 of 30,       30 of 30,
                                       18 of 20        18 of 20
DRC, default draw                      0 violations    0 violations
=====================================  ==============  ==============

No drawn mutant fell in the new logic. The top-level testbench reaches no
output saturation, so SAT is 0 in all its runs and the held byte is always
0 there. Of eleven faulty copies of the new logic, the top level catches
only a write that loads 0x0D and a wrong REVISION value (and 0x8E read as
REVISION, for which a read was added). The unit bench catches all eleven
(``make eco1-unit-tests-selftest``).

Hand-off SDC
------------

The views now carry ``prach_fe_ss.sdc`` and ``prach_fe_ff.sdc``, with every
port budget as a number from that corner's clock arrival (run record
Hand-off SDC). ``make views-check`` on the ECO's views compared every port
path with the sign-off's ``--only slack`` on the same database: 416 port
paths at SS and 408 at FF, all within the 20 ps tolerance (-16.7 to +14.1 ps
at SS on the ring ports, the widest group), and no port path with negative
slack. The remaining gap is the views' SPEF, which is the router's own
extraction, not the sign-off's.

Not run or open
---------------

- 110 of the 160 DRC windows that the rerouted nets cross were not checked,
  nor was any other draw of the ECO's layout.
- The held byte's logic is checked only by the unit bench, since the
  top-level testbench cannot saturate. The two control mutants of release
  1.1 still survive.
- The views' SPEF comes from the router's extraction, which differs from
  the sign-off's by up to 16.7 ps on port paths.
