Hold cells of the release 1.2 layout by cause
=============================================

Release 1.2's layout is release 1.1's with ECO 1 on spare cells, which added
no hold cells, so its hold cells are those of release 1.1's ECO database.
There are 9,267 of them (7,308 BUFx2 and 1,959 BUFx4), 17.7% of the 52,412
placed cells and 732.7 um2 of the 8,490.0 um2 of cell area. We wanted to know
which pins they serve, which repair put them in and why so many sit on the
scan chains.

``make hold-report`` answers this for any flow folder. It follows each hold
cell through the hold cells behind it, and through a plain buffer or inverter
where one follows, to the pins that it serves. It dates each cell by the first
stage whose DEF holds it without a break up to the final stage. For every QN
to SI link it compares the clock paths of the two flops and times the link at
FF on the ``cts`` database, before any repair, and on the final one. The timing
uses propagated clocks, the constraints' 5% derates and 10 ps uncertainty, and
removes common clock path pessimism. The timer does that in its same-pin mode.
The credit is the late less the early arrival at the last pin that the two
clock paths share, so the derates stay on the unshared part alone. On the first
link of chain 0 the credit is 16.1 ps, exactly the spread at the output of the
leaf buffer that both flops' gates hang on. The ``cts`` database is timed on
placement estimates, as the first repair saw it, and the ECO database on its
own extraction, read as the ECO reads it. Pins are timed in both modes and the
links in functional mode, since an SI reads the same in both (at ``cts`` they
differ by 1.1 ps at most, at ``eco`` not at all).

The run was made on a complete build of release 1.2's base layout (``make
eco`` on a checkout of ``e709659``, here in ``REL12``), read in place, and took
48 s on four threads. In that flow the last stage before any hold repair is
``cts``, so the stages are named for it:

.. code-block:: text

   make hold-report HOLD_FLOW_DIR=REL12/build/flow HOLD_REPORT_DIR=build/hold_rel12 \
     HOLD_ORDER="cts post_cts shift_hold global_route route final eco_func eco"

It writes ``hold_cells.txt`` with the tables below, and CSV files of every
cell, repaired pin and link. ``make hold-report-selftest`` with the same two
folders failed the report twice, as it must:

.. code-block:: text

   FAIL hold cell hold10000 drives no pin: its output is on no net or a net with no load
   FAIL missing DEF build/hold_rel12/selftest/flow/shift_hold/prach_fe.def

The first comes from a copy of the final DEF with ``hold10000``'s output taken
off its net, the second from a flow folder without ``shift_hold``.

Where the cells are
-------------------

Slack is the worst of the two modes at FF, before repair on ``cts`` and now on
``eco``, as medians but for the least.

=================  =====  =====  =========  ========  ======  =======  =======
pin served         cells  pins   cells/pin  area um2  before  now min  now med
=================  =====  =====  =========  ========  ======  =======  =======
scan input (SI)    7,448  6,901  1.08       580.3     6.2     14.1     19.8
flop data (D)      382    150    2.55       33.9      -21.9   15.2     23.3
SRAM input         1,384  497    2.78       114.0     -21.9   19.2     28.4
several classes    51                       4.4
other              2      7                 0.2
total              9,267  7,564  1.23       732.7     5.9     14.1     20.2
=================  =====  =====  =========  ========  ======  =======  =======

No cell serves an output port, and the nine clock gate enables that hold cells
reach share their net with an SRAM's ``ce_in``. The mean cell takes 0.079 um2,
0.078 um2 on scan inputs and 0.082 to 0.089 um2 on the SRAM and data pins,
which take more BUFx4. A scan input has one cell in front of it in 6,378 cases
out of 6,901. The SRAM inputs, 396 of the 497 reached through the inverter on a
flop's QN, take two to eight cells in series.

==============  =====  =====  ========  ========  =====  ===  =====
stage           mode   new    upsized   area um2  SI     D    SRAM
==============  =====  =====  ========  ========  =====  ===  =====
post_cts        func   5,314            439.8     3,978  119  1,174
shift_hold      shift  396    55        32.1      130    232  34
global_route    func   3,313  824       243.0     3,153  30   124
eco_func        func   243    100       17.8      186    1    52
eco             shift  1                0.1       1
==============  =====  =====  ========  ========  =====  ===  =====

The columns SI, D and SRAM count the cells of each stage by the pins that they
serve, and 51 cells that serve several classes are left out of them.

No stage removed a hold cell or made one smaller, and ``route`` and ``final``
added none. The upsized cells went from BUFx2 to BUFx4. Of the 10,994 QN to SI
links, 6,897 have hold cells. After the ECO they stand at 14.1 ps at the least
and 19.7 ps at the median, which is where the global route and ECO repairs aim.

Scan links before repair
------------------------

``levels`` counts how far up from the flops the two clock paths part, 0 being
one leaf. ``clock derate`` is what the derates cost the link on its clock
paths, found by timing it again without them.

=============================  ======  ======  ============  =====  =====  =====
clock relation                 links   median  clock derate  < 5    < 10   < 14
=============================  ======  ======  ============  =====  =====  =====
same leaf                      3,480   17.1    0.1           0      7      398
same clock gate                1,083   14.1    2.5           19     99     517
different clock gates          5,868   5.3     6.2           2,809  5,045  5,612
leaves with a common parent    436     15.7    2.2           0      23     136
leaves parting higher          127     11.0    6.8           31     51     85
all                            10,994  10.8    3.4           2,859  5,225  6,748
=============================  ======  ======  ============  =====  =====  =====

By levels the median slack falls from 17.1 ps at 0 to 4.5 ps at 3 and -4.6 ps
at 6, and the clock derate rises from 0.1 to 12.1 ps. The 386 links whose paths
share no more than the root buffer lose 12.0 ps at the median and 14.2 ps at
most, a little under the rough 16 ps. Within one leaf a link has, at the
median, 33.4 ps from clock to SI after the early derate, 5.9 ps of library
hold, the 10 ps uncertainty and 17.1 ps of slack, against the rough 16 ps with
its 7 ps hold time. Timed without the derate on the clock paths, 221 links
would be under 5 ps instead of 2,859, and 5,259 under 14 ps instead of 6,748.

The causes
----------

====================  ========================================================  =====================
candidate cause       what the report shows                                     reading
====================  ========================================================  =====================
chain order           5,868 of the links (53%) join flops under different       the main cause
                      clock gates. Before repair they are 2,809 of the 2,859
                      links under 5 ps. After it they carry 6,182 of the 7,463
                      cells on links. No link within one leaf was under 5 ps.
derate on the         Costs links across gates 6.2 ps, and 12.0 ps where the    supported, it is how
unshared clock path   paths part at the root. Without it, 221 links under 5 ps  chain order costs
                      instead of 2,859.
14 ps margin over     A link within one leaf has 17.1 ps, 3 ps above the        the second cause,
the 10 ps             margin. 3,715 links between 5 and 14 ps before repair     about 2,900 cells
uncertainty           have 3,722 cells, 2,626 of them from the global route
                      and the ECO. 329 links over 14 ps got 340, 319 of them
                      from the same two.
15 ps at SRAM clock   The SRAM inputs stood at -21.9 ps and took 1,174 of       minor, at most 176
pins                  their 1,384 cells at ``post_cts``, where neither the      cells
                      14 ps nor the 15 ps applies. The global route and the
                      ECO added 176.
repair cell           A scan link needs 1.08 cells, so a slower cell would      about 1,000 cells, on
                      not lower that count, though HB1xp67 gives 20.1 ps in     SRAM and data pins
                      80% of BUFx2's area. The SRAM and data pins take 1,766    only
                      cells on 647 pins. HB4xp67 gives 43.9 ps in BUFx4's
                      area against BUFx2's 14.3 ps, so those chains would
                      shrink to about 40%.
shift repair after    Nothing was undone. The shift round's 396 cells serve     not a cause
functional            66 pins that fail in shift mode alone (230 cells, the
                      configuration crossing in ``u_cfg_sync`` and the ring
                      reset synchronizer) and 166 pins that met 5 ps in both
                      modes. 43 pins are served from both modes.
repair of ends that   ``post_cts`` put 1,069 cells on 1,034 pins that had met   about 1,200 cells
meet the margin       5 ps (median 6.1 ps), ``shift_hold`` 166 on 166 such
                      pins.
====================  ========================================================  =====================

The counts of the rows overlap, so they do not add up to 9,267. The delays of
the cells in the table are at 10 ps input slew and 2.88 fF load at FF.

Most of the hold cells belong to the scan chains. The chains are stitched by
location before the tree is built, so half of their links join flops whose
clock paths part three or more levels up, below or across the clock gates.
There the 5% derates act on about 60 to 120 ps of unshared clock path, which
common path pessimism removal does not give back, and that puts 2,859 links
under the 5 ps margin of ``post_cts``. The global route repair then takes most
of the rest. Its 14 ps margin sits 3 ps below what even a link within one leaf
has, so it added 3,313 cells, 2,577 of them on links that had 5 ps or more. The
last large share is the padding of ``post_cts`` and ``shift_hold``. Both call
the repair directly, not through the procedure that the global route and the
ECO use to mend misses alone, so they also pad ends that meet their margin
narrowly. The choice of BUFx2 and BUFx4 over the delay cells matters only on
the SRAM and data pins. The SRAM clock pins' extra 5 ps and the shift round add
little, and the shift round undid nothing.

What we would try, none of it tried here (the run record Hold repair at its
cause tries each of them on the release 1.3 netlist): stitch or reorder the chains after
the clock tree so that a chain stays within a leaf or a gate where the routing
allows, use the misses-only repair at ``post_cts`` and ``shift_hold``, let the
hold repair use the HB cells, which the ``*xp*`` dont-use pattern now keeps
out, and size the margin over 10 ps by the gap that sign-off's extraction
shows at each kind of end, which was largest at the SRAM inputs.

What was not checked
--------------------

The slack that ``post_cts`` began from is taken on the ``cts`` database. The
stage runs its setup repair first, so some of the 1,034 pins that had met 5 ps
may have been under it when the hold repair started, and that row is an upper
bound. The global route repair timed on global route estimates, which the
report does not rebuild, so its cells are judged on the ``cts`` timing alone.
The final timing uses the constraints' 10 ps uncertainty at the SRAM clock
pins, not the repair's 15 ps. Only FF was timed. The savings in the cause
table come from timing and the Liberty tables, with no layout built to confirm
them, and no sign-off check was run.
