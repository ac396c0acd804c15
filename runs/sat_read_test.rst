SAT read test of ECO 1
======================

The ring node reads SAT, the 16-bit count of saturated output values, as two
bytes of its status copy (SAT_LO at 0x0B, SAT_HI at 0x0C), and every status
transfer from the core refreshes that copy. A transfer between the two reads
can tear the value. With the count at 0x00FF when SAT_LO is read and 0x0102
when SAT_HI is read, software assembles 0x01FF, and in the other order 0x0002.
Release 1.2 keeps both registers as they were and adds SAT_HELD (0x0D), the
high byte of the copy taken by the SAT_LO read, and REVISION (0x0E), which
reads 0x01. The change is the patch ``eco/eco1/rtl.patch`` and the tests are
the patches ``eco/eco1/unit.patch`` and ``eco/eco1/tb.patch``.

The test
--------

The top-level testbench has no case that saturates, so SAT is 0 in all its
runs and cannot carry between the two reads there. The unit test therefore
adds a bench of the ring node alone (``tests/unit/cfg/sat_read_tb.sv`` in the
patched copy), which plays the core's side of the status handshake itself and
sets any count it needs. ``run.sh`` of the ring node builds and runs it after
the two runs of ``cfg_tb``, whose expectation for 0x0E changes from 0x00 to
0x01 and which now also reads SAT_HELD through the real crossing.

======================================  ==========================================
case                                    expected
======================================  ==========================================
SAT_LO, transfer, SAT_HELD              the count at the SAT_LO read, for 0x00FF
                                        to 0x0102, four more fixed pairs and 40
                                        random ones
SAT_LO then SAT_HI, SAT_HI then SAT_LO  0x01FF and 0x0002, as in release 1.1
SAT_HELD before the next SAT_LO         the byte of the previous SAT_LO read
SAT_HI polled alone                     the live high byte after every transfer
transfer at offsets 0 to 4              both bytes from the copy that the read
                                        saw, the new one at offsets 0 and 1 and
                                        the old one from offset 2, where the
                                        copy changes in the read's own cycle
ring reset between SAT_LO and SAT_HELD  SAT_HELD 0 after the reset, and after a
                                        transfer until the next SAT_LO read
reset, no SAT_LO read yet               SAT_HELD 0 with the copy at 0xA5C3
writes, frames for other nodes, other   SAT_HELD unchanged by writes to 0x0B,
commands, addresses 0x8B and 0x1B       0x0D and 0x0E, by reads for the next
                                        node and by near addresses
REVISION                                0x01, also after writes of 0xFE and 0x00
======================================  ==========================================

Before and after
----------------

``make eco1-unit-tests-before`` copies the frozen sources under
``build/eco1/before``, applies the test patch alone and runs the ring node's
unit tests on the release 1.1 RTL. The target passes only if they fail and the
SAT bench's log holds the failure of the SAT_LO and SAT_HELD pair. It did, with
these among its lines::

    FAIL at 1310000 ps: SAT_LO then SAT_HELD read 00ff, expected 12ff (1302 after the read)
    FAIL at 4330000 ps: SAT_LO then SAT_HELD read 00ff, expected 24ff, with the transfer at offset 2
    FAIL at 110000 ps: REVISION: register 0e reads 00, expected 01
    741 passed, 59 failed

``cfg_tb`` fails too, on 0x0E in both runs (``ring_out_data 00, expected
01``) and on the SAT_HELD reads. The pair of the failing case (0x00FF, then
0x0102) passes on release 1.1, because the unused address reads 0 and the
high byte of 0x00FF is 0 as well. The other 49 pairs fail.

``make eco1-source eco1-unit-tests`` applies all three patches to the copy
under ``build/eco1/source`` and runs the same tests on the new RTL::

    327 passed, 0 failed        (cfg_tb, phase_a and phase_b)
    800 passed, 0 failed        (sat_read_tb)

======================  ================  ================
bench                   release 1.1 RTL   release 1.2 RTL
======================  ================  ================
cfg_tb, phase_a         322 / 5 failed    327 / 0 failed
cfg_tb, phase_b         322 / 5 failed    327 / 0 failed
sat_read_tb             741 / 59 failed   800 / 0 failed
consistent-read checks  49 of 50 fail     50 of 50 pass
======================  ================  ================

The target was also seen to fail as it should. With the RTL patch added to its
copy the unit tests pass, and it stops with "the unit tests passed on the
release 1.1 RTL"::

    make eco1-unit-tests-before ECO1_BEFORE=build/eco1/before_selftest \
        ECO1_BEFORE_PATCHES="eco/eco1/rtl.patch eco/eco1/unit.patch"

A faulty copy of the new RTL that takes the held byte from the incoming word
when the copy changes in the read's cycle passed every check but one::

    FAIL at 4330000 ps: SAT_LO then SAT_HELD read 25ff, expected 24ff, with the transfer at offset 2

That copy is not kept. It shows that offset 2 does land in the read's own
cycle, and the SAT_LO checks at offsets 1 and 2, which expect the new and the
old low byte, pass only if the bench's count of edges is right.

Faulty copies
-------------

``make eco1-unit-tests-selftest`` writes eleven faulty copies of the patched
``cfg_ring.v`` and runs the SAT bench on each. It passes only if the bench
passes on the ring node as it is and fails on every copy, and it did (3.5
minutes). The last column comes from the patched top-level testbench, built as
the sign-off builds it with each faulty ring node in turn, and its eleven
runs. That was done by hand, and its script is not kept.

===============  ===========================================  ==========  ====================
fault            change                                       SAT bench   top-level runs
                                                              failures    that fail
===============  ===========================================  ==========  ====================
held_live        SAT_HELD reads the live high byte            45          none
held_never       no read loads the byte                       57          none
held_any_read    every read loads it                          3           none
held_any_frame   any data byte at 0x0B loads it               1           none
held_low_nibble  SAT_LO decoded on address bits 3:0           1           none
held_newest      the new word's byte in the copy's cycle      1           none
held_late        loaded one cycle after the read              1           none
held_no_reset    no reset                                     5           none
held_written     a write to 0x0D loads it                     1           ring_reset
revision_value   REVISION reads 0x03                          2           all eleven
revision_alias   0x8E reads as REVISION                       1           ring_reset
===============  ===========================================  ==========  ====================

The top-level runs read SAT_HELD only while SAT is 0, so a fault that changes
which byte is held, or when, cannot show there. The bench starts from zeros in
the sign-off, so a lost reset of the byte does not show either. revision_alias
passed all eleven runs at first, and ring_reset now reads 0x8E and fails on
it (checked on that run alone).

Top-level testbench
-------------------

The patched testbench reads REVISION and SAT_HELD in every run after the
resets, reads SAT as SAT_LO and then SAT_HELD, with the live SAT_HI read after
them not lower, and in ring_reset writes to 0x0D and 0x0E, reads 0x10 and
0x8E, and reads SAT_HELD after a ring reset that follows a SAT_LO read. On the
release 1.1 RTL every run fails on REVISION (``revision: register 0e reads
00, expected 01``), while its SAT_HELD checks pass there, since 0x0D read 0.

``make eco1-source``, then ``signoff run signoff/prach_fe_eco1.toml --only
lock,design,bench -j 4 --out build/signoff/eco1_bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 62 s
            note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow

The release 1.1 testbench took 103 s in the same check (``signoff run
signoff/prach_fe.toml --only design,bench``), with the same note, and the
eleven runs simulate 15,181,441 core cycles against 15,184,974 with the patch.

Coverage and mutants
--------------------

Both ran under the ECO configuration on the final patches, each with ``-j 4``
and its own ``--out`` (``build/signoff/eco1_coverage`` and
``build/signoff/eco1_mutants``).

=====================================  ==================  ==================
figure                                 release 1.1         ECO 1
=====================================  ==================  ==================
lines covered                          99.3%               99.28%, 1,933 of 1,947
branches covered                       98.4%               98.36%, 1,260 of 1,281
mutants caught, all / control          30 of 30, 18 of 20  30 of 30, 18 of 20
=====================================  ==================  ==================

Every line and branch of the new logic is covered. The two survivors are the
ones of release 1.1, ``running`` and ``job_accept`` stuck at 1 in
``xform_engine``. None of the 50 mutants drawn lies in the new logic, so the
sign-off's draw says nothing about it. The table of faulty copies above stands
in for it, and the faults of the held byte are caught only by the unit bench.

Not covered
-----------

A SAT_LO read whose data byte arrives in the cycle a ring reset is asserted
is not tested, and the specification does not say whether it counts as a
read. In ``cfg_tb`` the status transfers come from the real core side at two
clock phases, with the counts 0xBEEF and 0x1234 only.
