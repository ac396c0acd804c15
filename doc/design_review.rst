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
       last bin has left, and an occasion that finds it busy is dropped for
       that antenna and counted, never written.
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
