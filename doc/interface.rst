PRACH receive front end: interface
==================================

This is what the chip sees of ``prach_fe``: its ports, the configuration ring,
the registers and what each reset does. The numerics and the occasion rules
are in the specification (PRACH receive front end: specification).

Ports
-----

=====  ===================  ====  =====  ========================================================
edge   port                 dir   width  function
=====  ===================  ====  =====  ========================================================
west   ``core_clk``         in    1      core clock, 1.25 GHz (the 1.125 GHz part is release 1.3)
west   ``core_rst_n``       in    1      core reset, active low, synchronized inside
west   ``s_axis_tdata``     in    32     sample, I in [15:0], Q in [31:16], two's complement
west   ``s_axis_tuser``     in    3      antenna of the sample
west   ``s_axis_tvalid``    in    1      sample valid; there is no TREADY
west   ``sf_strobe``        in    1      one-cycle subframe strobe, every 1 ms
east   ``m_axis_tdata``     out   32     bin, I in [15:0], Q in [31:16], saturated
east   ``m_axis_tuser``     out   17     antenna [2:0], bin index [12:3], block exponent [16:13]
east   ``m_axis_tvalid``    out   1      bin valid
east   ``m_axis_tlast``     out   1      last bin of an antenna
east   ``m_axis_tready``    in    1      from the framer
north  ``ring_clk``         in    1      ring clock, 100 MHz, asynchronous to ``core_clk``
north  ``ring_rst_n``       in    1      ring reset, active low, synchronized inside
north  ``ring_in_frame``    in    1      frame marker from the previous node
north  ``ring_in_data``     in    8      ring byte from the previous node
north  ``ring_out_frame``   out   1      frame marker to the next node
north  ``ring_out_data``    out   8      ring byte to the next node
south  ``scan_en``          in    1      scan shift enable, 0 in functional mode
south  ``scan_mode``        in    1      test mode, 0 in functional mode
south  ``scan_in``          in    8      scan chain inputs
south  ``scan_out``         out   8      scan chain outputs
=====  ===================  ====  =====  ========================================================

All outputs come straight from flops. Inputs are sampled by flops at the pins.

Sample input
~~~~~~~~~~~~

A sample is taken in every cycle in which ``s_axis_tvalid`` is high. Samples
of one antenna may arrive in any cycle pattern, and antennas in any order.
Samples that arrive when no occasion is capturing are dropped, and so are all
samples while the core is in reset. ``sf_strobe`` is high for one cycle per
subframe. A strobe and a sample in the same cycle belong together: that sample
is the first one of an occasion that the strobe opens.

Bin output
~~~~~~~~~~

Bins follow AXI4-Stream rules. A bin is transferred in a cycle in which
``m_axis_tvalid`` and ``m_axis_tready`` are both high, and ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` stay unchanged while ``m_axis_tvalid`` is
high and ``m_axis_tready`` is low. Each antenna of an occasion is one packet of
839 or 139 bins in order of bin index, ending with ``m_axis_tlast``. Packets
never interleave. Within an engine they leave in occasion order and then in
antenna order. Packets of different engines may leave in either order, since
the engines take turns per packet. ``m_axis_tready`` may stay low for any time
and no bin is lost or repeated. While bins wait, an antenna of a later
occasion whose region is still busy at its first write is dropped (see the
specification, section Occasions).

Configuration ring
------------------

The ring is a chain of nodes on ``ring_clk``. Each node passes every byte on to
the next with one cycle of delay, so ``ring_out_frame`` and ``ring_out_data``
are ``ring_in_frame`` and ``ring_in_data`` one cycle later, except for the
bytes that this node changes.

A frame is four consecutive bytes with ``ring_in_frame`` high, and frames are
separated by at least one cycle with ``ring_in_frame`` low.

====  ==========  ================================================================
byte  name        meaning
====  ==========  ================================================================
0     hop         the number of nodes still to pass; 0 means this node
1     command     0x01 write, 0x02 read, other values do nothing
2     address     register address
3     data        write data, or the read value on its way back
====  ==========  ================================================================

Every node forwards the hop byte decremented by one (modulo 256). The node that
receives a hop of 0 executes the frame, at the ring clock edge that takes its
data byte. A write stores the data byte in the addressed register and forwards
the frame unchanged otherwise. A read replaces the data byte with the
register's value. Because the node forwards a hop of 255, nodes further on
ignore the frame, and the controller sees it come back around the ring with the
result.

After a ring reset the node holds ``ring_out_frame`` low and ignores its input
until it has seen ``ring_in_frame`` low for one cycle, so it never joins a
frame in the middle. A frame whose first byte arrives in the cycle after that
low cycle is taken normally.

Registers
---------

Writes land in shadow registers on ``ring_clk``. Writing COMMIT copies the
shadow registers into the staging registers and starts a transfer to the core,
which loads them into its active registers at the next strobe.

=======  ==========  ====  ==========  ==================================================
address  name        dir   reset       bits
=======  ==========  ====  ==========  ==================================================
0x00     PERIOD      rw    0x00        strobes between occasions; 0 opens none
0x01     FORMAT      rw    0x10        [1:0] RATE, [2] SHORT, [7:4] REPS
0x02     SKIP_LO     rw    0x00        samples to skip, bits 7:0
0x03     SKIP_HI     rw    0x00        samples to skip, bits 15:8
0x04     FREQ_0      rw    0x00        phase step, bits 7:0
0x05     FREQ_1      rw    0x00        phase step, bits 15:8
0x06     FREQ_2      rw    0x00        phase step, bits 23:16
0x07     FREQ_3      rw    0x00        phase step, bits 31:24
0x08     COMMIT      w     0x00        a write of any value starts a commit, unless one
                                           is in flight
0x09     STATUS      r     0x00        [0] commit in flight, [1] core was reset,
                                           [2] COMMIT rejected
0x0A     DROPS       r     0x00        dropped antenna occasions, saturating at 255
0x0B     SAT_LO      r     0x00        saturated output values, bits 7:0
0x0C     SAT_HI      r     0x00        saturated output values, bits 15:8, saturating
0x0D     SAT_HELD    r     0x00        SAT bits 15:8 as at the last SAT_LO read
                                           (from release 1.2)
0x0E     REVISION    r     0x01        register set revision (from release 1.2)
0x0F     ID          r     0xA7        block identity
=======  ==========  ====  ==========  ==================================================

STATUS bit 1, DROPS, SAT_LO and SAT_HI come from the ring's status copy, which
reads 0 after a ring reset until the first status transfer after it lands,
four ring cycles after the reset ends.

Reads of PERIOD to FREQ_3 return the shadow registers. Reads of COMMIT and of
the unused addresses 0x10 to 0xFF return 0, and writes to read-only or unused
addresses do nothing. Bit 3 of FORMAT is unused and reads as written.

SAT_HELD and REVISION were added in release 1.2. In releases 1.0 and 1.1 both
addresses are unused and read 0, so software tells a release 1.2 block by
REVISION reading 0x01 before it relies on SAT_HELD.

Commit handshake
~~~~~~~~~~~~~~~~

The handshake is four-phase. On a COMMIT write with no commit in flight the
ring side copies the shadow registers into the staging registers and raises
its request. The staging registers then hold still until the acknowledge has
fallen again. The core samples the synchronized request at each strobe, and at
the first strobe that finds it high (and its own acknowledge low) it loads the
staging registers into its active registers and raises its acknowledge. That
strobe is strobe 0 of the new settings: an occasion opens there if PERIOD is
not zero. The ring side drops its request when it sees the acknowledge, and
the core drops its acknowledge when it sees the request low. STATUS bit 0 is
high from the COMMIT write until the ring side has seen the acknowledge fall,
at most six ring cycles after the strobe that loads the commit.

A COMMIT write while a commit is in flight is rejected: it changes neither the
staging registers nor the handshake, and it sets STATUS bit 2. Bit 2 stays set
until a COMMIT write is accepted or the ring is reset. A commit therefore
always carries the shadow registers as they were at its own COMMIT write, and
never a mixture of two sets. Software that has a second set to commit waits
for STATUS bit 0 to fall, writes COMMIT, and reads STATUS: bit 2 low means the
commit was accepted. Writes to the shadow registers during a commit never
change the staging registers.

Status crosses the other way by its own four-phase handshake. The core copies
DROPS, SAT and its reset flag into status staging registers, raises a request,
and repeats once the ring has acknowledged and the request has fallen. A word
lands about every six ring cycles, so the ring's copy is at most ten ring
cycles old. A ring read returns the ring's copy.

Reading SAT
~~~~~~~~~~~

SAT is 16 bits, so it takes two ring reads, and a status transfer can land
between them. Software reads SAT_LO and then SAT_HELD. The read of SAT_LO
also takes bits 15:8 of SAT from the same copy in the same cycle, and
SAT_HELD returns them until the block's next SAT_LO read, so frames to other
registers or other blocks may come in between. A transfer in the cycle of the
SAT_LO read lands after both bytes have been taken.

SAT_LO and SAT_HI keep their release 1.1 behaviour. SAT_HI alone follows the
live copy, which suits a driver that only polls the high byte. Read as a pair
they can mix two copies. For example, with SAT at 0x00FF when SAT_LO is read
(0xFF) and at 0x0102 by the time SAT_HI is read (0x01), software assembles
0x01FF, 253 too high. In the other order it gets 0x0002. SAT_LO then SAT_HELD
gives 0x00FF in both cases.

After a ring reset SAT_HELD reads 0 until the first SAT_LO read.

Resets
------

Each reset is synchronized into its own domain by two flops and acts
synchronously, two to three cycles after the pin falls, and ends two to three
cycles after the pin rises.

A core reset alone clears the core domain: active settings return to their
reset values (PERIOD 0, so no occasion opens), every occasion in progress is
abandoned, all regions become free, the output FIFO is emptied and
``m_axis_tvalid`` is low. Samples are dropped while the reset lasts. STATUS
bit 1 (core was reset) is set and stays set until the core loads a commit. A
commit whose request is still high when the core leaves reset is loaded at the
next strobe, as any other. The ring side and its registers are untouched.

A ring reset alone clears the shadow registers, the ring's status copy,
SAT_HELD and the ring side of both handshakes. The staging registers have no
reset, so they cannot change while the core may be loading them.
``ring_out_frame`` is low during the reset and until the node has seen
``ring_in_frame`` low for a cycle. The core keeps running on its active
settings. A commit in flight is either completed (if the core had already
loaded it) or never loaded (if not); after the reset the ring side waits for
the acknowledge to be low before it accepts a new commit.

In the first cycle after a reset ends, a port accepts traffic as usual: a
sample with a strobe in that cycle opens an occasion if the active settings
say so, and a ring frame that starts then is taken if the input had been low
for a cycle.

Requests that meet
------------------

============================================  ==================================================
case                                          outcome
============================================  ==================================================
capture and engine on one buffer port         capture wins, the engine waits one cycle
two engines with bins ready                   whole packets in turn, starting with engine 0
                                              after a reset
commit request and strobe in the same cycle   the request is seen at a later strobe, after it
                                              has passed the synchronizer
ring write during a commit in flight          goes to the shadow register only
COMMIT during a commit in flight              rejected, STATUS bit 2 set, staging unchanged
status update in the cycle of a SAT_LO read   SAT_LO and SAT_HELD both from the copy before
                                              it, the new copy from the next read on
antenna's first write finds its region busy   antenna dropped and one drop counted. A TLAST
                                              accepted in an earlier cycle than the check
                                              frees the region (specification, section
                                              Occasions)
opening strobe while capturing                no occasion, one drop per antenna counted
engine queue full at occasion end             that engine's antennas dropped and counted
============================================  ==================================================
