ECO 1 layout
============

ECO 1 puts the SAT_HELD and REVISION logic of release 1.2 on spare cells of
the release 1.1 layout. The stage (``make eco1``, ``flow/eco1.tcl``) reads
``eco/eco1/changes.txt``, rewires the spares that it names, removes the wires
of every net that gained or lost a pin, and routes them again. It checks that
no cell was added, removed, moved, turned or resized. Each layout below took
under a minute from the rebuilt release 1.1 database (DEF MD5
``195cc289...``), and the router ended with 0 violations every time. We judged
each one on our own extraction (``flow/eco1_report.tcl``) and, for the last
two, on the sign-off's ``--only slack,electrical,clocks``.

First change list
-----------------

The first change list put the eight held flops on the spare flops nearest to
the ring node (19 to 93 um away) and each bit's logic in the spare clusters
nearest to the node. Each held flop took the nearest leaf of the ring_clk
tree. Functional hold at FF fell from 14.0 to 11.5 ps on our extraction, on
a scan link between two ring flops:

.. code-block:: text

   ff hold   11.45 u_cfg_ring/status_copy[15]$_SDFFE_PP0P_/QN -> u_cfg_ring/status_copy[4]$_SDFFE_PP0P_/SI

Leaf 2 had taken the flops at 23 and 47, the second 92 um away, so its sinks
were clocked later, and status_copy[4] is one of them. Moving the far flops
to leaves 4 and 1 only moved the loss (10.2 ps into status_copy[13], 11.5 ps
into status_copy[19]), so we went back and gave the link into status_copy[4]
a spare buffer instead. Hold at FF was then 12.9 ps, with the port paths of
release 1.1 the worst.

Second change list
------------------

The sign-off's electrical check failed the first list's layout with its
hold buffer, although slack passed:

.. code-block:: text

   fail slew/func/SS: 33 pins over; worst spare_1_nor2/A 1.038 ns (at most 0.32), spare_41_nor2/A 1.033 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_ring_rst/u_reset_or/Y 69.39 fF (at most 46.08)

The reset input of each held flop's NOR2 came straight from the ring's reset
synchronizer at the north edge, whose NAND2 then drove eight gates spread
over 170 um. The decode gates that read address bits 1 and 2 had also landed
in clusters up to 90 um from the node, and the bits' flops reached 357 ps of
slew. The third change list takes the reset from the ring's own inverter
beside the node (``rebuffer3099``) through three spare buffers, one for each
group of held flops, and puts every gate that reads a ring flop in the
nearest clusters (18 to 51 um). The second change list does that, and our
session now reports slew and capacitance too (``electrical_func.rpt``),
which was clean.

Final change list
-----------------

On the second list's layout the sign-off passed slack, electrical and
clocks, with hold at FF of 11.8 ps on one more scan link, into
ring_out_data[6] on leaf 7 (13.2 ps on our extraction). The final list adds
a second spare buffer on that link.

Results
-------

=========================================  ========  ========  ========  ==============
layout                                     hold FF   hold SS   setup SS  electrical
=========================================  ========  ========  ========  ==============
release 1.1, own extraction                14.0      18.8      75.7      clean
first list, nearest leaves, own            11.5      17.0      75.7      not run
first list, far flops on leaves 4 and 1    10.2      not read  not read  not run
first list with a hold buffer, own         12.9      17.0      75.7      not run
the same, sign-off                         12.1      28.8      84.7      33 slew, 1 cap
second list, sign-off                      11.8      28.7      84.7      clean
final list, own                            13.0      17.0      75.7      clean
=========================================  ========  ========  ========  ==============

Slacks are in ps in the functional mode. The sign-off's figures of the final
layout are in the release record (Release 1.2). The final layout uses 65
spares: 8 flops and 57 gates in 16 of the 60 clusters, five of the gates
buffers (three for the reset, two for hold).
