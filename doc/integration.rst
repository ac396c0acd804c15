PRACH receive front end: integration notes
==========================================

``prach_fe`` is a flat hard macro on ASAP7 that serves eight receive antennas.
The chip carries four of them, which share the configuration ring and the
subframe strobe. These notes are for the chip team that places the four
copies, powers them, clocks them and brings them up. What each port and
register does is in the interface specification (PRACH receive front end:
interface), and the reasons behind the floorplan and the budgets are in the
specification (PRACH receive front end: specification).

Release 1.4 is the 1.25 GHz grade of release 1.3. ``core_clk`` runs at
800 ps instead of 889 ps, from the same RTL. A top gets the same outline,
pins, function and register map, so nothing changes at the block's edge, and
the port budgets outside the block stay as they were. Inside, at 800 ps, the
block keeps 419 ps of each sample bus and strobe path and 331 ps of each bin
and TREADY path (see Clocks and port budgets). The 1.125 GHz part remains
release 1.3 (commit ``92cd0d1``).

Views
-----

The views are written into ``build/views`` by ``make views``, which ``make
signoff`` also runs as one of its steps, from the flow's final database
(``build/flow/eco``). The views only read the database and its DEF, the
register map of the slice stage, the list of the spares stage and the chain
file of the chain order stage, so ``make eco`` must have run first. ``make
views-check`` reads every view back in sessions of its own and fails when one
does not load, when the FF view is not faster than the SS one, when the slack
of a port path timed from the netlist, SPEF and SDC strays from the sign-off's
by more than 1 ps (see Hand-off SDC), when the chain file does not match the
netlist (see Scan chains), or when a register of the slice map or a spare cell
of the spare map is not where the map puts it.

The figures of the clocks, the port budgets, the hand-off SDC and the timing
views come from the views of release 1.4's layout, built at 800 ps with the
flow's default placement seed, and from their checks (``make views-check`` and
``make check-clock``). Every other figure in these notes comes from the release
1.3 views and their checks unless it names another release or run. The views
of the current layouts differ in the figures listed under Views after the RTL
mends.

=======================  ==============================================================
file                     content
=======================  ==============================================================
``prach_fe.gds``         layout, top cell ``prach_fe``, the final database's GDS
``prach_fe.lef``         abstract, ``CLASS BLOCK``, 288.900 x 231.120 um
``prach_fe_ss.lib``      timing model at SS, library ``prach_fe_ss``, cell ``prach_fe``
``prach_fe_ff.lib``      timing model at FF, library ``prach_fe_ff``, cell ``prach_fe``
``prach_fe.v``           routed netlist, without fill and tap cells
``prach_fe.spef``        parasitics of the routed layout as sign-off extracts them
``prach_fe_ss.sdc``      functional constraints at SS, port budgets in ps (see Hand-off SDC)
``prach_fe_ff.sdc``      functional constraints at FF, port budgets in ps
``prach_fe_slices.csv``  sites of the 624 sliced registers and the macro pins they face
``prach_fe_spares.csv``  sites and use of the 570 spare cells (see Spare cells)
``prach_fe_chains.csv``  the eight scan chains in shift order, with clocks and ports
=======================  ==============================================================

The SRAM macros ship no layout of their own, so the GDS holds their LEF
shapes. The SPEF is extracted from the routed DEF in OpenROAD with the kit's
extraction rules and via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8), as sign-off extracts the layout. The
kit has one set of rules, so sign-off writes the same SPEF for every corner,
and one file serves both. The flow's routed stages are timed on the same
extraction. On release 1.3 the views' SPEF differs from the one that the
sign-off's slack check in ``make views-check`` extracts only in its date
line, so the views read the sign-off's slack on internal paths too (setup
65.2 ps and hold 25.9 ps at SS, setup 215.8 ps and hold 10.8 ps at FF). The
router's own extraction, which the views carried up to release 1.2, read
75.7 ps of setup at SS on the release 1.1 layout, where sign-off read 84.7 ps
(run record Hand-off SPEF and scan chains).

Outline and pins
----------------

The block is 288.900 um wide and 231.120 um tall. The abstract closes M1 to M9
over the whole outline, so nothing of the top may be routed across it on
those layers. The signal pins sit on the edges, each a small shape on one
layer (0.084 x 0.024 um on M4 and M5, about 0.07 x 0.03 um on M6 and M7), and
the top's router reaches them from outside.

=====  ==========  ===========  ==============================================
edge   layers      pins         ports
=====  ==========  ===========  ==============================================
west   M4, M6      21, 18       ``core_clk``, ``core_rst_n``, ``s_axis_*``,
                                ``sf_strobe``
east   M4, M6      32, 20       ``m_axis_*``
north  M5, M7      10, 10       ``ring_clk``, ``ring_rst_n``, ``ring_*``
south  M5, M7      12, 6        ``scan_en``, ``scan_mode``, ``scan_in``,
                                ``scan_out``
=====  ==========  ===========  ==============================================

That is 129 signal pins. ``core_clk`` enters on M6 at y = 117.52 um, near the
middle of the west edge, and ``ring_clk`` on M5 at x = 116.65 um on the north
edge, beside the other ring pins. The facing blocks are expected on the same
sides: the DDC on the west, the framer on the east and the ring on the north.

The pins of release 1.3 are those of release 1.2, on the same layers and at
the same positions, so a top built on the release 1.2 views needs no change at
the block's edge. The floorplan places every pin from a pin table
(``flow/prach_fe_pins.csv``) that ``flow/pin_table.py`` generates from the
release 1.2 DEF, and it stops unless the table places each port once. All 129
pins of the release 1.3 LEF have the table's layer and rectangle, and ``make
views-check`` finds none of them off its planned edge.

Supply
------

``VDD`` and ``VSS`` are the block's only supplies, and their pins are its own
straps on M8 and M9, each 1.6 um wide.

=====  =========  ==========  ===================================  ======
net    layer      direction   position of the first strap (um)     straps
=====  =========  ==========  ===================================  ======
VDD    M9         vertical    x = 5.96, then every 10.8             26
VSS    M9         vertical    x = 3.36, then every 10.8             27
VDD    M8         horizontal  y = 5.26, then every 21.6             11
VSS    M8         horizontal  y = 2.66, then every 21.6             11
=====  =========  ==========  ===================================  ======

The M9 straps run from y = 2.151 to 228.969 um and the M8 straps from
x = 2.16 to 286.74 um. The abstract closes M8 and M9 everywhere else over the
block, so a top grid on those layers must either run on exactly these strap
positions, which places the block on the top's 10.8 um M9 pitch, or end at the
block's edge and join the strap ends there. Only the Pad layer above M9 stays
open over the block. Every M9 strap must be fed, because the block's IR drop
was estimated with a source on each of them.

Clocks and port budgets
-----------------------

The two clocks are asynchronous. The only paths between them are the two
handshakes of the configuration, which cross through synchronizers inside the
block (see the specification, section Clocks, resets and test).

============  ========  =====================  =================  =================
clock         period    uncertainty            insertion at SS    insertion at FF
============  ========  =====================  =================  =================
``core_clk``  800 ps    25 ps setup, 10 hold   250 to 300 ps at   152 to 197 ps at
                                               the flops, 266 to  the flops, 158 to
                                               303 ps at the      191 ps at the
                                               SRAMs              SRAMs
``ring_clk``  10 ns     300 ps setup, 10 hold  168 to 180 ps      107 to 116 ps
============  ========  =====================  =================  =================

The insertions are late arrivals with the 5% derate, from ``make check-clock``
on the database of the layout built at 800 ps. The core tree's skew is 52.8 ps
at SS and 44.6 ps at FF, and the ring tree's 12.3 and 8.9 ps. The ring tree is
longer than release 1.3's (72 to 86 ps at SS). The placer put the ring node in
the south strip again, and its tree has six levels and reaches 259 um from the
north pin (``make layout-report``). The port budgets below count from the mean
clock arrival at the block's registers (241.7 ps behind the ``core_clk`` pin
at SS in these views), so they hold only if the DDC's and the framer's
registers are clocked at that same moment. The top's tree must therefore
balance those registers against the block's registers, not against its pin,
and feed the pin earlier by the block's own insertion. The timing views carry
that insertion on each clock pin.

===================================  ======  ======  ============  ================
ports                                input   output  clock         inside at 800 ps
===================================  ======  ======  ============  ================
``s_axis_*``, ``sf_strobe``          356 ps          ``core_clk``  419 ps
``m_axis_*`` outputs                         444 ps  ``core_clk``  331 ps
``m_axis_tready``                    444 ps          ``core_clk``  331 ps
``ring_in_*``, ``ring_out_*``        4.5 ns  4.5 ns  ``ring_clk``  5.2 ns
``scan_in[6:0]``, ``scan_out[6:0]``  320 ps  320 ps  ``core_clk``  455 ps
``scan_in[7]``, ``scan_out[7]``      4.0 ns  4.0 ns  ``ring_clk``  5.7 ns
===================================  ======  ======  ============  ================

The input and output figures are the maximum delays outside the block, and
every minimum is 0. The last column is what the period leaves inside the block
after the outside delay and the setup uncertainty, counted from the mean clock
arrival. For ``sf_strobe`` that is ``800 - 356 - 25 = 419`` ps to the first
flop, less its setup and the derate, and for a bin output it is the clock to
Q, the buffer and the wire. Sign-off drives every input from a
``BUFx4_ASAP7_75t_L`` and loads every output with 5 fF, or 10 fF on
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` and ``m_axis_tlast``.
The driving cells are left out of the constraints that the timing views are
written from, because a timing model writer may count a port's driver into its
arcs, the clock port's too. The hand-off SDC keeps them. ``core_rst_n`` and
``ring_rst_n`` are asynchronous and reach only their synchronizers, where they
get one core period and no hold check.

Hand-off SDC
------------

``prach_fe_ss.sdc`` and ``prach_fe_ff.sdc`` hold the functional mode of the
block for a top that times the netlist and SPEF of the views at that corner:
clocks, uncertainty, case analysis, drivers and loads, derates, the budgets
above and the exceptions of the crossings and resets. The constraints that
sign-off reads tie every port budget to the register whose clock arrival is
nearest the mean, and the timer picks that register again in each session
from the parasitics that it has read by then. Each corner's file is therefore
written from the netlist and SPEF of the views, with every budget turned into
a delay against the clock at the block's pin. Sign-off counts a maximum delay
from that register's late arrival and a minimum delay from its early arrival,
and the SDC does the same:

==========  ======  ============  =============  ============
clock       corner  mean arrival  early arrival  late arrival
==========  ======  ============  =============  ============
core_clk    SS      241.7 ps      222.6 ps       260.7 ps
ring_clk    SS      164.3 ps      151.3 ps       177.3 ps
core_clk    FF      149.4 ps      138.2 ps       160.5 ps
ring_clk    FF      106.3 ps      98.4 ps        114.2 ps
==========  ======  ============  =============  ============

The early and late arrivals are those of the register nearest the mean,
which the file's header names. For example, ``sf_strobe`` has its 356 ps at
SS as

.. code-block:: text

    set_input_delay 222.6376 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {sf_strobe}]
    set_input_delay 616.6675 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {sf_strobe}]

and ``m_axis_tdata[0]`` its 444 ps as an output delay of 444 - 260.7 =
183.3 ps, with a minimum of -222.6 ps. A top that clocks the DDC's and the
framer's registers at the block's mean arrival, as Clocks and port budgets
asks, meets the same budgets as sign-off. The SDC of one corner must not be
used at the other, because the FF core tree is about 90 ps faster. The timing
views do not depend on it, since the model writer sets port delays aside.

``make views-check`` runs the sign-off's slack check on the database that the
views come from (the configuration is ``VIEWS_SIGNOFF_CONFIG``, by default
``signoff/prach_fe.toml``) and reads its table of the worst path to each
endpoint. It then times the netlist, SPEF and SDC at each corner and compares
every endpoint whose worst path starts or ends at a port, in either table,
on the sign-off's path to it. The check fails on a difference of more than
1 ps, on negative slack, and on a path that one side lacks. On the views of
the layout built at 800 ps the largest difference over the 428 port paths at
SS and the 413 at FF is 0.001 ps, as on release 1.3, which is the rounding of
the sign-off's table (slack in ns to six places), and the tolerance is that
plus a step of 1 ps. Read with the router's own extraction instead, the
same netlist and SDC strayed by up to 15.1 ps at SS and 10.8 ps at FF on the
release 1.1 layout, and the check failed on 286 port paths at SS (run record
Hand-off SPEF and scan chains).
Its self-test runs that case, and a copy of the SS file with the maximum
input delay of ``sf_strobe`` shifted by 2 ps, and the check must fail on
both.

The least setup slack on a port path is 41.2 ps at SS, from
``m_axis_tready`` into ``u_bin_out``'s ``reserved[2]``. The least hold slack
on a port path is 31.1 ps at SS, from ``scan_in[3]`` into the first flop of
its chain, and 13.1 ps at FF, from ``s_axis_tuser[1]`` into its pin register
in ``sample_in``, in the views and in sign-off alike.

Timing views
------------

================  ====================  ====================
                  ``prach_fe_ss.lib``   ``prach_fe_ff.lib``
================  ====================  ====================
cells             ASAP7 LVT and SLVT,   ASAP7 LVT and SLVT,
                  SS                    FF
voltage           0.63 V                0.77 V
temperature       100 C                 0 C
SRAM models       typical only          typical only
================  ====================  ====================

Each view is written from the routed database with the views' SPEF, in a
session that has only its own corner's libraries. It holds, for every
input, setup and hold against its clock, and for every output a late and an
early clock-to-output (the early one in the group that has an ``sdf_cond``).
Each clock pin also carries the block's own tree delay, its minimum pulse
width and its minimum period. ``make views-check`` reads both views into one
session with the LEF, ties a top's ports straight to the pins and times them
with propagated clocks, at zero input slew and 5 fF:

===============  ====================  ============  =======  =======
arc              pin                   clock         SS (ps)  FF (ps)
===============  ====================  ============  =======  =======
clock to output  ``m_axis_tvalid``     ``core_clk``  366.6    216.2
clock to output  ``m_axis_tdata[0]``   ``core_clk``  394.9    231.1
clock to output  ``m_axis_tuser[16]``  ``core_clk``  412.2    256.5
clock to output  ``ring_out_frame``    ``ring_clk``  287.5    167.0
clock to output  ``scan_out[0]``       ``core_clk``  462.4    268.1
setup            ``s_axis_tvalid``     ``core_clk``  -76.9    -61.7
hold             ``s_axis_tvalid``     ``core_clk``  154.5    106.3
setup            ``s_axis_tdata[0]``   ``core_clk``  -79.0    -67.2
hold             ``s_axis_tdata[0]``   ``core_clk``  156.2    111.3
setup            ``sf_strobe``         ``core_clk``  -93.7    -60.9
hold             ``sf_strobe``         ``core_clk``  169.6    103.6
setup            ``m_axis_tready``     ``core_clk``  30.3     11.9
hold             ``m_axis_tready``     ``core_clk``  150.0    104.7
setup            ``ring_in_frame``     ``ring_clk``  319.3    166.6
hold             ``ring_in_frame``     ``ring_clk``  -3.0     12.8
===============  ====================  ============  =======  =======

Every one of the 68 outputs is faster at FF, by a factor of 0.57 to 0.64. The
block's clock tree is inside these numbers, which is why the setup times at the
sample inputs are negative and their hold times large. The views hold 68
clock to output, 57 setup and 55 hold arcs at each corner. TREADY's setup arc
at SS is 30.3 ps, within the grade's target of at most 77.5 ps (109.8 ps in
the release 1.3 views).

A few things are worth knowing before the views are used at the top:

- Time the block with propagated clocks. With ideal clocks the tree delay is
  taken off every arc. With ideal clocks and both views loaded into one
  OpenROAD session, the FF clock to output of ``m_axis_tvalid`` came out as
  -31.5 ps, against 71.1 ps with the FF view alone, because the slow tree was
  taken off (seen on the views of an earlier layout). With propagated clocks
  both cases agree.
- The arcs carry no derate. The top's own ``set_timing_derate`` (5% in the
  specification) applies to them as to any cell.
- The views time the functional mode only. ``scan_en`` and ``scan_mode`` are
  held low there, so they have no arcs, and scan shift across the block's
  edge must be timed flat with the netlist, the SPEF and the block's
  shift-mode constraints.
- ``core_rst_n`` and ``ring_rst_n`` have a setup arc and no hold arc. Their
  one-period exception to the synchronizer cannot be carried into the model,
  so the setup arc is the plain one to their clock, which is tighter than
  sign-off.
- The Liberty area (36,037 um2) is not the outline's area. The outline is
  in the LEF.

Scan chains
-----------

The block has eight scan chains, seven on ``core_clk`` and one on
``ring_clk``. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and
``prach_fe_chains.csv`` lists its flops in shift order, from the one whose
``SI`` the scan input drives to the one that drives the scan output. The
first line names the script, the database and the chain order that it was
written from, and the second holds the column names:

=================  =========================================================
column             content
=================  =========================================================
``chain``          chain number, 0 to 7
``clock``          clock of every flop on the chain
``position``       place in the shift order, 0 at the scan input
``instance``       instance name in ``prach_fe.v``, without the escape
``scan_in_port``   input port that feeds the chain (``scan_in[3]``)
``scan_out_port``  output port that the chain drives (``scan_out[3]``)
=================  =========================================================

For example, the line

.. code-block:: text

    0,core_clk,0,u_cic_decim/g_integ[4].integ_i[78]$_DFF_P_,scan_in[0],scan_out[0]

makes that register the first flop of chain 0. In release 1.3 chains 0 to 6
hold 1,546 to 1,549 flops each and chain 7 holds 183, the eight flops of
SAT_HELD among them, 11,010 in all. The chains are stitched by location after
global placement, and once the clock tree stands each one is ordered again
within itself (stage ``chain_order``), leaf by leaf down the clock tree and
nearest first within a leaf. Of the 11,002 links, 10,061 join two flops on
one leaf buffer, and the clock paths of 506 more part one level above the
leaves (``make hold-report`` on the release 1.3 database, at the chain order
stage). The file is that stage's, and ``VIEWS_CHAINS`` names it. Releases 1.1 and 1.2 carried the
stitch stage's order and ECO 1's. The scan flops (``SDFHx1``) have only
``QN``, so every flop inverts the bit that it passes on, and a tester must
count the inversions by position. The 401 links that still fell short of the
hold margin carry 420 hold cells, one each on all but 12 of them. Of those
cells 384 are ``HB1xp67`` delay cells, which shift like a wire.

``make views-check`` reads the file back against ``prach_fe.v``. It fails
unless every scan flop of the netlist stands on exactly one chain, each chain
counts from position 0 without a gap and has one clock and one pair of ports,
and every flop's ``SI`` is driven by the ``QN`` of the flop before it, or by
the chain's scan input for the first. The last flop's ``QN`` must reach the
chain's scan output, and every flop must be a register of the chain's clock in
the SS constraints. A link may pass through buffers and inverters, hold
buffers included, as the cells' Liberty functions mark them, and through
nothing else. Free spare flops (``spare_*``) stand on no chain and are not
asked for, while a spare flop that an ECO puts on a chain is checked like any
other. On the release 1.3 views the links pass through 608 buffers and
inverters between flops, and none of them inverts the bit on the way. The
self-test reads four faulty copies of the file, with two neighbours of chain 1
swapped, one flop of chain 4 dropped, chain 2 given ``scan_out[5]`` and the
ring chain put on ``core_clk``, and each must fail.

Sliced registers
----------------

The registers that face the SRAM macros are placed as bit slices. Each buffer
pair's capture, write, address and control registers stand in the channel
between its two buffers, and each register sits in the row that holds the
pin of the west buffer that it reads or drives. The filter array's registers
stand the same way in a column east of each delay-line macro (see the
specification, section Floorplan). ``prach_fe_slices.csv`` lists every one of
them with its site in the routed database. Its first line names the script
and the database that it was written from, and the second holds the column
names:

==================  ==========================================================
column              content
==================  ==========================================================
``instance``        instance name in ``prach_fe.v``, without the escape
``group``           engine, pair and kind (``engine0.pair1.rdata``), or delay
                    line and kind (``dline0.wdata``)
``bit``             bit of the register in its group
``x_um``, ``y_um``  lower-left corner of the placed cell, in um from the
                    block's lower-left corner
``orientation``     ``R0`` or ``MX`` (``N`` or ``FS`` in DEF)
``macro_pin``       macro instance and pin that the register is level with
``pin_y_um``        height of the middle of that pin, in um
==================  ==========================================================

For example, the line

.. code-block:: text

    g_engine[0].u_engine/g_pair_0.pair_addr_q_0[0]$_DFF_P_,engine0.pair0.addr,0,72.306,172.800,R0,u_seqbuf_0/u_macro/addr_in[0],172.908

places bit 0 of pair 0's address register at x = 72.306 um, y = 172.800 um,
unflipped, in the 0.27 um row that holds ``addr_in[0]`` of buffer 0, whose
middle is 0.108 um above the row's lower edge. Every register's row holds its
pin's height in the same way, so each wire from a register to its pin runs
straight across the channel. The groups are:

=========================  =========  ==========================================
group                      registers  pin of bit i
=========================  =========  ==========================================
``engine0.pairN.rdata``    38 each    ``rd_out[i]`` of buffer 2N
``engine0.pairN.wdata``    39 each    ``wd_in[i]`` of buffer 2N
``engine0.pairN.addr``     11 each    ``addr_in[i]`` of buffer 2N
``engine0.pairN.ctrl``     4 each     ``ce_in`` for even i, ``we_in`` for odd i
``dlineN.rdata``           64 each    ``rd_out[i]`` of delay line N
``dlineN.wdata``           64 each    ``wd_in[i]`` of delay line N
=========================  =========  ==========================================

The four pairs and two delay lines make 624 registers. The map is meant for a
top that places, resizes or checks the block's netlist again, for example in
a flat ECO. The listed registers must then keep their sites and orientations,
because the timing of the SRAM paths that sign-off passed rests on the short
wires across the channels. A top that moves one of them has changed the
block, and the SRAM paths must be timed again.

``make views-check`` reads the map back against the DEF of the routed
database, which is also the source of the GDS. It passes only when every
line parses, every register is at its listed site and orientation, the map
names every sliced flop once and nothing else, and every register is level
with its listed pin and stands beside that macro. The netlist check
also finds each listed register as a flop of ``prach_fe.v``. On the release
1.3 views all 624 registers were at their sites. Repair left 27 tie cells in
the netlist that are named after registers, four of them after sliced ones,
such as
``g_engine[0].u_engine/g_pair_0.pair_wdata_q_0[38]$_DFF_P__2710``, which ties
that register's input low. A top that finds the registers by a name pattern
must therefore keep to flops.

Spare cells
-----------

The block carries spare gates and flops, so that a late logic fix can be
made in the metal layers alone, with every cell where it stands. The spares
stage places them after the scan chains are stitched and before detailed
placement, in 60 clusters. A cluster stands in one row and holds one gate of
each kind below, a ``TIELOx1`` in its middle that ties every input of the
cluster low, and, in every second cluster, a spare flop at its east end. A
spare's output is left open until an ECO takes it into use. The cells are
fixed in place, so detailed placement and the flow's ECO rounds move the
logic around them. All 570 are free in release 1.3, because the change that
release 1.2 made on spares is now in the RTL (see ECO 1).

=========================  ===============================  ======
master                     function                         count
=========================  ===============================  ======
``NAND2x1_ASAP7_75t_L``    ``Y = !(A & B)``                 60
``NOR2x1_ASAP7_75t_L``     ``Y = !(A | B)``                 60
``INVx2_ASAP7_75t_L``      ``Y = !A``                       60
``BUFx2_ASAP7_75t_L``      ``Y = A``                        60
``AO21x1_ASAP7_75t_L``     ``Y = (A1 & A2) | B``            60
``OA21x2_ASAP7_75t_L``     ``Y = (A1 | A2) & B``            60
``AO22x1_ASAP7_75t_L``     ``Y = (A1 & A2) | (B1 & B2)``    60
``XOR2x1_ASAP7_75t_L``     ``Y = A ^ B``                    60
``SDFHx1_ASAP7_75t_L``     scan flop, output ``QN`` only    30
``TIELOx1_ASAP7_75t_L``    ``L = 0``, the cluster's tie     60
=========================  ===============================  ======

That makes 480 gates and 30 flops, about 1% of the 44,166 cells of the release
1.3 database without taps and fill, and 570 cells with the ties. All are LVT,
and none is on the flow's dont-use list. The kit has no 2:1 mux, so the AO22
stands in for one: the select goes to ``A1``, its inverse from the cluster's
inverter to ``B1``, and the two data inputs to ``A2`` and ``B2``.

The clusters are shared over the logic areas by their free row area. They
never stand in a macro's halo, nor in a row of the same area that holds a
sliced register, so the wires from the sliced registers to their macro pins
stay as short as before.

==============================  ========  =====  =====  ==============
area                            clusters  gates  flops  mean / largest
                                                        distance (um)
==============================  ========  =====  =====  ==============
front end                       12        96     6      13.5 / 29.8
south strip                     14        112    7      13.2 / 32.5
north strip                     14        112    7      12.2 / 28.5
channel c0                      6         48     3      11.8 / 23.7
channel c1                      4         32     2      13.3 / 28.4
channel c2                      6         48     3      11.1 / 23.8
channel c3                      4         32     2      11.9 / 23.0
==============================  ========  =====  =====  ==============

The distances run from the centre of each cell of the area to the tie of
the nearest cluster, Manhattan, as ``make layout-report`` gives them for the
release 1.3 database. The 55 cells of the east strip, nearly all of them
port and repair buffers, are up to 47.2 um from a cluster. A cluster's
cells are named ``spare_<n>_<function>``, for example ``spare_21_nand2``,
``spare_21_tielo`` and ``spare_21_sdfh``, and its tie net is
``spare_21_tie``. The odd clusters hold the flops.

The gates, the ties and the tie nets are dont_touch, so repair and the ECO
rounds leave them alone. The flops are not, because the tree builder stops
on a dont_touch flop. A free flop has its ``CLK``, ``D``, ``SI`` and ``SE``
pins tied low like the gates' inputs, so no clock reaches it and it holds no
state that matters. Sign-off reads the free flops' clock pins as constant,
and its ``clocks`` and ``constrained`` checks count no register without a
clock and no unconstrained endpoint on them (run record Spare cells).

``prach_fe_spares.csv`` lists every spare with its site in the routed
database. Its first line names the script and the sources that it was
written from, and the second holds the column names:

==================  ==========================================================
column              content
==================  ==========================================================
``instance``        instance name in ``prach_fe.v``
``master``          cell master
``kind``            ``gate``, ``flop`` or ``tie``
``region``          ``front``, ``south``, ``north`` or the channel ``c0`` to
                    ``c3``
``x_um``, ``y_um``  lower-left corner of the placed cell, in um from the
                    block's lower-left corner
``orientation``     ``R0`` or ``MX`` (``N`` or ``FS`` in DEF)
``use``             the function that an ECO gave the spare, from the ECO's
                    list of the spares it takes, or ``free``
==================  ==========================================================

For example, the lines

.. code-block:: text

    spare_20_nand2,NAND2x1_ASAP7_75t_L,gate,south,239.112,9.450,MX,free
    spare_15_sdfh,SDFHx1_ASAP7_75t_L,flop,south,125.064,9.450,MX,free

of the release 1.3 map place the NAND2 of cluster 20 in the south strip, below
buffer 7, flipped, and the flop of cluster 15 in the same row, both free. On
the release 1.2 map the flop's use read ``sat_held[0]``, the bit of SAT_HELD
that ECO 1 gave it. ``make views-check`` reads the map back against the DEF of
the routed database. It passes only when every line parses, every spare is at
its listed site and orientation and on its listed master, the map names every
spare of the DEF once, the kinds, regions and counts agree with the flow's
settings and the floorplan, and every gate or flop marked in use drives a net
while every one marked free drives none. Its self-test flips the use of one
spare (``use_flipped``) and must see the check fail. ``make layout-report``
fails when a spare that the spares stage placed is missing from the database,
is on another master or has an input on no net or an undriven net. It counts
the spares in use and free by kind, and, given an ECO's list of the spares it
takes (``SPARES_USED``), fails when the spares in use differ from that list.
On the release 1.3 database it counts all 480 gates and 30 flops free. Its
self-test removes one spare gate, puts a second on a larger master and takes
the inputs of a third off their net, and the report must fail on each.

Using a spare
~~~~~~~~~~~~~

To find the spare of a given kind nearest to a point, for example a NAND2
near x = 130 um, y = 110 um in channel c1:

.. code-block:: text

    awk -F, '$2 ~ /^NAND2/ && $8 == "free" { d = ($5 > 130 ? $5 - 130 : 130 - $5) + ($6 > 110 ? $6 - 110 : 110 - $6);
        print d, $1, $4 }' build/views/prach_fe_spares.csv | sort -n | head -3

On the release 1.3 map this names ``spare_47_nand2`` in c1, 16.2 um away,
then ``spare_48_nand2`` at 26.4 um, the same two as on the maps of releases
1.1 and 1.2.

A metal-only ECO then takes the spare's inputs that it needs off the
cluster's tie net, wires them and the output to the logic being fixed, and
routes only the nets that changed (an incremental global route, the old
wires of the touched nets removed, a detailed route). An input that the fix
does not use stays on the tie where a low level suits it, such as ``B`` of an
AO21 used as an AND2. Where it needs a high level, such as ``B`` of an OA21
used as an OR2 or the second input of a NAND2 used as an inverter, the
cluster's spare inverter gives one, since its input is tied low. Tying both
``A`` inputs of an OA21 to one net makes an AND2, and of an AO21 an OR2, with
no high level at all. Every cell keeps its site, so the base layers do not
change. The fixed block must then be timed again in both modes. The ECO
should also write the list of the spares that it takes, with their
functions, so that ``make layout-report`` can hold the spares in use to it
and the views can mark them.

A spare flop needs more care:

- A free spare flop is on no scan chain, because the stitch stage and the
  floorplan check skip the ``spare_`` names. An ECO that takes one into use
  puts it on a chain of its own clock, or scan neither loads nor observes
  it. It wires ``SE`` from the nearest net of the scan enable, ``SI`` from
  the flop before it, and the next flop's ``SI`` from the new flop's ``QN``.
  The chains then differ from the chain order stage's, so the ECO writes a
  chain file of its own for ``make scan-shift`` and the views
  (``VIEWS_CHAINS``), and the stage's file is left as it is.
- Its clock pin is tied, so the ECO must cut ``CLK`` from the tie net and
  wire it from a leaf net of the clock tree that clocks the registers around
  the fixed logic, of the same clock and behind the same clock gate, if
  any. Every new sink loads its leaf and delays the sinks already on it, so
  the tree's skew, the leaf's slew and the hold of the paths around the leaf
  must be checked again.
- The ECO may add no cell, so a path short of hold is delayed with a spare
  buffer, the only delay it has.
- ``SDFHx1`` has only an inverted output, so the logic that it feeds takes
  ``QN``, or the spare inverter of the same cluster.

ECO 1
~~~~~

Release 1.2 added SAT_HELD and REVISION to the ring node (see the interface
specification, section Reading SAT) as a metal-only ECO of the release 1.1
layout. It took 65 spares from 16 of the 60 clusters, 57 gates and 8 flops,
47 of them in the south strip around the ring node as it was placed then.
Each held bit took a flop, an AO22, a NOR2, an inverter and an AO21, the
read strobe and address decode 19 gates, REVISION bit 0 one AO21, and five
spare buffers carried the ring reset to the held flops and delayed two scan
links for hold. Every cell kept its site and master, and only metal and vias
changed (run record Release 1.2).

Three things learned there apply to the next ECO on this block. The gates
that read a ring flop were taken from the clusters nearest it, so that the
flop's output kept its slew, and the ring reset was taken from the ring's
own inverter beside the node, because a reset taken from the synchronizer at
the north edge failed sign-off on capacitance and slew. The held flops
loaded five leaves of the ``ring_clk`` tree, which raised its skew at SS
from 14.8 to 23.5 ps and cost two scan links of the ring chain their hold
margin, so two spare buffers delayed them. The equivalence proof of the ECO
netlist gave no answer until each held flop carried the name of its
register, because a register that only a SAT_LO read loads is never loaded
by the random runs that pair registers by behaviour. The run record ECO 1
layout has the layouts that led to the final one.

From release 1.3 the same change is in the RTL and is synthesized, placed
and routed with the rest of the block, so no spare is in use. The eight
SAT_HELD flops are ordinary scan flops of chain 7, placed with the ring
node. In release 1.3 the ring node stands in the north strip under the ring
pins, all 571 of its cells above the columns of pairs 0 and 1, and the
``ring_clk`` tree has three levels, 15 buffers and two clock gates
(``make layout-report``). It reaches its 183 flops with 14.6 ps of skew at SS
(``make check-clock``). ``REVISION`` still reads 0x01. Release 1.2 and its
views, with the ECO's own targets, build only from the release 1.2 commit
(``e709659``).

Power
-----

The specification's IR budget (section Floorplan) assumes 3 mW for each
2048x39 SRAM and 1.5 mW for each 256x64 SRAM, and sign-off takes the same
figures. On the testbench's workload run at TT and 1.25 GHz, the sign-off of
release 1.4 puts the block at 49.58 mW, so four blocks draw about 0.20 W. Its
static drop there is 2.84 mV (0.41%) on ``VDD`` and 2.32 mV (0.33%) on
``VSS``, at the first delay-line SRAM, with a source on every M9 strap. The
power is less than release 1.3's 42.25 pJ a cycle would give at 1.25 GHz
(52.8 mW), because most of the SRAMs' power in the sign-off is the fixed
assumption above, which does not follow the clock (run record Release 1.4).
The drop of the top's grid at the block's straps comes on top of the block's
own, and the chip's budget must allow for both. The SRAM models carry no power
of their own, so every power figure here is an estimate.

Bring-up
--------

Both resets act synchronously through two flops, two to three cycles of their
own clock after the pin changes, so each clock must run while its reset is
low (see the interface specification, section Resets). In functional mode
``scan_en`` and ``scan_mode`` are tied low. We bring a block up in this order:

1. Start ``core_clk`` and ``ring_clk``, and hold ``core_rst_n`` and
   ``ring_rst_n`` low for at least three cycles of each clock.
2. Release both resets, in either order.
3. Hold ``ring_in_frame`` low at the first block of the ring for at least one
   ring cycle. A block that leaves reset ignores its ring input until it has
   seen the frame marker low for a cycle, and it keeps its own
   ``ring_out_frame`` low until then, so one low cycle at the start of the
   ring lets every block join.
4. Read ``ID`` (0xA7) from each block to see that the ring is whole.
   ``REVISION`` reads 0x01 on a block of release 1.2, 1.3 or 1.4 and 0 on
   earlier ones.
5. Write ``PERIOD``, ``FORMAT``, ``SKIP_LO``, ``SKIP_HI`` and ``FREQ_0`` to
   ``FREQ_3``, then write ``COMMIT``.
6. The block loads the new settings at the first strobe that finds the commit
   request past its synchronizer, and an occasion can open at that strobe.
   ``STATUS`` bit 0 stays high until the handshake has ended, and bit 1 (core
   was reset) is cleared by that load.

A block takes one commit at a time. The next set may be written to the shadow
registers at any time, but the controller waits for ``STATUS`` bit 0 to fall
before it writes ``COMMIT`` again. A COMMIT written while bit 0 is high is
rejected, leaves the pending commit as it was, and sets bit 2 until a later
COMMIT is accepted, so a read of ``STATUS`` after each COMMIT shows whether it
was taken.

Samples may arrive on ``s_axis`` at any time. They are dropped until an
occasion opens, and ``m_axis_tready`` may be held high.

A core reset alone, later on, returns the active settings to their reset
values, so ``PERIOD`` is 0 and no occasion opens. The shadow registers on the
ring side keep their values, so a new ``COMMIT`` alone restores the settings,
and ``STATUS`` bit 1 tells the controller that one is needed. A ring reset
alone clears the shadow registers, while the core keeps running on its active
settings. The registers must then be written again before the next
``COMMIT``.

After a ring reset, ``STATUS`` bit 1, ``DROPS`` and ``SAT`` read 0 until the
core's first status word lands, four ring cycles after the reset ends, and
then the core's counts, which the ring reset does not clear. An antenna that
finds its region still busy is counted in ``DROPS`` when its first write is
due, after SKIP output samples (about 110 us for f0), not at the strobe, so a
controller that checks for drops reads ``DROPS`` once that time has passed.

Four blocks on one ring
-----------------------

The four blocks form one daisy chain on ``ring_clk``. The controller drives
``ring_in_frame`` and ``ring_in_data`` of block 0, each block's
``ring_out_*`` drives the next block's ``ring_in_*``, and block 3's outputs
return to the controller. ``ring_clk`` and ``ring_rst_n`` may be shared by all
four. The blocks are identical and have no identity pin: a block is addressed
by its place in the chain, through the hop byte (see the interface
specification, section Configuration ring).

Every block passes each byte on one ring cycle later and decrements the hop
byte. The block that receives a hop of 0 executes the frame and passes on a
hop of 255, which no later block can count down to 0 again. The controller
therefore sends a hop of n to reach block n, and the frame comes back after
four ring cycles with a hop of 252 + n. For example, a read of ``ID`` from
block 2:

===========  ===========  ===========  ===========  ==========================
byte         sent         at block 2   returned     meaning
===========  ===========  ===========  ===========  ==========================
hop          0x02         0x00         0xFE         executed by block 2
command      0x02         0x02         0x02         read
address      0x0F         0x0F         0x0F         ``ID``
data         0x00         0x00         0xA7         the block's identity
===========  ===========  ===========  ===========  ==========================

A frame sent with a hop of 4 comes back with a hop of 0 and its data
unchanged, because no block took it. Frames need one low cycle of
``ring_in_frame`` between them, so the controller can send one frame every
five ring cycles (50 ns).

All four blocks take ``sf_strobe`` from the timing unit, and each loads its own
commit at the first strobe after its request has crossed. To have all four
change their settings at the same strobe, the controller writes the four
``COMMIT`` frames together and well clear of a strobe (strobes come every
1 ms), then checks that ``STATUS`` bit 0 of each has fallen before the next
strobe.

Changes from release 1.3
------------------------

Only the core period changed, from 889 to 800 ps. The DDC and the framer keep
their timing, so the outside budgets of the sample bus, the bins and TREADY
are the same, and the block's own share of each is 89 ps smaller. The core
test ports follow the period at 40% of it (320 ps, from 356 ps), and the
crossing and reset bounds at one period (800 ps). The pins, the outline, the
supply straps, the register map and the function are those of release 1.3. The
views are new, because the layout was built again at 800 ps, so the clock
insertion, the arcs and the hand-off SDC of release 1.3 must not be mixed with
those of release 1.4. ``REVISION`` reads 0x01 on both grades, so software
cannot tell them apart over the ring.

Compact outline (release 1.5)
-----------------------------

Release 1.5 also builds the block for the cost-down chip, whose slots are
288.9 um wide and 202.5 um high. The derivative has the same RTL, function,
register map, clocks, constraints and port budgets as the released outline,
and ``REVISION`` reads the same on both. Its die is 288.900 x 202.500 um, with
the core 2.16 um inside it, and every pin is on the same edge as on the
released outline. ``make ... OUTLINE=compact`` builds it in ``build/compact``,
and its views are written to ``build/compact/views`` with the same file names
as above. The released outline stays the default, with release 1.4's pins.

The pins are placed by interface, in bit order within each group, and the
views write their table (``prach_fe_pins.csv``, every pin's layer and
rectangle) and this summary of it (``prach_fe_pins.rst``):

=====================  =====  ======  ====  ====================
interface              edge   layers  pins  centres (um)
=====================  =====  ======  ====  ====================
sample bus and strobe  west   M4      37    y 180.252 to 197.772
core clock             west   M6      1     y = 117.008
core reset             west   M6      1     y = 110.032
bins                   east   M4      52    y 4.284 to 31.740
ring                   north  M5      20    x 6.828 to 39.132
scan                   south  M5      18    x 83.340 to 196.668
=====================  =====  ======  ====  ====================

The pin shapes are those of the released outline (0.084 x 0.024 um on M4 and
M5, 0.069 x 0.032 um on M6). The sample bus sits near the north-west corner,
above the delay lines, the bins low on the east edge beside ``bin_out`` in the
south strip, and the ring pins on the north edge above the front-end column.
``core_clk`` enters level with the clock trunk, which runs at the buffer row's
mid-height. The scan pins run ``scan_en``, ``scan_mode`` and then
``scan_in[k]``, ``scan_out[k]`` for each chain in turn.

The supply pins are the block's M8 and M9 straps, as on the released outline.
The M9 straps stand at the same x positions (VSS from x = 3.36 um and VDD from
5.96 um, every 10.8 um) and run from y = 2.151 to 200.349 um. The M8 straps
are nine pairs, centred on the shorter core, with VSS at y = 12.748 um and VDD
at 15.348 um and then every 21.6 um, from x = 2.16 to 286.74 um.

What differs from the released outline's views:

================================  ===================  ====================
figure                            released             compact
================================  ===================  ====================
outline (um)                      288.900 x 231.120    288.900 x 202.500
M8 strap pairs                    11                   9
core clock at its registers, SS   241.7 ps on average  251.0 ps on average
core insertion, SS / FF           302.7 / 197.0 ps     318.0 / 206.9 ps
core skew, SS / FF                52.8 / 44.6 ps       62.3 / 50.0 ps
ring insertion, SS / FF           179.9 / 115.5 ps     184.1 / 115.2 ps
================================  ===================  ====================

The insertions are ``make check-clock`` figures and the mean arrivals those
of the hand-off SDC at SS. A top must balance its registers against the
compact block's mean arrival, 9.3 ps later than the released block's, and the
timing views carry it on each clock pin. The chain file, the slice map and the
spare map list the same 11,010 chain flops, 624 sliced registers and 570
spares at the derivative's own places.

Views after the RTL mends
-------------------------

Two RTL changes since release 1.5 (an antenna's buffer region is checked at
its first write, and the ring holds its status acknowledge high during a ring
reset) change no port, pin, register or budget. Both outlines were laid out
again from synthesis, so their views are new, and a top must not mix them with
release 1.5's. Synthesis keeps 11,004 registers, six fewer than release 1.5,
and each of them is on a chain. The figures below come from the views of
commit ``5274626`` on one build: the released outline's from the run of ``make
signoff SIGNOFF_FLAGS=--record`` (``SIGNOFF PASS prach_fe``), the compact
outline's from ``make OUTLINE=compact check-clock views views-check`` on a
final database whose DEF is the one of the compact sign-off at ``5acbfc5``.
Arrivals are those of the hand-off SDC's header (mean over the clock's
registers, then the early and late arrival of the register nearest the mean),
insertions and skews those of ``make check-clock``.

===================================  ========================  ========================
figure                               released                  compact
===================================  ========================  ========================
core clock at its registers, SS      230.1 (212.9, 247.4) ps   250.9 (230.6, 271.1) ps
core clock at its registers, FF      138.8 (128.3, 149.2) ps   153.8 (141.4, 166.1) ps
ring clock at its registers, SS      71.5 (66.8, 82.1) ps      96.9 (87.5, 106.2) ps
ring clock at its registers, FF      43.3 (40.9, 49.5) ps      58.7 (53.3, 64.0) ps
core insertion, SS / FF              287.7 / 185.5 ps          289.6 / 178.9 ps
core skew, SS / FF                   60.0 / 51.1 ps            33.9 / 21.8 ps
ring insertion, SS / FF              84.5 / 51.0 ps            107.9 / 65.1 ps
ring skew, SS / FF                   15.8 / 10.5 ps            4.2 / 4.1 ps
chain flops                          11,004                    11,004
buffers and inverters on the links   729                       623
port paths held within 1 ps, SS/FF   469 / 463                 505 / 505
===================================  ========================  ========================

The chain file, slice map (624 registers) and spare map (570 spares, none in
use) of each outline were read back against its netlist and DEF by ``make
views-check``, and every check passed.

What was not checked
--------------------

The views of release 1.3 and release 1.4 were read back, and the numbers above
come from those reads and from the flow's own reports on the same databases,
as each passage says. Release 1.4's views come from its release run
(``SIGNOFF PASS`` on a clean checkout, run record Release 1.4). The abstract
has not been placed in a top and routed to, the supply alignment above has not been tried
with a top grid, and the views were not compared with flat timing of the block
inside a top.
No top's placer has read the slice map, and no tester has read the chain
file. Patterns are shifted through the chains in simulation by ``make
scan-shift``, which reads the chain order stage's file, not the views'. The
GDS is the final database's, as handed to sign-off, and its DRC, LVS and IR
drop are judged there, not by the views check. Of the sign-off's checks on
release 1.3 only the slack check that ``make views-check`` runs is quoted
here. The self-tests of the views check (the router's extraction, the
shifted ``sf_strobe`` delay and the faulty chain, slice and spare maps) have
not been run on the release 1.3 database, which is why the router's figures
above are release 1.1's. The release 1.3 pins were compared with the table
taken from the release 1.2 DEF, not with the release 1.2 LEF. ECO 1 of release
1.2 is the only ECO that has followed the steps under Using a spare on this
block. Since its own targets left the flow, the layout report's comparison
with an ECO's list of the spares it takes and the views' marking of spares in
use have not run, because no spare of release 1.3 is in use.
