Hold repair at its cause
========================

The cause table of release 1.2 (run record Hold cells of the release 1.2
layout by cause) put most of its 9,267 hold cells on scan links between flops
under different clock gates, with the 14 ps margin of the global route and ECO
repairs second, and the choice of BUFx2 and BUFx4 over the kit's delay cells
behind the SRAM and data pins. This record follows the changes that came of
it, each judged on the same three placement seeds of the release 1.3 netlist
(ECO 1 in the RTL) before it was kept.

Every run is the flow of its commit with ``FLOW_PLACE_SEED`` set to 1, 2 or 3
and a folder of its own, for example:

.. code-block:: text

   FLOW_PLACE_SEED=2 make eco FLOW_DIR=build/seeds/a2/flow

Hold cells are counted from each stage's DEF by their names, as ``make
layout-report`` counts them, after the repairs behind the tree (``post_cts``
and ``shift_hold``), after global route, and in the final database.

Baseline and spread
-------------------

The flow of release 1.2 on the new netlist, at ``2742c2c``:

=====  ==================  ==================  ==================
seed   after the tree      global route        final
=====  ==================  ==================  ==================
1      5,261 (423.4 um2)   9,135 (728.6 um2)   9,378 (750.1 um2)
2      5,144 (404.2 um2)   8,841 (690.1 um2)   not run
3      5,364 (423.8 um2)   8,791 (697.0 um2)   not run
=====  ==================  ==================  ==================

The seeds spread over 220 cells after the tree and 344 at global route. An
idea counts when it gains more than that on all three.

Chains ordered on the tree
--------------------------

The chains are still stitched by location after global placement, where CI
checks them. A new stage after the tree (``chain_order``) keeps each chain's
flops and ends and walks them leaf by leaf down the clock tree, the children of
each branch taken in the mean stitched position of their flops, so that
neighbouring links share a leaf or the nearest parent. Within a leaf the flops
go nearest first. On the first seed 2,833 links stayed under 14 ps at FF on
placement estimates, against 6,904 as stitched, and the links' wire fell from
44.6 to 37.8 mm. With the route margin still at 14 ps (``8fead46``):

=====  ==============  ==============
seed   after the tree  global route
=====  ==============  ==============
1      1,623           4,811
2      1,541           4,759
3      1,732           4,590
=====  ==============  ==============

That is about 3,600 cells fewer after the tree and 4,200 at global route. The
first walk left 47 links over 50 um and one of 211 um, which failed the stage's
limit on seed 3. A run of one leaf's flops that joins its neighbour over more
than 40 um now moves to the place between two flops of the chain where it adds
least wire (``a1f1097``). On two seeds 27 and 31 links stay over 40 um, the
longest 124 and 187 um, and the stage fails on a link longer than the core's
height.

The margin over the uncertainty
-------------------------------

At global route the reordered links within one leaf stood at 12 to 14 ps at FF,
below the 14 ps margin, so the route repair still put a cell on nearly every one
of them. A typical one, on the router's estimates:

.. code-block:: text

   u_fir_array/u_input_fifo/g_entry[0].entry[4]$_DFF_P_/QN to .../g_entry[0].entry[1]$_DFF_P_/SI
   clock to QN 30.45, wire 0.10, library hold 6.86, uncertainty 10.00,
   capture clock 0.84 later after 22.61 of pessimism removed, slack 12.85 ps

The 14 ps stood for 10 ps of our own margin and the gap between our
extraction and the sign-off's. We timed release 1.2's ECO database on the
router's extraction and on an extraction made in OpenROAD with the kit's via
resistances, the sign-off's own recipe (its SPEF came out equal to the
sign-off's but for the date line), and compared every hold end at FF with the
sign-off's table (ours less the sign-off's, in ps):

===================  ======  ==========  ==========  ==========
extraction           ends    99th pct    99.9th pct  largest
===================  ======  ==========  ==========  ==========
router, SI           10,676  1.49        2.60        3.61
router, D            1,324   1.65        2.97        3.22
router, SRAM input   315     4.32        6.35        6.35
OpenROAD, SI         10,729  0.07        0.09        0.20
OpenROAD, D          1,398   0.12        0.13        0.17
OpenROAD, SRAM       370     0.68        0.70        0.70
===================  ======  ==========  ==========  ==========

So the routed stages are now timed on that extraction (``flow/extract.tcl``),
and the ECO rounds mend every end below 11 ps with no extra uncertainty at the
SRAM clock pins. Global route gets the same 11 ps, and the ECO mends what
drifts below it. Its estimate read the final extraction's slack at FF better by
0.3 ps at the median and 2.5 ps at the 99th percentile on scan ends, 8.0 ps on
data ends and up to 13.9 ps on SRAM inputs, so the SRAM clock pins keep their
extra 5 ps there. Seed 1 with this and the first walk ended with 2,039 hold
cells, and the sign-off's slack check on it read setup +61.2 ps and hold
+10.5 ps, at an SRAM input at FF (``ee85648``). With the moved runs:

=====  ==================  ==================  ==================
seed   after the tree      global route        final
=====  ==================  ==================  ==================
1      1,660 (152.3 um2)   2,011 (178.2 um2)   2,065 (182.3 um2)
2      1,607 (135.8 um2)   1,836 (153.4 um2)   1,871 (156.1 um2)
3      1,777 (158.5 um2)   2,071 (181.2 um2)   2,107 (183.8 um2)
=====  ==================  ==================  ==================

Repair of misses alone behind the tree
--------------------------------------

``post_cts`` and ``shift_hold`` call the repair directly, which also pads ends
that meet their 5 ps margin. With the procedure that mends misses alone there:

=====  ==============  ==============  ==============
seed   after the tree  global route    final
=====  ==============  ==============  ==============
1      1,565           2,040           2,109
2      1,489           1,880           1,928
3      1,715           2,123           2,166
=====  ==============  ==============  ==============

It saved 95 to 118 cells after the tree, within the spread, and the global
route repair then added more than that back, so the final count rose on every
seed. It was not kept.

Delay cells for the hold repair
-------------------------------

Of the 2,065 cells of seed 1, 698 served 161 data pins and 863 served 435 SRAM
inputs, up to nine in series. 531 of them sat on 59 pins of
``u_cfg_sync/active_settings``, whose ring to core paths the shift mode times
with both trees, at -94 ps before repair. The dont-use list keeps the HB delay
cells out of the flow. With them free to the hold repair alone (``09b7522``):

=====  ==============  ==============  ==============
seed   after the tree  global route    final
=====  ==============  ==============  ==============
1      864 (71.5)      1,216 (92.2)    1,271 (95.4)
2      767 (64.0)      990 (77.3)      1,037 (80.0)
3      893 (76.1)      1,168 (93.5)    1,201 (95.4)
=====  ==============  ==============  ==============

Areas are in um2. The gain is 800 to 900 cells and about half the area on
every seed. The sign-off's slack and electrical checks on seed 1 passed, with
setup +62.7 ps and hold +11.1 ps, and no slew or capacitance fault at the
slower cells.

============================  =======  ========  ==========  ==========
seed 1, final database        cells    um2       setup SS    hold FF
============================  =======  ========  ==========  ==========
release 1.2 flow              9,378    750.1     not kept    not kept
chains, margins               2,065    182.3     +59.9       +11.1
and delay cells               1,271    95.4      +62.3       +11.1
============================  =======  ========  ==========  ==========

Setup and hold are our own timing of the final database in the functional
mode on the sign-off's extraction. The first run's summary was overwritten by
the later runs in its folder before it was read.

What was not tried
------------------

The skew between the ring and core trees that the shift mode sees at the
configuration crossing was left as it is, and so were the 5 ps margins behind
the tree. The rule for a link is met by the walk and the repair together: after
the walk 61 links on the first seed were under 5 ps and 317 under 10 ps, and the
repair mends them. No seed was routed beyond the first for the sign-off checks.
