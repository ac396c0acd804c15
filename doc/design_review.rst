Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
concrete failing case, worked by hand. The plan was fixed for every one, and
the last column names the test or run that shows the fix. Testbench runs are
the ``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Format B4 has twelve repetitions. At full scale twelve sums of the
       largest filter output exceed the 19-bit buffer word, and since only
       the output may saturate, the word wraps and all 139 bins are wrong
       with no flag.
     - serious
     - Above eight repetitions each sample is halved, rounding half to even,
       before it is added, and the block exponent starts at 1. The model
       does the same.
     - run ``full_scale`` (B4 at full-scale input, bit-exact)
   * - R2
     - With one engine, a short occasion that follows a long one starts its
       capture about 102 us after the long sequence's last sample, while the
       long readout still runs. Capture has priority, so it would overwrite
       words 0 to 255 of antennas still waiting for readout.
     - serious
     - Short occasions use words 1536 to 2047, which a long sequence never
       touches.
     - run ``long_then_short`` (long occasion, TREADY low across the next
       strobe, then a short occasion, both bit-exact)
   * - R3
     - Format 1 repetitions run from 684 to 2284 us, so strobes at 1 and 2 ms
       fall inside the sequence. Reloading the NCO phase at every strobe
       steps the phase in mid-repetition.
     - serious
     - The phase is loaded only at the strobe that opens an occasion and runs
       freely through it.
     - runs ``long_repeat`` and ``format2`` (strobes inside the sequence)
   * - R4
     - A commit loaded at a strobe inside a format 1 occasion changes the NCO
       and capture in the second repetition. A switch to a short format
       during readout changes the pass count, bin count and TUSER part-way
       through an antenna.
     - serious
     - Each occasion copies the settings at its opening strobe, and they
       travel with its regions through the engine and the output.
     - runs ``long_repeat`` (commit during capture) and ``commit_in_readout``
   * - R5
     - A two-entry skid buffer covers one cycle of TREADY delay, but several
       bins are in flight after a read. TREADY low for 200 us after a format 0
       occasion lets the next capture overwrite bins not yet sent.
     - serious
     - Bin reads issue only with FIFO credit. Each region stays busy until its
       last bin has left, and an antenna whose first write finds it busy is
       dropped from its occasion and counted, never written.
     - run ``stalls`` (random TREADY stalls, then a long stall across the next
       occasion with the drops counted)
   * - R6
     - A ring reset released three bytes into a frame for a further node
       raises ``ring_out_frame`` on a data byte, which the next node reads as
       a hop count, so a false write or commit can follow.
     - serious
     - After its reset the node holds ``ring_out_frame`` low and ignores its
       input until ``ring_in_frame`` has been low for a cycle.
     - run ``ring_reset``
   * - R7
     - A ring reset during a pending commit clears staging while the core may
       be loading it. A core reset alone returns the active settings to
       their defaults while the ring reports the commit complete.
     - serious
     - Staging registers have no reset and hold while the request is high.
       The handshake is four-phase. After a core reset the core stays idle
       until the next commit, and the ring reads a sticky core-reset flag.
     - runs ``ring_reset`` and ``core_reset``, each with an access in the
       first cycle after the reset ends
   * - R8
     - Stitching scan chains by location puts the ring chain's last flop near
       the south pins, likely a synchronizer stage, which fails the crossing
       check.
     - minor
     - Synchronizer stages are stitched one after the other, and every chain
       ends on an ordinary flop.
     - sign-off crossings check after layout, and the scan shift simulation
       through every chain (first full pass)
   * - R9
     - A clock trunk along the north strip reaches the farthest south-strip
       flops over about 556 um, 330 to 385 ps with gates and leaves, against
       the 350 ps insertion limit.
     - serious
     - The clock enters at mid-height, and the tree builder's top levels run
       east just below mid-height on M6 and M7 over the macros, branching
       north and south in the front end and the channels. Insertion follows
       from the eight stages rather than the wire, 297.2 ps at SS on the
       signed-off layout. No trunk was built by hand (specification, section
       Clock tree).
     - clock tree run with the insertion and skew report at every corner
       (first full pass)
   * - R10
     - Clocking the buffers 50 ps early leaves 30 ps of skew for every flop,
       against 25 to 84 ps measured on gated ASAP7 trees, so skew reaches 80
       to 134 ps.
     - serious
     - The macros hang on the register tree with no early clock. Their 50 ps
       hold is met by delay cells on their inputs, with room kept in the
       channels. Useful skew is used only within what the measured flop skew
       leaves.
     - same clock tree run, and sign-off hold at FF
   * - R11
     - At 54% the core is 288.7 x 230.9 um. The drawn strips add to 234.6 um
       of height and 283.6 um of width, leaving a 5 um east strip for
       ``bin_out``.
     - serious
     - The floorplan script derives every strip from the outline: a front end
       of about 45 um, channels of 20 and 15 um, 32 um strips, and an east
       strip of at least 11 um.
     - placement run with the floorplan check (utilization, aspect, strips,
       keep-outs)
   * - R12
     - The plan put the write registers 70 um from their pins. Read data for
       bit i is at 0.048 + 1.776 i um and write data at 70.320 + 1.776 i, so
       one band per bit cannot serve both.
     - serious
     - Two sets of bands: the capture register at the read pin's height and
       the write register at the write pin's height, with address and control
       level with their pins.
     - slice script and its register map, and the check that every sliced
       register sits at its site in the routed database
   * - R13
     - The size target counts placed cells, but the engine count was to be
       chosen at synthesis. Hold repair, the clock tree and about 2,800 SRAM
       input delay cells add several thousand cells.
     - minor
     - The engine count is chosen from the first synthesis plus the growth
       seen at the first placement. The count after the clock tree and hold
       repair is the one compared with 50,000.
     - cell counts after synthesis, placement, clock tree and hold repair in
       the run records

Second reading of the plan
--------------------------

A second reading of the plan after the first full pass gave five more cases.
Three of them were already covered by the plan and the design, and the tests
named below show it. Two changed the design or the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - R14
     - A commit loaded while a format 2 occasion still captures would open
       a short occasion at that strobe and reload the shared NCO and filters
       with the new frequency and rate, so the rest of the long capture is
       mixed and decimated wrongly.
     - serious
     - Already in the plan. A strobe that would open an occasion during a
       capture opens none and counts one drop for every antenna, and the
       front end runs on the occasion's own copy of FREQ and RATE.
     - run ``long_repeat`` (c0 loaded at a strobe inside the f1 capture,
       eight drops, f1 bins bit-exact)
   * - R15
     - Two engines that reach bin readout together could interleave bins of
       two antennas, so a framer that closes packets at TLAST gets mixed
       packets.
     - serious
     - Already in the plan. ``bin_out`` grants one engine for a whole
       packet, and the block has one engine.
     - every bench run: a bin of another antenna inside a packet fails it
   * - R16
     - The first transform pass has no previous pass to scale from, and four
       unscaled words near the 19-bit bound wrap in a radix-4 butterfly.
     - serious
     - Already in the plan. The capture records ``M0`` for each antenna, and
       the first pass is scaled from it.
     - run ``full_scale`` and the transform engine's unit test with DC at
       the 19-bit bound
   * - R17
     - A COMMIT written while a commit is in flight was remembered and
       copied the shadow registers only when it started, so writes made in
       between could put a set on the core that was never committed.
     - serious
     - A COMMIT in flight is now rejected. Staging is unchanged and STATUS
       bit 2 is set until a COMMIT is accepted, so software waits for bit 0
       to fall and repeats the write.
     - configuration unit test, and run ``ring_reset``
   * - R18
     - The plan gave a front end of about 45 um and an east strip of 11 um,
       which with the buffers and channels add to more than the core, and
       said that rows under 14 um get no taps while the east strip is under
       14 um.
     - minor
     - The plan now gives the frozen widths, which add up to the core. The
       tap cell is also the end cap, so every row segment holds taps. The
       floorplan check now covers every row segment.
     - floorplan check ``well_taps`` and its self-test

Reading at hand-off
-------------------

A reading of the signed-off block, as a chip team reads it at hand-off, gave
four findings on the design's evidence and documents. None changed the RTL or
the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - R19
     - The deadline runs from a long sequence's last sample at the antenna,
       but the drain figure counted from the capture window's last sample,
       which comes a filter group delay later. The plan also gave that delay
       as about 41,000 cycles, where the filters give about 7,100.
     - serious
     - The plan derives the group delay for each RATE from the filters, and
       the testbench counts the drain from the port cycle of the sequence's
       last sample. The figure rose from 154,658 to 161,762 cycles, which
       leaves 20% of the deadline.
     - run ``workload`` (``FIGURE drain_cycles``) and the sign-off's goal
       on it
   * - R20
     - Two control mutants survive. One keeps the engine's clock gate open
       while the engine is idle, and no test looks at the gate.
     - minor
     - The engine's unit test now fails on any clock edge that the gate lets
       through in an idle cycle. The top-level testbench cannot see the gate
       without looking inside the block, so that mutant stays a survivor. The
       other (``running`` stuck at 1) changes neither a pin nor the gate.
     - transform engine's unit test, run record on the mutant check
   * - R21
     - The plan's floorplan showed two engines, and its clocking text a
       hand-built trunk, neither of which was built.
     - minor
     - The plan now places the one engine's core, multipliers and pair
       registers as the layout shows them, and describes the tree as built,
       with its levels, buffers, layers, insertion and skew.
     - ``make layout-report`` and ``make check-clock``
   * - R22
     - The hand-off had no map of the sliced registers, so a top that
       re-places the block's netlist cannot tell which registers must keep
       their sites.
     - minor
     - ``make views`` writes the map from the routed database, and ``make
       views-check`` fails on a register away from its listed site.
     - views check and its self-test

Release 1.1 plan
----------------

The plan for release 1.1 (clock gates for the SRAMs and FIFOs, hold margin,
spare cells) was read for cases that would break the block. Each finding
below changed the plan before the work, and the last column names the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - An SRAM gate enabled by the select logic, a cycle ahead of the
       registered chip enable, passes an idle edge before each burst and
       drops the edge of its last access. A lone capture write is lost
       outright.
     - serious
     - Each SRAM gate is enabled by the chip-enable flop that drives the
       macro's ``ce_in``, so it passes exactly the edges where the macro
       samples ``ce_in`` high.
     - SRAM gate unit test, whose self-test fails copies with the enable a
       cycle early and a cycle late; top-level runs fail with the late one
   * - R24
     - The macros' clock pins are already the latest sinks (276 to 297 ps
       at SS, flops at 260 to 281 ps). A gate in series with each macro's
       buffer adds a stage, which uses up the insertion and skew room and
       takes the same time off the SRAMs' read setup and input hold.
     - serious
     - The gate replaces the macro's buffer beside its clock pin, fed from
       the same upper-level net with nothing behind it, and is resized to
       ICGx8DC for the pin's 25 fF.
     - ``make check-clock`` (insertion and skew at SS and FF)
   * - R25
     - The clock tree script takes each macro's clock pin off its net before
       the tree and hangs it on a new buffer afterwards. With a gate in the
       RTL that net is the gate's output, so the script stops, or leaves
       the gate driving nothing.
     - serious
     - The script takes the gate's clock pin off before the tree and rehangs
       it where the macro buffer stood. It stops if a macro is not driven by
       a gate of its own.
     - ``make check-clock`` (each macro on its own gate) and
       ``make check-clock-gates-selftest``
   * - R26
     - A fault that keeps a gate open, or ignores its test enable, changes
       no pin of the block, since extra edges come only with ``ce_in`` (or
       the FIFO write) low and the top-level testbench holds ``scan_en``
       low.
     - minor
     - The unit tests count the gated clock's edges in every cycle against
       the access and the test enable. The top-level testbench cannot see
       these faults without looking inside the block, which it must not.
     - SRAM gate and capture/``bin_out`` unit tests, and
       ``make unit-tests-selftest``
   * - R27
     - Spare flops added before stitching stop the stitch stage, which
       refuses a scan flop on neither clock, and the floorplan check fails
       on scan flops that are on no chain.
     - minor
     - Spares are added after stitching, under the prefix ``spare_``, which
       both scripts skip.
     - ``make check-floorplan`` (spare flops counted apart) and
       ``make scan-shift``
   * - R28
     - A spare flop with ``dont_touch`` stops the clock tree builder, and a
       spare without it can be removed or resized by repair.
     - minor
     - Spare gates and their tie cells are ``dont_touch``. Spare flops are
       not, have their clock and data pins tied, and are checked against the
       spares stage's list at the end.
     - ``make layout-report`` (spare check) and
       ``make layout-report-selftest``

Release 1.1 and the release 1.2 plan
------------------------------------

Release 1.1 as built, and the plan for release 1.2 (a metal-only ECO of the
release 1.1 layout and a corrected hand-off SDC), were read for cases that
would break the block or its sign-off. Each finding below changed the plan
before the work, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - SAT is read as two ring reads, SAT_LO (0x0B) and SAT_HI (0x0C), each
       from the live status copy, which every status transfer refreshes.
       With the count at 0x00FF when SAT_LO is read (0xFF) and at 0x0102
       before SAT_HI is read (0x01), software assembles 0x01FF, 253 too
       high, or 0x0002 in the other order.
     - serious
     - SAT_LO and SAT_HI are unchanged. A SAT_LO read holds the high byte of
       the same copy in the same cycle, a new read-only register SAT_HELD
       (0x0D) returns it, and REVISION (0x0E) reads 0x01 (interface
       specification, section Reading SAT). The change is made on spare
       cells of the release 1.1 layout (ECO 1).
     - the ring node's SAT read bench, which fails on the release 1.1 RTL
       and passes on the patched one (run record SAT read test of ECO 1),
       and ``make eco1-equivalence-final`` and the sign-off's ``equiv`` on the
       ECO netlist
   * - R30
     - The hand-off SDC ties the port delays to one register's clock pin, so
       the views' own session launches from that pin's early arrival and
       reads -4.5 ps of hold at ``scan_in[2]``, where sign-off reads
       +28.8 ps. One SDC also serves both corners, though the mean clock
       arrival is 232.1 ps at SS and 138.7 ps at FF.
     - serious
     - The port budgets refer to the clock as sign-off counts it at each
       corner, and the views check compares every port path with sign-off
       within a stated tolerance.
     - ``make views-check``, path by path against sign-off, and its
       self-test (run record Hand-off SDC)
   * - R31
     - Changing the RTL in place makes the identical base impossible. make
       synthesizes the new RTL, so the base is a new implementation whose
       DEF differs from release 1.1's. With the RTL kept at release 1.1
       instead, the equivalence reference is the old RTL and the proof of
       the ECO fails.
     - serious
     - The RTL, the testbench and the flow scripts stay at release 1.1
       (``b45f6a5``), so make rebuilds its layout. The change is a set of
       patches in ``eco/eco1`` that make applies to a copy in
       ``build/eco1/source``. The copy is synthesized on its own as the
       reference of the ECO's proofs, and has a sign-off configuration of
       its own whose frozen table holds the release 1.1 layout.
     - ``make eco1``, which stops unless the rebuilt base DEF has release
       1.1's MD5, the sign-off's frozen check (placement, base layers, pins,
       pin order and outline pass, ECO 1 stage), and
       ``make equivalence-final`` and ``equiv`` on the ECO netlist
   * - R32
     - A changed top-level testbench no longer matches the locked copy, so
       ``make lock``, ``make function`` and the sign-off's lock check fail.
     - serious
     - ``tb/`` stays as locked. The testbench change is one of ECO 1's
       patches and is applied to the copy only.
     - ``make lock`` and the sign-off's ``lock`` under the ECO
       configuration (``make eco1-function``) in CI, and ``lock`` in the
       release run (run record Release 1.2)
   * - R33
     - A SAT_HI that returned a captured byte would break existing
       software. Read HI then LO, with the count going from 0x00FF to 0x0305
       between polls, it gives 0x0005, and a driver that polls SAT_HI alone
       reads 0 for ever.
     - serious
     - SAT_HI keeps its behaviour, and the held byte has an address of its
       own (SAT_HELD).
     - the SAT read bench: both read orders give release 1.1's values, and
       SAT_HI polled alone follows the live copy after every transfer (run
       record SAT read test of ECO 1)
   * - R34
     - The bar for the hand-off SDC, the views' timing within a few
       picoseconds of sign-off, cannot be met by any SDC, because the views'
       session leaves out sign-off's parasitic corners (setup 75.7 against
       84.7 ps on internal paths).
     - serious
     - Each port path is compared with sign-off's slack on the same path
       within a stated tolerance. The gap on internal paths stays
       documented (integration notes, section Views).
     - ``make views-check``, path by path (run record Hand-off SDC)
   * - R35
     - The scan shift check reads the stitch stage's chain file. With eight
       spare flops in the ring chain that file is eight flops short, so the
       check fails and ``make signoff`` stops.
     - minor
     - ECO 1 writes its own chain file, with 183 flops in chain 7, and the
       base's file stays as it is.
     - ``make scan-shift`` on the ECO netlist with the ECO's chain file, 8
       chains and 0 mismatches. With the base's file chain 7 fails, with
       ``scan_out`` at x from cycle 175 (ECO 1 stage).
   * - R36
     - Few spare flops stand near the ring node, and loading a ring leaf
       delays the sinks already on it, which threatens hold into the new
       flops and along the chain.
     - minor
     - Every ring path is timed again, and hold is met with spare buffers
       only. The held flops stand 19 to 93 um from the ring node on leaves
       2, 3, 4, 5 and 7, and two spare buffers delay the chain's links into
       ``status_copy[4]`` and ``ring_out_data[6]``.
     - timing of every ring path through the new logic in both modes on
       our extraction, setup at least 4.39 ns at SS and hold at least
       19.0 ps at FF (run record ECO 1 layout), and sign-off's slack at SS
       and FF in both modes (run record Release 1.2)
   * - R37
     - The unit bench does not count for sign-off's mutants, and an extra
       bench does not count at a release, so a mutant that survives in the
       new logic cannot be answered there.
     - minor
     - The top-level testbench's patch reads REVISION, and SAT as SAT_LO
       then SAT_HELD, in every run, and its ``ring_reset`` run writes 0x0D
       and 0x0E and reads SAT_HELD after a ring reset. A survivor in the
       new logic is answered with a top-level case that saturates, or listed
       with its reason while the release bars hold.
     - sign-off's mutants under the ECO configuration (run record
       Release 1.2)
   * - R38
     - "An undecided point fails" cannot hold for sign-off's ``rtl`` check,
       which leaves undecided points to random runs by design, and the
       plan's list of frozen figures left out ``cells_removed``.
     - minor
     - An undecided point fails ``make equivalence-final`` and sign-off's
       ``equiv``, and ``rtl`` keeps its documented behaviour.
       ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` are goals of 0 in the ECO's configuration.
     - the release record's frozen figures (run record Release 1.2)

Release 1.2 and the release 1.3 plan
------------------------------------

Release 1.2 as built, and the plan for release 1.3 (a new layout in which the
hold repair is cut at its cause, with ECO 1 taken into the RTL), were read for
cases that would break the block, its sign-off or its hand-off. Each finding
below changed the plan before the work, and the last column names the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R39
     - Hold repair takes 9,267 of release 1.2's 52,412 placed cells (6,045
       in release 1.0). The chains are stitched by location before the tree,
       whichever gate or leaf clocks a flop, and the cells cost area,
       leakage and room beside the SRAM pins, and every ECO reroutes among
       them.
     - serious
     - Every hold cell is classed by pin, stage and clock relation first, and
       the flow changes what the table blames: the chain order, the margin
       stacked on the uncertainty, and the repair cell. No margin is given
       away, and hold cells and their area are held to half of release
       1.2's.
     - the cause table before and after (run records Hold cells of the
       release 1.2 layout by cause and Release 1.3), ``make layout-report``,
       sign-off slack in both modes
   * - R40
     - The views' SPEF is the router's own extraction. Port paths differ from
       the sign-off's by up to 16.7 ps and views-check allows 20 ps, so a
       port budget wrong by 15 ps would pass on a path whose gap is small.
     - serious
     - The views' SPEF is extracted as the sign-off extracts it, and the
       tolerance is derived from the match on the same layout.
     - ``make views-check``, and its self-test, which fails the router's
       SPEF
   * - R41
     - CI took 24 minutes at release 1.2 against its 20-minute aim, with
       ECO 1's patched bench, the bench on the release 1.1 RTL and the ECO
       configuration's checks added.
     - minor
     - With ECO 1 in the RTL its own CI steps leave, the unit benches run
       side by side and the function checks get the cores that CI leaves
       idle.
     - ``.ci/run`` time on the release commit (run record Release 1.3)
   * - R42
     - ECO 1's 129 rerouted nets cross 160 of the 696 DRC windows, and 110 of
       them were not checked; only the default draw ran on release 1.2's
       layout.
     - minor
     - Stays open for release 1.2, whose layout release 1.3 replaces.
       Release 1.3 runs the default draw and two further seeds.
     - DRC draws on the release 1.3 layout, windows counted (run record
       Release 1.3)
   * - R43
     - A chain order by leaf alone still leaves links near the repair
       margin. A link within one leaf has about 16 ps at FF, and links whose
       clock paths part near the root lose up to about 16 ps more to the
       derate and end below the +10 ps sign-off margin.
     - serious
     - The link rule is its timed hold slack at FF, derated and with the
       common path removed, at least the repair margin, preferring one leaf
       or leaves with a common parent. The cause table gives that slack
       before repair. The repair margin falls from 14 to 11 ps only because
       the routed stages are now timed on the sign-off's extraction, which
       our timer matched within 0.7 ps at every hold end.
     - the cause table, hold cells by class after the change, sign-off hold
       in both modes (run records Hold repair at its cause and Release 1.3)
   * - R44
     - One run cannot judge an idea: two placements of nearly the same
       netlist gave 3,950 and 5,055 hold cells after the tree, so an idea
       worth 1,000 cells cannot be told from scatter.
     - serious
     - A baseline of the new netlist on three placement seeds, with its
       spread recorded. An idea counts when its gain on the same seeds
       exceeds the spread.
     - the baseline and idea runs (run record Hold repair at its cause)
   * - R45
     - Stitching after the tree takes the chains out of CI: CI's floorplan
       check reads the placed DEF and would find about 11,000 scan flops on
       no chain, and the scan shift and the placed netlist's proof read the
       stitch stage's chains.
     - serious
     - The chains stay stitched at placement. After the tree only the order
       within each chain changes, and the chain file is written again.
     - CI's floorplan check and scan shift, and the scan shift on the final
       netlist with the reordered chains in ``make signoff``
   * - R46
     - The new testbench lock fails the earlier releases' own sign-off, since
       ``tb/`` at ``e709659`` is release 1.1's testbench. A line saying that
       release 1.2 was signed off against release 1.1's testbench would be
       false, since its bench and gate-level runs ran the patched one.
     - serious
     - The README says that the earlier commits rebuild their layouts and
       views but fail ``lock`` against the current lock, that their records
       stand, and which testbench each release's bench ran.
     - README, Release 1.2 section
   * - R47
     - The release's caps measured other things: an area cap of 8,490 um2
       less half the hold area is missed by a layout that exactly halves the
       hold area, since ECO 1's logic now comes as synthesized cells; a power
       cap of 47.9 mW is below release 1.2's recorded 47.907 mW; the layout
       report gives no hold cell area; the views carry no chain file.
     - minor
     - ``cell_area_um2`` at most 8,490.0 um2 and ``power_mw`` at most
       47.91 mW as goals of the configuration. The hold target is on the
       hold cells' count and area, with a line in the layout report. The
       views carry the final chain file and views-check reads it back.
     - sign-off goals, ``make layout-report``, ``make views-check``

Release 1.3 and the release 1.4 plan
------------------------------------

Release 1.3 as built, and the plan for release 1.4 (the 1.25 GHz grade of the
same RTL, with the core period set in one place), were read for cases that
would break the block, its sign-off or its hand-off. Each finding below
changed the plan before the work, and the last column names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R48
     - The specification still sizes the block at about 50,000 placed cells,
       while release 1.3 measures 44,166 with one engine, since the hold
       repair no longer adds the cells that the estimate counted. A reader
       takes the block as short of its size, or pads it.
     - minor
     - The size paragraph gives the count measured with ``NUM_ENGINES`` at 1
       and why it is under the estimate. Nothing is added to reach a size.
     - sign-off's placement count, ``make layout-report``
   * - R49
     - The pins come from a table generated from release 1.2's DEF. On a new
       outline the table would put pins off their edges or outside the die.
     - minor
     - Kept for this outline, which release 1.4 does not change. A new
       outline needs the pins placed by query again and a new table.
     - ``make check-floorplan``, pin sides
   * - R50
     - The ring tree reaches its flops within 86 ps at SS and the core tree
       within about 280 ps, so the 63 ring to core data ends that mode
       ``shift`` times take four or five hold cells each, about 300 of the
       hold cells.
     - minor
     - Delaying the ring tree at the tree stage is allowed within the
       specification's insertion and skew limits. With 1,361 hold cells
       against the target of 2,000 at 800 ps it is not needed and was not
       done. On the release 1.4 layout the ring tree reaches its flops at
       179.9 ps at SS, and flop data pins carry 286 hold cells (384 in
       release 1.3).
     - ``make hold-report``, hold cells by class
   * - R51
     - The grade asks for setup slack of at least 0 at 800 ps, while our own
       margin is +25 ps at SS. A layout with 10 ps would pass the
       specification, fail the margin, and leave the grade without a rule of
       its own.
     - serious
     - The grade is signed off at the specification's uncertainty with slack
       of at least 0. The +25 ps margin belongs to the 1.125 GHz part and is
       shown by a slack run of the same layout at 889 ps.
     - sign-off slack at 800 ps, ``make grade-timing`` at 889 ps
   * - R52
     - Release 1.3's worst path is the CIC's last comb stage
       (``stage_ant[11]`` to ``out_i[14]``), not the integrator loop. A fix
       aimed at the loop would leave the grade's worst path as it was.
     - minor
     - The path table names the last comb stage and the integrator loops as
       separate classes, each timed on its own.
     - the path table at 800 ps on three seeds (run record Setup paths of
       release 1.3's RTL at 800 ps, by class)
   * - R53
     - Release 1.3's timing view put ``m_axis_tready`` about 32 ps short at
       800 ps, which would call for a change at the AXI ports.
     - serious
     - TREADY is a class of its own in the path table. A two-entry output
       stage in ``bin_out`` that leaves TREADY on four flops was tried at
       placement and not adopted. Correction: on the layout built at 800 ps
       the path table reads +32.3 to +54.7 ps at global route and sign-off
       +41.2 ps, so no change at the AXI ports was needed.
     - the path table, sign-off's input slack of ``m_axis_tready``, the
       setup arc of the rebuilt timing view
   * - R54
     - A DRC coverage goal of 90% cannot be reached by draws of windows.
       Each draw takes 140 of the 696 windows at random, so 90% would take
       about eleven draws, and three covered 238 windows on release 1.3.
     - minor
     - No coverage goal. The default draw and two further seeds run, the
       distinct windows are counted, and the README gives the share left
       unchecked.
     - the DRC draws and ``make drc-windows``
   * - R55
     - The fallback could not close. With the period goal pending the run
       ends in ``SIGNOFF OPEN``, and the release bars allow nothing open.
     - minor
     - After three attempts the SDC would take the shortest period that signs
       off, the goal would stay pending with it, and the README would say
       that the 1.25 GHz grade is not signed off. Not needed, since 800 ps
       signed off.
     - the release run's ``SIGNOFF PASS`` at 800 ps; README, Status
   * - R56
     - The locked testbench sends the antennas in turn, so forwarding between
       consecutive samples of one antenna in the CIC is never exercised. A
       forwarding change that broke it would pass, and its mutants would
       survive unseen.
     - serious
     - A forwarding change would have to list its survivors. None was made.
       The CIC unit bench now drives one antenna on consecutive cycles and
       the other orders the stream allows, and its self-test must fail on an
       integrator written a cycle late without a forward.
     - the unit bench ``front_end`` and its self-test

Release 1.4 and the release 1.5 plan
------------------------------------

Release 1.4 as landed, and the plan for release 1.5 (the same block built a
second time as a derivative on the compact outline, 288.900 x 202.500 um),
were read for cases that would break the block, its sign-off or its hand-off.
Nothing was run for this reading. The last column names the test or run that
covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R57
     - The README has grown to 23.6 KB. Most of it is the history of releases
       1.0 to 1.4, which a reader has to pass before reaching the targets
       table.
     - minor
     - The README holds the design, one picture, the targets table with a
       column for each outline, building and testing, and Status with one
       line per release. The history is in the release notes.
     - README
   * - R58
     - The compact outline breaks the block's outline targets. Its aspect is
       288.9 / 202.5 = 1.427 against 1.25, and its starting utilization is
       (6,384.7 + 28,500.3) / (284.58 x 198.18) = 61.9% against 54%, so the
       floorplan check fails. The locked die-area limit of 66,771 um2 still
       passes, so the sign-off would not see it. An outline 1.25 times as
       wide as its 202.5 um height is 253.1 um wide, 31.5 um short of the
       284.58 um row.
     - serious
     - The derivative has specification limits of its own, with the die area
       at most 58,503 um2. The floorplan check takes each outline's targets
       (aspect, utilization, strips and clock pin height) from one table and
       has a self-test for each outline.
     - ``make check-floorplan`` and ``check-floorplan-selftest`` with
       ``OUTLINE=compact`` (in CI), the derivative's sign-off
       (``die_area_um2`` goal)
   * - R59
     - The scripts are tied to the released outline. A die width of 1.25
       times the height gives 253.125 x 202.5 um, with the core's east edge
       at 286.74 um, outside the die. A centred row of the buffer SRAMs leaves
       strips of 15.79 um, where release 1.4 placed 10,196 cells in a 30.1 um
       south strip. Rounding the row up to the track at the top edge puts the
       macros 4 nm outside the core. The spares stage always builds a north
       region and stops with ``region north has no free row``.
     - serious
     - The die box and the row position are settings of the outline
       (``flow/outlines.tcl``). The row is rounded down to the M4 track at
       the top edge, and the spares stage skips a strip lower than one row.
     - the derivative through placement in CI, ``make eco`` on the default
       outline keeping release 1.4's final DEF MD5
       ``b2d9b8e910d85fae50994de916bd7596``
   * - R60
     - The planned CI step, a floorplan of the derivative and its check,
       could not pass and would miss R59. The check reads a placed DEF, the
       scan share and chain checks fail on a floorplan alone, and the spares
       stage is never reached.
     - serious
     - CI takes the derivative through placement, its floorplan check and
       the sign-off's early check on its placed database.
     - ``.ci/run`` (targets ``place``, ``check-floorplan``,
       ``check-floorplan-selftest`` and ``early-placed`` with
       ``OUTLINE=compact``)
   * - R61
     - Three figures assumed the released die. The DRC window count fixed
       the die at 288.9 x 231.12 um, with window rows of 9.63 um where the
       compact die gives 8.44 um. The scan link limit was 226.8 um, the
       released core height, against 198.18 um on the compact core. The
       views went to one folder, so two LEFs of different sizes overwrite
       each other.
     - minor
     - The window count reads the die from the DEF and derives the grid from
       it (29 x 21 windows on the compact die, since the sign-off cuts about
       10 um windows). The link limit is a setting of each outline in the
       outline table. The views go under each outline's build folder. On the
       compact core the ring chain climbs 205 to 219 um from the ring node to
       the flops beside the ring pins, so its limit is the core's height plus
       the front-end column's width (238.68 um) rather than the height alone.
     - ``make drc-windows-selftest`` (a compact die case),
       ``make views-check`` on both outlines
   * - R62
     - The pin rules named units that the placer puts down only after the
       pins are fixed. The ring pins nearest the ring node have no fixed
       place, and release 1.4 placed the ring node about 200 um from its
       pins. The clock trunk is not shorter on the
       compact outline (longest route about 402 um against 400 um). The top
       M8 VSS strap may fall past the 198.18 um core, which is not confirmed.
     - minor
     - Pin spans are given in coordinates in the outline table, and the plan
       no longer says that the tree is shorter. The M8 pairs are centred on
       the compact core (nine whole pairs), and the floorplan check holds
       every M8 strap to a partner of the other net inside the core.
     - the floorplan check's ``pin_spans`` and ``supply_pairs`` items,
       sign-off ``ir`` and ``lvs`` on the derivative
   * - R63
     - A long format in every subframe (PERIOD 1, format 0 or 3) loses two or
       three antennas of every second occasion, with TREADY high. The next
       strobe comes about 97 us after the sequence's last sample, while the
       engine still reads out the last antennas, and the region was checked
       at that strobe although the occasion first writes it about 110 us
       later.
     - serious
     - An antenna claims its region with its first write, after SKIP output
       samples, and the busy check is made there. An antenna whose region is
       still busy then is dropped and counted.
     - run ``consecutive``; the ``seq_capture`` unit bench (regions freed
       between the strobe and the first write, in the check's cycle and one
       cycle after it)
   * - R64
     - The first status copy after power-up, or after a ring reset alone, is
       stale. The core's status request and word have no reset, so while the
       ring is in reset the request stays high with a word from before the
       reset or from power-up, and the ring copies it when it leaves reset
       (DROPS reads 0xC3 at power-up from that state, or a count from before
       the ring reset).
     - serious
     - The ring's acknowledge is held high during a ring reset. The core then
       withdraws its request, and the first word that the ring copies is one
       taken after the acknowledge fell. The core side keeps no reset on the
       request, so a core reset still never withdraws a word that the ring
       may be sampling.
     - the ``cfg`` unit bench ``status_reset_tb`` (power-up state, ring reset alone, core reset during a held request)
