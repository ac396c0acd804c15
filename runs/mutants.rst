Mutant check of the RTL
=======================

The sign-off's mutant check changes one bit of an operator, condition,
constant or register in the RTL, runs the eleven testbench runs against the
changed design, and counts the mutant as caught when a run fails or hangs. It
draws 30 mutants over all modules and 20 more from the control logic. On the
RTL with one engine it passed in 574 s on 6 cores:

=========  ==========  ========  ==================
draw       caught      needed    survivors
=========  ==========  ========  ==================
all        30 of 30    26        none
control    17 of 20    14        103, 105, 106
=========  ==========  ========  ==================

No mutant was replaced as proved equivalent. The survivors, as the check's
table lists them:

.. code-block:: text

   103,control,survived,,rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
   105,control,survived,,"rtl/seq_capture.v:398: 'magnitude_bits > held_bits' stuck at 0, in the logic of u_seq_capture.bitlen"
   106,control,survived,,"rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 in 'reset | job_accept', in the logic of g_engine[0].u_engine.gate_enable"

The proof logs of all three are empty, so the prover reached no answer within
its 20 s of CPU time.

Survivor 105: the first pass's shift
------------------------------------

The capture keeps, for each antenna, the largest bit length of the words
written in the last repetition, which is the bit length of M0. The engine
shifts the first pass by max(0, bits - 15). The comparison sits in a loop over
the antennas, and the mutant forces antenna 0's copy false, so that antenna's
bit length stays 0 and its first pass never shifts. The next pass then sees a
larger peak and takes the shift instead. In b4dc and in b4tone (the new case
below) the block exponent is unchanged and only the rounding moves, which shows
in the bins only where the first pass would have rounded an odd value.

No case did that. Antenna 0's M0 in the model:

=======  =======  ====  ===========
case     M0       bits  first shift
=======  =======  ====  ===========
f0       1,813    11    0
f1       1,119    11    0
f2       888      10    0
f3       6,545    13    0
a1       3,841    12    0
c2x      6,300    13    0
b4dc     43,128   16    1
c0       410      9     0
=======  =======  ====  ===========

b4dc shifts, but its input is constant and every word it captures is even, so
the first pass divides without rounding. For the same reason b4dc, the only
case with more than eight repetitions, never reaches the round-half-to-even of
the halving. Full-scale noise does not help in a short format: with twelve
halved repetitions at RATE 1 the filters leave M0 between 3,346 and 4,928 (12
or 13 bits) for seeds 9 to 11. We therefore kept b4dc's input and let FREQ turn
it into a tone. On a bin centre the twelve repetitions add up to a magnitude of
about 60,800 in every word, so every word has 16 bits, the first one included.
At 3.04 bins they add up to 40,349 at most, and the first and last words
written have 15 bits.

======  ====  =====  ====  ====  ========  ====  ====  =====  ===  ========
case    rate  short  reps  skip  freq      mode  seed  shift  sat  exponent
======  ====  =====  ====  ====  ========  ====  ====  =====  ===  ========
b4tone  1     1      12    117   001851EC  dc    9     0      0    7
======  ====  =====  ====  ====  ========  ====  ====  =====  ===  ========

Of the 6,144 values in its capture window 2,955 are odd, and 1,473 of these
round up in the halving. In the model each of these faults changes bins of
every antenna of b4tone and none of b4dc:

========================================  ===================
fault                                     b4tone bins changed
========================================  ===================
first shift 0 (mutant 105)                45 of 139
bit length of the first word written      45 of 139
bit length of the last word written       45 of 139
halving truncates                         61 of 139
halving rounds half up                    59 of 139
halving rounds half away from zero        63 of 139
========================================  ===================

The short_formats run opened c0 and a1 at consecutive strobes with PERIOD 1.
c0 is also in four other runs, so short_formats now opens b4tone in its place.
b4tone's samples end at cycle 944,120, 182,629 cycles before strobe 1, and the
run takes 1,305,403 core cycles with either case. The run also fails now if
strobe 1 comes before a1 is committed.

We checked the change with three faults of our own in copies of the RTL,
each built into the old and the new bench and run through all eleven runs:

=======================================  ===========  ==========================
fault in seq_capture                     old bench    new bench
=======================================  ===========  ==========================
antenna 0's comparison false (as 105)    11 passed    short_formats fails, 45 bins
comparison true (last word's bits)       11 passed    short_formats fails, 360 bins
halving truncates                        11 passed    short_formats fails, 488 bins
=======================================  ===========  ==========================

The first mismatch with the copy of mutant 105:

.. code-block:: text

   MISMATCH core cycle 937023, occasion 0 (b4tone), antenna 0, bin 0: expected E 7 I -2 Q -28 last 0, got E 7 I -2 Q -27 last 0 (antenna 0, bin 0)
   run short_formats: 2 occasions, 16 packets, 2224 bins checked, 45 mismatches, 7 other checks, 0 errors, 1305403 core cycles
   BENCH FAIL

Survivors 103 and 106: the engine's idle cycles
-----------------------------------------------

Neither can change an output, so both stay survivors and no test is added.

``running`` (state is STATE_RUN) is used only in ``read_issue`` and
``write_issue``, which also need ``reads_left`` and ``write_ready``. It is not
only a clock-gate enable, because these two drive the address counters, the
in-flight flags and the buffer requests. Outside STATE_RUN both are low, so
stuck at 1 it changes nothing. ``reads_left`` is set only on the way into
STATE_RUN and is cleared by the last read of a pass, which comes before the
last write that leaves STATE_RUN. Every word of a pass is read once and
written back once, so after that last write no word waits in the write-back
queue and none is in flight. Reset clears both.

Stuck at 1, ``job_accept`` keeps the engine's clock gate open in every cycle.
The gate is closed only when there is no reset and no job accepted, the queue
is empty, and no bin is in flight or valid. The engine is then in STATE_IDLE
and every valid flag of the read, butterfly, twiddle and write-back pipelines
is low. The extra edges load only registers without an enable: the pair read
registers, ``read_word``, and the data stages of the butterfly and the twiddle
multiplier. Each of these is used only under a valid flag (``bin_out`` masks
``bin_i`` and ``bin_q`` with ``bin_valid``, the butterfly takes ``read_word``
with ``read_flight_4``, the write-back queue takes a word with
``rotate_valid``), and a valid flag reaches them only through the same stages,
which load fresh data on the way. The mutant therefore costs power and nothing
else.

A proof of either needs an invariant over the engine's counters, which the
prover did not find in its time. We tested both invariants in a copy of the
engine with two checks, run through all eleven runs of the new bench, and
neither fired. With the first check's state condition dropped, or the second
check taking the gate as open, each fired in core_reset, so both can fail.

==========================================================  ====================
check, in every cycle outside reset                         cycles per run
==========================================================  ====================
outside STATE_RUN, ``reads_left`` and ``write_ready`` low   175,495 to 3,775,258
gate closed, STATE_IDLE and no valid flag, issue or start   173,962 to 3,768,448
==========================================================  ====================

Bench after the change
----------------------

The sign-off's design and bench checks passed on the committed bench (design
in 61 s, bench in 113 s with 6 jobs). Every run ended with BENCH PASS:

=================  ==========  ======
run                cycles      time
=================  ==========  ======
workload           1,171,274   10.1 s
long_repeat        2,741,511   22.3 s
format2            3,923,198   30.5 s
format3_short      1,403,490   11.7 s
full_scale         953,074     8.2 s
long_then_short    1,213,850   9.8 s
commit_in_readout  1,215,009   9.2 s
stalls, seed 1     657,292     6.0 s
ring_reset         395,155     3.4 s
core_reset         201,870     1.5 s
short_formats      1,305,403   8.5 s
=================  ==========  ======

The runs took 121 s in all, 15,181,126 core cycles, against the bench's target
of 40 s. The change added no cycles, so that figure is as before.

The engine's clock gate
-----------------------

The specification places a clock gate on the engine, which should then get no
clock edge while it has nothing to do. In the RTL the gate is closed in exactly
those cycles with reset low, no job accepted, an empty queue, and no bin in
flight or valid. At the engine's ports that is every cycle after the last bin
of the last accepted job is valid, up to and excluding the cycle in which the
next job is accepted. The gate's latch is open while the clock is low, so the
first edge that must be gated is the one that ends the cycle after that last
valid bin.

The top-level testbench cannot check this. With the gate held open, only the
engine's ``bin_i`` and ``bin_q`` change, and only while ``bin_valid`` is low,
where ``bin_out`` masks them (see the lockstep runs below). No pin of the block
changes, so a check has to see the gated clock inside the block, and the
sign-off's testbench must not look inside the design. A simulation model of
the kit's gate cell that reports its edges to the testbench would look inside
just the same, only by another route, and the sign-off takes simulation models
only for delay lines, oscillators and own cells. The check therefore went into
the engine's unit test, which can see the gated clock.

The unit test counts the rising edges of the gated clock and fails on any edge
that follows an idle cycle. It prints the idle cycles it checked and fails a
run that checks none. Under stress, the last job now waits until the engine has
been idle for 64 cycles, so that the capture unit hits the buffers between two
occasions. The results at commit ``cc8c66c``:

==============  ==========================  ==========================
run             idle cycles, antennas 4-7   idle cycles, antennas 0-7
==============  ==========================  ==========================
main plain      7,169                       7,169
main stress     14,415                      14,481
dc_long plain   3,074                       3,074
dc_long stress  6,942                       8,309
==============  ==========================  ==========================

The gate was closed in every one of these cycles. The default configuration
is antennas 4 to 7, and the block's own engine (antennas 0 to 7) was run with
``run.sh 0:8``. In a copy of the test that also counted busy cycles with the
gate closed there were none, so the idle condition above is exact. The four
runs of the test took 0.03 to 0.11 s each before and after the change, and the
whole script, builds included, about 11 s both times.

We ran the test against three changed copies of the engine, none of them
committed:

======================================  =======================================
engine                                  unit test
======================================  =======================================
``gate_enable`` held high               fails in all four runs, 0 of 7,169
                                        idle cycles gated in main plain
``job_accept`` stuck at 1 in            the same
``gate_enable`` (mutant 107 below)
``running`` stuck at 1 (mutant 104)     passes
======================================  =======================================

The first failures, for either of the first two copies:

.. code-block:: text

   cycle 5: engine clock not gated while the engine is idle
   cycle 6: engine clock not gated while the engine is idle
   engine clock gated in 0 of 7169 idle cycles
   3912 passed, 7169 failed

To see what each mutant changes, further copies of the test ran the engine
beside a mutated engine with the same inputs and its own buffers, and compared
every port in every cycle (bin fields only while ``bin_valid`` is high):

======================  ============  ========================  =================
mutant                  ports differ  ``bin_i``, ``bin_q``      gated clock
                                      differ while not valid
======================  ============  ========================  =================
``running`` stuck at 1  0 cycles      0 cycles                  same edges
``job_accept`` stuck    0 cycles      769 to 9,903 cycles       an extra edge in
at 1                                                            every idle cycle
======================  ============  ========================  =================

``running`` stuck at 1 changes nothing that any test can see, the gated clock
included, since ``gate_enable`` does not use it. It can only be replaced by a
proof of the invariant on ``reads_left`` and ``write_ready`` above.

Mutant check at cc8c66c
-----------------------

Since the runs above, ``cfg_ring`` rejects a COMMIT while one is in flight and
the ``ring_reset`` run tests that. Nothing else changed in the RTL or the
top-level testbench, which this work leaves as it was. The mutant check passed
in 510 s on 4 cores, and the coverage check passed with 99.3% of lines and
98.5% of branches:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only mutants -j 4 --out build/so_mutants
   signoff run signoff/prach_fe.toml --only coverage -j 4 --out build/so_coverage


=========  ==========  ========  ==================
draw       caught      needed    survivors
=========  ==========  ========  ==================
all        30 of 30    26        none
control    18 of 20    14        104, 107
=========  ==========  ========  ==================

.. code-block:: text

   survivor 104 (control): rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
   survivor 107 (control): rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 in 'reset | job_accept', in the logic of g_engine[0].u_engine.gate_enable

The survivors are the same mutants, but the numbers have moved by one since
the first run, after the commit rule added logic to ``cfg_ring`` (mutant 97
is in it). 104 is the former 103, 106 (the first pass's shift) is the former
105 and is caught by short_formats, and 107 is the former 106. The proof logs
are no longer empty. For 104 the prover found no difference in four frames and then
reached its conflict limit. For 107 it found a difference in the first frame,
and the further analysis, which sets aside a change seen only at an idle RAM's
pins, gave no answer:

.. code-block:: text

   104: No output failed in 4 frames.  Time =     0.03 sec
        Reached local conflict limit (500).
   107: Output 0 of miter "proof_proof_miter" was asserted in frame 0. Time =     0.03 sec
        Networks are not equivalent.

That difference is in the prover's own model, in which latches and instances
are cut out. It does not contradict the lockstep runs, which
compare the ports in the cycles that the tests reach, but no proof backs the
claim that 107 changes no pin of the block.

Function checks with the SRAM clock gates
-----------------------------------------

Commit ``892bf33`` clocks each of the ten SRAM macros through its own
``clock_gate`` inside ``seq_buffer`` and ``delay_ram``. The gate is enabled by
``ce``, the registered chip enable that also drives the macro's ``ce_in``, and
``test_en`` (``scan_en`` at the top) forces it open. It must pass exactly the
edges at which the macro samples ``ce_in`` high. We ran the sign-off's
function checks on that RTL, with the top-level testbench as it was:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_function

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 174 s
           note: the runs took 110 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 646 s
           note: survivor 104 (control): rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
           note: survivor 107 (control): rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 in 'reset | job_accept', in the logic of g_engine[0].u_engine.gate_enable
   figures: bench_drain_cycles=1.6176e+05

All eleven runs ended in BENCH PASS, and the drain is 161,762 cycles as in
release 1.0. Coverage reached 99.3% of lines (1,924 of 1,938) and 98.5% of
branches (1,257 of 1,276). The rows of release 1.0 come from its sign-off on
``84b7d14``:

===========================  =========  ==========  ======  ==========
RTL                          draw       caught      needed  survivors
===========================  =========  ==========  ======  ==========
release 1.0, ``84b7d14``     all        30 of 30    26      none
release 1.0, ``84b7d14``     control    18 of 20    14      104, 107
SRAM gates, ``892bf33``      all        30 of 30    26      none
SRAM gates, ``892bf33``      control    18 of 20    14      104, 107
===========================  =========  ==========  ======  ==========

The draw is the one of the release sign-off, mutant for mutant, with the same
verdicts. Only the line numbers of 20 and 24 moved, in the changed wrappers.
The gates add no expression of their own, since ``clock_gate`` only places the
kit's cell and the wrappers only wire it. No drawn mutant holds an SRAM gate
open or moves its enable. Three sit next to the change and were caught in
core_reset: 13 (``test_en`` stuck at 1 at the SE pin of a gate in
``cic_decim``), 20 and 24 (``we_in`` of a delay line and of a sequence
buffer). The proof logs of 104 and
107 are empty in this run, and the further analysis ended without an answer
for both.

SRAM clock gate faults
~~~~~~~~~~~~~~~~~~~~~~

A gate fault that the draw may bring at another seed is tested in the unit
test ``tests/unit/sram_gate``. It drives each wrapper through a request stage
like the RTL's, with directed cases (a write burst after idle, lone writes and
reads, bursts, alternating accesses, ``test_en`` with and without accesses)
and 200,000 cycles of random traffic. A model of the gated macro checks every
cycle: one edge at the macro's clock pin with ``ce`` high, one with
``test_en`` high, none in an idle cycle, ``rd_out`` held in idle cycles and
inverted under ``test_en``, and the read data of every access. The script
takes about 16 s with its builds. ``make unit-tests-selftest`` builds copies
of both wrappers with six faults at the gate's enable and test pins, and
passes only when the test fails on each, in the count that the fault breaks.

We also built the top-level testbench on the same copies, none of them
committed, and ran its eleven runs. The early enable reads the unit bench's
request and cannot be built into the top level, so it was not run there.

=======================  ========================================  ==================
fault, in both wrappers  unit test, seq_buffer with seed 1         top-level runs
=======================  ========================================  ==================
enable held high         fails, an edge in all 87,214 idle cycles  11 pass
enable a cycle late      fails, 13,651 accesses without an edge,   11 fail, every bin
                         13,670 idle cycles with one               wrong
enable a cycle early     fails, 13,639 and 13,672                  not run
enable held low          fails, 90,266 accesses without an edge    11 fail, every bin
                                                                   wrong
``test_en`` ignored      fails, no edge in 11,867 test cycles      11 pass
``test_en`` held high    fails, as enable held high                11 pass
=======================  ========================================  ==================

The delay_ram runs and the second seeds give counts of the same size. With
the late enable, the first failures in delay_ram (seed 1) are the first word
of the write burst after idle, the edge that comes a cycle after the burst,
and a lone write that is lost and then read back:

.. code-block:: text

   - cycle 11, fill after idle: 0 edges in an access cycle
   - cycle 267, idle: 1 edges in an idle cycle
   - cycle 267, idle: rd_out changed in an idle cycle
   - cycle 335, lone write, then read: 0 edges in an access cycle
   - cycle 335, lone write, then read: write to address 135 read a0e24451f43207b3, expected 60230f566b392e77
   - cycle 336, lone write, then read: read of address 135 gave 60230f566b392e77, expected 8db3c6c786d8b482

The top-level testbench cannot see three of these faults. A gate held open,
by its enable or its test pin, only adds edges with ``ce_in`` low, in which
the macro models invert ``rd_out``. No inverted word reached a pin in the
eleven runs, just as release 1.0 passed them without gates, so in these runs
the fault costs only power. The testbench ties ``scan_en`` low and never
exercises the test pin, so an ignored ``test_en`` would show only in scan
shift. Seeing either fault needs the macro's clock inside the block, and the
sign-off's testbench must not look there. The unit test catches all six.

The engine's own gate test still passes with the gated buffers, with the same
idle cycles as before (7,169, 14,415, 3,074 and 6,942 for antennas 4 to 7,
and 7,169, 14,481, 3,074 and 8,309 with ``run.sh 0:8``), every one gated.

Stale read data
~~~~~~~~~~~~~~~

The macro models invert ``rd_out`` on an edge with ``ce_in`` low, so that a
design that used read data after a cycle without a read would fail. With a
correct gate that edge never comes in functional mode, and the inversion no
longer reaches the top-level testbench. We counted the edges at each macro in
the workload run, in a build with copies of the models that count them (not
committed):

=====================  ===============  =====================  =====================
macro                  access edges     edges with ``ce_in``   edges with ``ce_in``
                                        low, ``892bf33``       low, enable held high
=====================  ===============  =====================  =====================
each sequence buffer   20,807           0                      1,150,468
delay line 0           641,656          0                      529,619
delay line 1           641,608          0                      529,667
=====================  ===============  =====================  =====================

A later change that came to rely on ``rd_out`` holding after a read would
therefore pass the top-level testbench. It would rely on the gate staying
closed, which ``test_en`` and any change to the enable can undo, and on read
data that the macro's models call undefined after a cycle without a read.

Function checks with the FIFO clock gates
-----------------------------------------

Commit ``bbe2bc3`` clocks the FIFO entries of ``seq_capture`` (8 x 48 flops)
and ``bin_out`` (8 x 52) through a ``clock_gate`` each, ``u_fifo_gate``. Its
enable is the FIFO's write condition, ``push`` in ``seq_capture`` and
``arrive`` in ``bin_out``, and ``test_en`` (``scan_en`` at the top) forces it
open. Unlike the SRAM gates, ``push`` is combinational. The gate's latch takes
it while the clock is low, so the gate passes exactly the edge at which an
entry is written. The write itself still sits under ``if (push)`` and
``if (arrive)``. We ran the sign-off's function checks on that RTL, with the
top-level testbench as it was:

.. code-block:: text

   signoff run signoff/prach_fe.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_function

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 146 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        15 of 15 items passed, 168 s
           note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 664 s
           note: survivor 104 (control): rtl/xform_engine.v:235: g_engine[0].u_engine.running stuck at 1
           note: survivor 107 (control): rtl/xform_engine.v:118: g_engine[0].u_engine.job_accept stuck at 1 in 'reset | job_accept', in the logic of g_engine[0].u_engine.gate_enable
   figures: bench_drain_cycles=1.6176e+05

All eleven runs ended in BENCH PASS, and the drain is 161,762 cycles as in
release 1.0. Coverage reached 99.3% of lines (1,924 of 1,938) and 98.4% of
branches (1,255 of 1,276). The two branches lost since ``892bf33`` are the
``else`` of the write condition inside each gated block (``bin_out.v`` line
183, ``seq_capture.v`` line 284). With ``scan_en`` low the gated clock rises
only when the condition holds, so the top-level testbench can no longer reach
them. The unit benches reach both in every cycle with ``test_en`` high and
nothing to write.

===========================  =========  ==========  ======  ==========
RTL                          draw       caught      needed  survivors
===========================  =========  ==========  ======  ==========
release 1.0, ``84b7d14``     all        30 of 30    26      none
release 1.0, ``84b7d14``     control    18 of 20    14      104, 107
SRAM gates, ``892bf33``      all        30 of 30    26      none
SRAM gates, ``892bf33``      control    18 of 20    14      104, 107
FIFO gates, ``bbe2bc3``      all        30 of 30    26      none
FIFO gates, ``bbe2bc3``      control    18 of 20    14      104, 107
===========================  =========  ==========  ======  ==========

The survivors are the same two mutants. Seven drawn mutants sit in the two
gated units, and all were caught: 4 (``in_region[1]`` of ``bin_out`` stuck at
1, in ring_reset), 6 and 103 (``cap_req[2]`` and ``issue_ptr[0]`` of
``seq_capture``), 101, 106 (the first pass's shift, in short_formats), 108 and
109, all but 4 and 106 in core_reset. No drawn mutant holds a FIFO gate open or moves its enable or test pin,
so none of the 50 is a fault that only the gate check can see. The run's
table is ``build/so_function/mutants/mutants.csv``.

FIFO clock gate faults
~~~~~~~~~~~~~~~~~~~~~~

The unit benches of ``seq_capture`` and ``bin_out`` now count the rising edges
of ``u_fifo_gate.gated_clk`` and check every cycle after the first falling
clock: one edge when the write condition or ``test_en`` was high at the rising
edge, none otherwise. Each drives ``test_en`` in pulses of one to five idle
cycles and holds it high through a whole pass of traffic (the c2x occasion,
and a ``bin_out`` phase with both engines pending), with the data checks
running as usual. A run fails when a class of cycles went unchecked. The
checks take the write condition from the RTL itself, so a fault in ``push``
or ``arrive``, which moves the write and the gate together, is left to the
data checks. Each bench runs with seed 1 only:

===============  ===========  ===========  =====================
bench            write        idle         ``test_en`` high
                 cycles       cycles       (of them writing)
===============  ===========  ===========  =====================
``seq_capture``  109,688      486,465      39,519 (8,192)
``bin_out``      2,160        1,722        1,522 (717)
===============  ===========  ===========  =====================

The gates passed every one of these cycles. ``make unit-tests-selftest`` now
also builds copies of both units with three gate faults and passes only when
both benches fail on each, in the count that the fault breaks. We also built
the top-level testbench on the same copies in Verilator, outside the
sign-off and with the models in ``tb/models``, and ran its eleven runs. The
same build of the plain RTL passed all eleven.

======================  ==========================================  ==================
fault, in both units    unit benches, seq_capture and bin_out       top-level runs
======================  ==========================================  ==================
enable held high        fail, an edge in all 486,465 and 1,722      11 pass
                        idle cycles, every data check passing
enable a cycle late     fail, 37,506 and 436 writes without an      11 fail, every bin
                        edge, 37,506 and 437 idle cycles with one   checked wrong
``test_en`` ignored     fail, no edge in 31,327 and 805 cycles      11 pass
                        with ``test_en`` high and no write
======================  ==========================================  ==================

The top-level testbench cannot see two of these faults. A gate held open adds
edges only in cycles without a write, and the write condition inside the
gated block then keeps every entry as it was, so no flop of the FIFO changes
and no pin of the block does. The fault costs only power. The testbench ties
``scan_en`` low, so an ignored ``test_en`` would show only in scan shift.
Seeing either needs the gated clock inside the block, and the sign-off's
testbench must not look there. The unit benches catch all three.

Proof of mutant 104
-------------------

Mutant 104 ties ``running`` to 1 in ``xform_engine``. ``running`` is read only
by ``read_issue`` and ``write_issue``, and the clock gate's enable does not use
it, so the mutant changes nothing as long as the other terms of both are 0
whenever the engine is outside STATE_RUN:

.. code-block:: text

   port_free & ~write_ready & read_ready    (read_issue without running)
   port_free & write_ready                  (write_issue without running)

We proved this on the RTL, for every input, in every state that the engine
can reach from reset. In each such state the mutant's ``read_issue`` and
``write_issue`` then equal the original's. Started from the same power-up
values, the two engines therefore hold the same registers from the first reset
on and drive the same ports in every cycle, the gated clock included. Mutant 104 is therefore equivalent, as argued above under
the survivors 103 and 106.

``make mutant-proof`` runs the proof in SymbiYosys by k-induction (mode prove,
smtbmc with Yices, depth 6). The property is in ``tests/formal/engine_issue.sv``,
a checker that is bound into ``xform_engine``, so the RTL is read unchanged. The
engine has the block's parameters (antennas 0 to 7). Its clock gate is the
simulation model of the kit cell in ``tb/models``, read with multiclock on, so
the gated registers lose their edges exactly as in the design. The first cycle
is held in reset, and every input, ``test_en`` included, is free after that.

The two terms alone are not inductive. Induction needed eleven more
assertions, each of which it fails without:

===================================  ==========================================================
assertions                           what they state
===================================  ==========================================================
``flight_count``                     ``outstanding`` equals the words in the read flight flags,
                                     the butterfly, the twiddle multiplier and the write-back
                                     queue
``pass_end``                         outside STATE_RUN, ``reads_left`` is low and
                                     ``outstanding`` is 0
``collect_range``, ``group_start``,  the butterfly completes a group no earlier than the last
``group_order``                      output of the one before
``rounding_idle``                    the radix-3 rounding stages are empty in the other passes
``read_member``, ``write_member``,   within a pass the write counter trails the read counter
``reads_to_come``, ``reads_done``,   by ``outstanding``, and ``reads_left`` is high exactly
``write_trail``                      while the read counter is inside the pass
===================================  ==========================================================

``make mutant-proof-selftest`` runs the same job on a copy of the engine with
``rotate_valid`` stuck at 1 at the write-back queue's push, which
``tests/formal/mutate.py`` writes into ``build/``. That engine changes its
ports, since it writes back words that it never read, and with ``running`` stuck
at 1 as well it would write while idle. The proof fails there with a trace from
reset: two cycles after reset, with ``test_en`` opening the gate, a word sits in
the queue in STATE_IDLE, and ``write_term`` fails in step 3 (steps are clock
phases under multiclock), as does ``flight_count``, since that word was never
read. The self-test passes only when ``write_term`` fails and the proof's
target fails with it.

The last lines of both runs, on commit ``bf668ca``:

.. code-block:: text

   $ make mutant-proof
   SBY 11:26:44 [build/formal/proof] summary: engine_0 (smtbmc --keep-going yices) returned pass for basecase
   SBY 11:26:44 [build/formal/proof] summary: engine_0 (smtbmc --keep-going yices) returned pass for induction
   SBY 11:26:44 [build/formal/proof] summary: successful proof by k-induction.
   SBY 11:26:44 [build/formal/proof] DONE (PASS, rc=0)
   $ make mutant-proof-selftest
   SBY 11:26:55 [build/formal/selftest] summary: engine_0 (smtbmc --keep-going yices) returned FAIL for basecase
   SBY 11:26:55 [build/formal/selftest] summary:   failed assertion xform_engine.\u_issue_check.flight_count at engine_issue.sv:67.13-67.61 step 3
   SBY 11:26:55 [build/formal/selftest] summary:   failed assertion xform_engine.\u_issue_check.write_term at engine_issue.sv:63.17-63.65 step 3
   SBY 11:26:55 [build/formal/selftest] DONE (FAIL, rc=2)

===========================  ========================================  =======
target                       result                                    time
===========================  ========================================  =======
``mutant-proof``             proved by k-induction                     15 s
``mutant-proof-selftest``    trace from reset, ``write_term`` fails,   11 s
                             target fails as it must
===========================  ========================================  =======

Before this, the equivalence checker compared the two engines directly, in its
sequential mode from reset, with registers paired by behaviour rather than by
name (tools README, section Mutant equivalence). On an unchanged copy of the
engine it proves equality in 27 to 52 s, and on mutant 107 it finds a
difference at ``bin_q[1]`` in frame 6 after reset, in 65 to 84 s. 107 therefore
does change a port of the engine, ``bin_i`` and ``bin_q`` while ``bin_valid`` is
low, as the lockstep runs above showed. On mutant 104 it found no relation
between the registers, and its search used up its share of the 1,200 s budget
at 1,057 s with no answer (exit code 2). The proof above therefore takes the
invariant instead.

104 stays a survivor in the sign-off's own table, whose prover still has no
answer for it. The target proves the block's configuration with one engine.
The same job with the parameters of the builds with two engines (antennas 0 to
3 and 4 to 7) and three engines (0 to 2, 3 to 5 and 6 to 7) passed as well,
each in under 30 s, with ``-G FIRST_ANT`` and ``-G NUM_ANT`` changed in a copy
of the job file. No target runs these.

What stays open
---------------

104 and 107 remain survivors of the sign-off's check, and the control bar
allows for them. The engine's unit test now catches the behaviour of 107, but
the mutant check runs only the top-level testbench, which cannot see it. The
same holds for an SRAM or FIFO gate held open or with its test pin ignored,
which the unit tests catch and the top-level testbench cannot see. With the
gates, the top-level testbench no longer exposes a design that uses stale
read data, and no test of the consumers of the read data stands in for that.

One weakness remains in the cases. No noise case reaches a first-pass shift,
because the filters leave full-scale noise at 13 bits or less in M0, so the
first pass rounds only on b4tone's tone. The top-level testbench, whose run
time this work did not change, stays three times over its time target.
