PRACH receive front end: specification
======================================

``prach_fe`` takes eight interleaved antenna streams at 122.88 Msps, shifts the
PRACH band to DC, decimates it to 1.92, 3.84 or 7.68 Msps, removes the cyclic
prefix, combines the repetitions of each antenna into its own sequence buffer,
and transforms each buffer in place to select the PRACH bins. It is one flat
hard macro on ASAP7, closed in release 1.4 at 1.25 GHz (800 ps) at SS, 0.63 V,
100 C. Release 1.3 is the same design signed off at 1.125 GHz (889 ps). A chip
carries four of them, so everything here is for one block serving eight
receive paths. The ports, the configuration ring and the registers are in the
interface specification (PRACH receive front end: interface).

The block is flat. There is no partition, no abstract inside it and no
hierarchical budget, so the sign-off timing of the block is its flat timing.

Data flow
---------

Samples arrive in any antenna order, at most one per cycle. At 122.88 Msps for
each of eight antennas they fill 79% of the core cycles. Every stage up to the
buffers is shared by the antennas in time and keeps a state for each antenna.

.. code-block:: text

   s_axis -> sample_in -> nco_mixer -> cic_decim -> fir_array -> seq_capture
                                                    (u_dline_0, u_dline_1)  |
                                                                           v
   m_axis <- bin_out <- xform_engine (x NUM_ENGINES) <-> u_seqbuf_0 .. u_seqbuf_7

================  ==========================================================  =====================
unit              function                                                    rate per antenna
================  ==========================================================  =====================
``sample_in``     registers the bus and the strobe at the pins                122.88 Msps
``nco_mixer``     phase accumulator, quarter-wave table, complex multiply     122.88 Msps
``cic_decim``     fourth-order CIC, decimation by 8                           122.88 in, 15.36 out
``fir_array``     three halfbands and a droop compensator on one MAC array    7.68, 3.84 or 1.92 out
``seq_capture``   occasion timing, CP removal, repetition combining           as the format
``xform_engine``  bank control, in-place transform, block floating point      one antenna at a time
``bin_out``       arbitration, output rounding, saturation, output FIFO       up to one bin a cycle
``cfg_ring``      ring node, shadow and staging registers (``ring_clk``)      ring clock
``cfg_sync``      active settings, handshakes to and from the ring            at the strobe
================  ==========================================================  =====================

Formats
-------

The format is not decoded in hardware. Software writes the sample rate, the
transform size, the repetition count and the number of samples to skip, and
the block follows them. The table gives the values for the NR formats, with
the cyclic prefix (CP) in samples at the output rate. Software sets SKIP to the
CP plus the occasion's offset from the strobe plus the filter chain's group
delay rounded to the nearest output sample, which is 12, 11 and 10 samples at
RATE 0, 1 and 2 (see Halfband and droop filters).

======  ============  =====  =====  ====  ======  ========  ======
format  spacing       RATE   SHORT  REPS  CP      sequence  bins
======  ============  =====  =====  ====  ======  ========  ======
0       1.25 kHz      0      0      1     198     1536      839
1       1.25 kHz      0      0      2     1314    1536      839
2       1.25 kHz      0      0      4     293     1536      839
3       5 kHz         2      0      4     792     1536      839
A1      15 kHz        1      1      2     36      256       139
A2      15 kHz        1      1      4     72      256       139
A3      15 kHz        1      1      6     108     256       139
B1      15 kHz        1      1      2     27      256       139
B4      15 kHz        1      1      12    117     256       139
C0      15 kHz        1      1      1     155     256       139
C2      15 kHz        1      1      4     256     256       139
======  ============  =====  =====  ====  ======  ========  ======

At 30 kHz spacing, formats A1 to B4 take RATE 2 and SHORT 1, with the same
repetitions and counts as at 15 kHz.

RATE selects the output rate: 0 gives 1.92 Msps, 1 gives 3.84 Msps and 2 gives
7.68 Msps (3 is taken as 2). SHORT selects 1536 points and 839 bins (0) or 256
points and 139 bins (1). REPS is the number of repetitions, 1 to 15 (0 is
taken as 1).

Numerics
--------

Every value is a two's-complement integer. ``rhe(v, s)`` is ``v / 2**s``
rounded to the nearest integer, with ties to the even integer. No stage
saturates or wraps except the CIC integrators, which wrap by design, and the
output, which saturates. The widths below are chosen so that no other stage can
overflow for any input, which the bounds in each subsection show.

Input
~~~~~

``s_axis_tdata[15:0]`` is I and ``s_axis_tdata[31:16]`` is Q, 16 bits each.
``s_axis_tuser`` is the antenna. For each antenna ``a`` the samples of an
occasion are numbered ``n = 0, 1, 2, ...`` in arrival order, starting with the
first sample of that antenna that arrives at the pins in the same cycle as the
strobe that opens the occasion, or later.

NCO and mixer
~~~~~~~~~~~~~

Each antenna has a 32-bit phase ``phase[a]``, set to 0 at the strobe that opens
an occasion. Sample ``n`` uses the phase before it is advanced, and the phase
then advances by FREQ modulo ``2**32``. The phase index is ``p =
phase[31:22]`` (1024 steps per turn), split into quadrant ``q = p[9:8]`` and
step ``k = p[7:0]``. The quarter-wave table is

    ``S[k] = round(131071 * sin(2*pi*(k + 0.5) / 1024))``, k = 0 to 255,

(0 < S[k] < 131072, so 17 bits unsigned, and no ties occur), and the sine and cosine of the
phase are

=====  ===============  ===============
q      ``sin``          ``cos``
=====  ===============  ===============
0      ``S[k]``         ``S[255-k]``
1      ``S[255-k]``     ``-S[k]``
2      ``-S[k]``        ``-S[255-k]``
3      ``-S[255-k]``    ``S[k]``
=====  ===============  ===============

The mixer multiplies by ``exp(-j*phase)``:

    ``yI = rhe(xI*cos + xQ*sin, 16)``, ``yQ = rhe(xQ*cos - xI*sin, 16)``

The sums are at most ``sqrt(2) * 32768 * 131071``, so ``|y| <= 92682`` fits
18 bits.

CIC decimator
~~~~~~~~~~~~~

Each antenna has four 30-bit integrators, cleared at the opening strobe. For
every input sample ``y`` of that antenna each integrator adds the value of the
one before it as it was before this sample, and the first adds ``y``:

    ``I4 += I3``, ``I3 += I2``, ``I2 += I1``, ``I1 += y`` (all old values,
    modulo ``2**30``)

so each integrator is one 30-bit add that is read and written in one cycle.
After sample ``n`` with ``n mod 8 = 7`` the comb takes the new ``I4``. The comb
has four differentiators of 30 bits, cleared at the opening strobe, each
subtracting its own previous input, modulo ``2**30``. The decimator's output
is ``rhe(C4, 15)`` on 16 bits. The DC gain is ``8**4 = 2**12``, so the output
is at most ``92682 * 2**12 / 2**15 = 11585`` and the integrators' wrap cancels
in the comb.

Halfband and droop filters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three halfbands (HB1 from 15.36 to 7.68 Msps, HB2 to 3.84, HB3 to 1.92) and a
droop compensator at the output rate share one coefficient set each.

=========  ============================================================
filter     coefficients ``h[0]`` to ``h[N-1]`` (symmetric)
=========  ============================================================
halfband   69, 0, -823, 0, 3348, 0, -10182, 0, 40345, 65536, 40345, 0,
           -10182, 0, 3348, 0, -823, 0, 69
droop 0    2, -16, 82, -513, 115576, -513, 82, -16, 2
droop 1    9, -68, 350, -2104, 118314, -2104, 350, -68, 9
droop 2    46, -354, 1774, -9336, 130428, -9336, 1774, -354, 46
=========  ============================================================

The stages in use follow RATE: RATE 0 runs HB1, HB2, HB3 and droop 0; RATE 1
runs HB1, HB2 and droop 1; RATE 2 runs HB1 and droop 2. Each stage's own input
samples are numbered from 0 at the opening strobe, and samples before 0 are
zero. A halfband produces an output after each input with an odd number ``m``,
and the droop filter after every input:

    ``out[m] = rhe(sum(h[i] * x[m - i] for i = 0 to N-1), 17)`` on 16 bits

The halfband's taps add to 1.3357 in absolute value and the droop filters' to
0.8911, 0.9413 and 1.1707. The largest chain, RATE 0, therefore stays within
``11585 * 1.3357**3 * 0.8911 = 24600``, and every stage's output fits 16 bits.
The halfband has 0.012 dB of passband ripple up to 0.137 of its input rate and
59.9 dB of rejection from 0.363. The droop filters flatten the CIC's passband to
within 0.001 dB up to 0.27 of the output rate, at a gain of 0.875.

Every filter of the chain is symmetric, so the chain delays the signal by the
sum of the stages' group delays, each counted at its own input rate. The CIC's
response is four 8-sample boxcars in series, 29 taps centred 14 samples in,
but each later integrator adds the old value of the one before, so the
response starts 3 samples late and the CIC delays by 17 input samples. A
halfband delays by 9 of its own input samples, which are 8, 16 or 32 input
samples apart for HB1, HB2 and HB3, and the droop filter by 4 output samples.
Each stage produces an output right after the input that completes it, so the
delays add without rounding. The stage columns and the total are in input
samples at 122.88 Msps, and the total is then given in microseconds, in output
samples and in core cycles at 1.25 GHz:

=====  ===  ===  ===  ===  =====  =====  ====  ==============  ===========
RATE   CIC  HB1  HB2  HB3  droop  total  us    output samples  core cycles
=====  ===  ===  ===  ===  =====  =====  ====  ==============  ===========
0      17   72   144  288  256    777    6.32  12.14           7,904
1      17   72   144       128    361    2.94  11.28           3,672
2      17   72             64     153    1.25  9.56            1,556
=====  ===  ===  ===  ===  =====  =====  ====  ==============  ===========

For example, at RATE 0 the output sample that completes after input sample
``64m + 63`` has input sample ``64m - 714`` at its centre.

Capture and repetition combining
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``v[m]`` be the droop filter's output for one antenna, N the transform size
(1536 or 256) and R the repetition count. The first SKIP samples are dropped,
and sample ``m = SKIP + r*N + t`` with ``0 <= r < R`` and ``0 <= t < N`` adds to
word ``t`` of the antenna's buffer region:

    ``w[t] = sum over r of u[r, t]``, where ``u = v`` for R <= 8 and
    ``u = rhe(v, 1)`` for R > 8

Each word holds ``w`` as 19-bit I in bits 18:0 and 19-bit Q in bits 37:19, and
bit 38 is written as zero. With ``|v| <= 24600``, eight repetitions stay within
196,800 and fifteen halved repetitions within 184,500, both below ``2**18``.
The first repetition writes the word and later ones read, add and write it.
The capture unit also records ``M0``, the largest ``|I|`` or ``|Q|`` that it
writes in the last repetition, for the transform's first scaling.

Transform
~~~~~~~~~

The transform is an in-place decimation-in-frequency FFT of size N over the
words of the region in natural order. 1536 uses the radices 3, 4, 4, 4, 4, 2 in
that order, and 256 uses 4, 4, 4, 4. In pass ``p`` with radix ``r`` and span
``L`` (the product of this and all later radices), ``S = L / r``, and for every
block base ``b`` (a multiple of L) and every ``j < S`` the words ``b + j + m*S``
(``m = 0 .. r-1``) are read as ``x[m]``, combined by the butterfly into
``y[k]``, multiplied by the twiddle ``W(j*k, L)``, and written back to ``b + j +
k*S``.

Before each pass the engine picks a right shift ``s`` from ``M``, the largest
``|I|`` or ``|Q|`` in the region (``M0`` for the first pass, and for later
passes the largest value that the previous pass wrote). With ``bits(M)`` the
number of bits of M (``bits(0) = 0``),

    ``s = max(0, bits(M) + 3 - 18)`` for radix 3 and 4, ``s = max(0, bits(M) +
    2 - 18)`` for radix 2

and each input is scaled as it is read: ``x = rhe(word, s)``, on I and Q
alike. The butterflies, with ``c = 113512`` (``round(2**17 * sqrt(3) / 2)``):

- radix 2: ``y0 = x0 + x1``, ``y1 = x0 - x1``
- radix 4: ``y0 = x0 + x1 + x2 + x3``, ``y1 = x0 - j*x1 - x2 + j*x3``,
  ``y2 = x0 - x1 + x2 - x3``, ``y3 = x0 + j*x1 - x2 - j*x3``
- radix 3: ``y0 = x0 + x1 + x2``, and with ``sI, sQ`` the sum and ``dI, dQ``
  the difference of ``x1`` and ``x2``:

  ``y1I = rhe(2**17*x0I - 2**16*sI + c*dQ, 17)``,
  ``y1Q = rhe(2**17*x0Q - 2**16*sQ - c*dI, 17)``,
  ``y2I = rhe(2**17*x0I - 2**16*sI - c*dQ, 17)``,
  ``y2Q = rhe(2**17*x0Q - 2**16*sQ + c*dI, 17)``

The twiddle ``W(e, L)`` is ``exp(-2*pi*j*e/L)``, taken from a table of 1536
entries at ``t = e * 1536 / L``:

    ``WR[t] = rhe(2**17 * cos(2*pi*t/1536))``, ``WI[t] = rhe(-2**17 *
    sin(2*pi*t/1536))``, computed exactly and rounded half to even

Because ``e`` is below ``3L/4``, ``t`` is below 1152, so only ``t = 0`` gives a
value of ``2**17`` (``WR[0]``), and every other entry fits 18 bits (``WI[384]``
and ``WR[768]`` are ``-2**17``). A twiddle with ``e = 0`` is an exact multiplication by one. Any
other is

    ``zI = rhe(yI*WR - yQ*WI, 17)``, ``zQ = rhe(yI*WI + yQ*WR, 17)``

The shift keeps every input at or below ``2**15`` (rounding can reach it
exactly), so a butterfly output is at most ``4 * sqrt(2) * 2**15`` in magnitude
and every written value fits 19 bits. After the last pass every value is at
most ``2**17``, because it is the sum of at most four inputs of ``2**15`` or
two of ``2**16``. The block exponent of the antenna is the sum of the shifts of
all passes, plus one when R > 8. It fits 4 bits: if pass q is the last to
shift, its input held at least ``2**(14+E)``, and no partial transform can
exceed the inputs so far times its gain, which bounds E at 14 for any 19-bit
buffer and at 13 for the capture's own bound. The model's search over
full-scale tones, DC and random inputs reaches 13 for 1536 points and 10 for
256.

After the last pass, frequency ``f`` (``0 <= f < N``) is at the digit-reversed
address. For 1536, with ``f = d0 + 3*d1 + 12*d2 + 48*d3 + 192*d4 + 768*d5``
(``d0 < 3``, ``d1..d4 < 4``, ``d5 < 2``), the address is ``512*d0 + 128*d1 +
32*d2 + 8*d3 + 2*d4 + d5``. For 256, with ``f = d0 + 4*d1 + 16*d2 + 64*d3``,
it is ``64*d0 + 16*d1 + 4*d2 + d3``.

Bin selection and output
~~~~~~~~~~~~~~~~~~~~~~~~

Bin ``k`` (``0 <= k < K``, K = 839 or 139) is frequency ``f = (k - (K-1)/2)
mod N``, so bin 419 of a long sequence (69 of a short one) is DC. The bins of an
antenna leave in the order of k. The output value is ``sat16(rhe(X, 2))`` on I
and Q, where ``sat16`` clamps to -32768 and 32767, and ``TUSER`` carries the
antenna, k and the block exponent E. The bin's value against the sum of the
repetitions (``sum of v`` over r) is therefore ``out * 2**(E + 2)``, for any R.
Since X is at most ``2**17``, only X of 131070 or more
saturates. That takes a last pass whose inputs all sit at the bound in phase,
which a transform of real signals almost never gives, and a shift of 1 would
clip the largest bins of ordinary noise, so we keep the second bit of headroom.

Occasions
---------

The timing unit's ``sf_strobe`` marks every subframe (1 ms). The block counts
strobes, and the strobe at which a committed setting is loaded is strobe 0
(see the interface specification, section Configuration). An occasion opens at
every strobe whose count is a multiple of PERIOD, when PERIOD is not zero.
PERIOD 0, the value after a core reset, opens none.

An occasion takes a copy of RATE, SHORT, REPS, SKIP and FREQ at the strobe that
opens it, so settings loaded at a later strobe only apply to occasions that
open at that strobe or later. The NCO phases, the CIC and the filter state are
cleared at that strobe, and the front end then runs until every antenna has
filled its region or been dropped. That ends at most N cycles after the last
input sample that the occasion needs is at the pins, so a strobe within those N
cycles may find it either way. N is 236 at RATE 0, 177 at RATE 1 and 119 at
RATE 2, for any sample pattern. A strobe that would open an occasion while the
previous one is still capturing opens none, and counts as one drop for every
antenna.

Each antenna's buffer has three regions: the long region (words 0 to 1535) and
two short halves (1536 to 1791 and 1792 to 2047). A long occasion uses the long
region. Short occasions take the halves in turn, starting with the first after
a core reset. An antenna claims its region with its first write, which is due
once the antenna's first SKIP output samples have gone by, and the region stays
busy until the antenna's last bin has left the block (TLAST accepted). If the
region is still busy when the first write is due, the antenna is dropped from
the occasion. It never writes the region, which stays with the earlier
occasion, and counts one drop. The other antennas go ahead.

The check is made L cycles after the last input sample that the antenna's
output sample SKIP needs is at the pins, where L depends on how the other
antennas' samples queue in the filter array: 61 to 230 cycles at RATE 0, 49 to
171 at RATE 1 and 37 to 113 at RATE 2. A TLAST accepted in an earlier cycle
than the check frees the region for it, and one accepted in the cycle of the
check or later does not. For example, f0 in every subframe (PERIOD 1, SKIP 210)
makes its first write about 110 us after the strobe, long after the previous
occasion's bins have left, so every antenna is kept.

When every antenna of an occasion has filled its region or been dropped, the
occasion is handed to each engine that serves one of its captured antennas. Each engine keeps a queue of
four occasions, the one it is serving included, and serves them in order, and
within an occasion its antennas in ascending order. An occasion leaves the
queue once its last bin has been read from the buffer. If an engine's queue is
full when an occasion completes, that engine's antennas of the occasion are
dropped (their regions are freed and each counts one drop). This cannot happen
while bins leave within the time between occasions.

Transform engines and the deadline
----------------------------------

``NUM_ENGINES`` (1 to 3) engines share the eight buffers. Engine ``e`` serves
antennas ``ceil(8e/NUM)`` up to ``ceil(8(e+1)/NUM) - 1``, so with two engines
engine 0 serves antennas 0 to 3 and engine 1 serves 4 to 7. Each engine owns the
ports of its buffers. The capture unit requests a buffer port with priority
and the engine stalls for that cycle.

A single-port buffer reads and writes every word once a pass, which is 3,072
cycles a pass and 18,432 for the six passes of a long transform. With a
pipeline drain at each pass boundary (about 30 cycles) and 839 bin reads, one
antenna takes about 19,500 cycles. A short transform takes four passes of 512
cycles and 139 reads, about 2,300 cycles. Capture takes at most two port
cycles a sample (a read and a write), which at 7.68 Msps is one cycle in 81 of a
buffer, so it slows an engine by under 3%.

One engine needs ``8 * 19,500 = 156,000`` cycles (125 us at 1.25 GHz) for
the eight antennas of a long occasion, after the capture completes. Two engines
would halve that. The deadline is 180 us from a long sequence's last sample at
the antenna, which is 225,000 cycles at 1.25 GHz. Because SKIP includes the
filter chain's group delay, the capture's last output sample has the
sequence's last sample at its centre, and it is complete only once the input
has run on by that delay. At RATE 0, the longest, that is about 7,900 cycles
(see Halfband and droop filters). One engine therefore leaves about
``225,000 - 156,000 - 7,900 = 61,100`` cycles, 27% of the deadline. The block
uses one (``NUM_ENGINES = 1``), the count that came nearest the planned size
(see the run record on the engine count).

The testbench counts in cycles and keeps the 202,500 cycles that were 180 us
at 1.125 GHz. At 1.25 GHz that is 162 us, stricter than the deadline, and one
engine still leaves about ``202,500 - 156,000 - 7,900 = 38,600`` cycles, 19%
of the testbench's count. Its workload run measures the same interval, from
the cycle in which the sample one group delay before the end of the capture
window is at the pins to the acceptance of the eighth antenna's last bin. On
release 1.3's RTL, which release 1.4 keeps, it reads 161,762 cycles, 129.4 us
at 1.25 GHz. The testbench's stream idles one cycle in eight, which at
1.25 GHz is 1.094 G samples a second, 11% more than eight paths at
122.88 Msps, and its strobe comes every 1,125,000 cycles (900 us at 1.25 GHz).
Both are stricter than the air interface.

The plan's size was about 50,000 placed cells with one engine, several
thousand of them hold cells. Release 1.3 measures 44,166 placed cells
(``NUM_ENGINES = 1``, sign-off's placement check), because the hold repair no
longer adds the cells that the estimate assumed (1,319 hold cells against
release 1.2's 9,267), and the layout built at 800 ps has 44,629 with 1,361
hold cells (``make layout-report``). Nothing is added to reach a size.

``bin_out`` grants one engine at a time for a whole antenna (one packet), in
turn between engines with bins ready. It issues a bin read only when its output
FIFO has room for every read in flight, so ``m_axis_tready`` may fall in any
cycle without losing or repeating a bin.

Unit interfaces
---------------

Every unit is on ``core_clk`` except ``cfg_ring``, and every ``reset`` is the
synchronous, active-high output of a ``reset_sync``. Cycle numbers below count
from the cycle ``t`` in which a signal is at the pins.

Occasion timing
~~~~~~~~~~~~~~~

``sample_in`` registers the pins and delays the strobe by one cycle
(``strobe`` in cycle ``t+1``) and the samples by three (``smp_*`` in cycle
``t+3``); both are low while the core is in reset. ``cfg_sync`` loads a commit
at ``strobe`` and gives ``strobe_d`` in cycle ``t+2``, together with the
settings that are active from that strobe on and a one-cycle ``settings_load``
when it loaded new ones. ``seq_capture`` decides at ``strobe_d`` and registers
``occ_open`` in cycle ``t+3``, so ``occ_open`` is high in the cycle in which
the sample that came with the opening strobe is on ``smp_*``. ``occ_freq`` and
``occ_rate`` change in that cycle and then hold for the occasion. ``occ_run``
is high from ``occ_open`` until every antenna has filled its region or been
dropped, and ``nco_mixer`` takes samples only while it is high.

Settings travel as one 63-bit word: PERIOD [7:0], RATE [9:8], SHORT [10],
REPS [14:11], SKIP [30:15], FREQ [62:31]. Status travels as 25 bits: the core
reset flag [0], DROPS [8:1], SAT [24:9]. The ring node keeps the last word it
received as its status copy. It holds its acknowledge high during a ring
reset, so the core withdraws any word offered before, and the first word
copied after the reset is one taken after the acknowledge fell. From release 1.2 a read of SAT_LO also holds bits
24:17 of that copy for SAT_HELD, so that SAT can be read whole (see the
interface specification, section Reading SAT).

Sample streams
~~~~~~~~~~~~~~

``nco_mixer``, ``cic_decim`` and ``fir_array`` pass a stream of ``valid``,
antenna, I and Q, at most one sample a cycle, with an ``open`` pulse that
travels with it. ``open`` is high in the cycle of the occasion's first sample
(or earlier, with no sample). A unit that sees ``in_open`` clears the state of
every antenna before it handles a sample of that cycle, drops any work still
pending, and raises ``out_open`` before its first output of the new occasion.
Samples that entered before ``open`` belong to an earlier, finished occasion.

Buffer ports
~~~~~~~~~~~~

Each engine registers its buffers' inputs in pair registers right at the
macros' pins, one set for each pair of buffers that face each other across a
channel (``pair_addr_q_<p>``, ``pair_wdata_q_<p>``, ``pair_ctrl_q_<p>``), and
captures their read data in ``pair_rdata_q_<p>``. ``seq_capture`` presents an
access (``cap_req`` one-hot by antenna, ``cap_we``, ``cap_addr``,
``cap_wdata``) in cycle ``c``. The owning engine loads it into the pair
registers at the end of ``c``, so the macro performs it at the end of ``c+1``,
and read data is on ``buf_rdata`` in cycle ``c+2``. A capture access to either
buffer of a pair takes that pair's registers for the cycle, and the engine
holds its own access to that pair until a later cycle.

Jobs
~~~~

When every antenna of an occasion has filled its region or been dropped,
``seq_capture`` raises ``job_valid`` for one cycle with ``job_region`` (0 long,
1 first short half, 2 second short half), ``job_halved`` (R > 8), ``job_mask``
(the antennas captured) and ``job_bitlen`` (``bits(M0)`` of each antenna, 5
bits at ``5a``). An engine with ``job_full`` high has four occasions queued.
``seq_capture`` drops the antennas of such an engine from the job, frees their
regions and counts them. An engine ignores a job that holds none of its
antennas.

Bin readout
~~~~~~~~~~~

An engine raises ``bin_pending`` while it has bins of the current antenna left
to read. ``bin_out`` raises ``bin_grant`` for one engine at a time, for the
whole packet, in cycles in which its FIFO has room. In a granted cycle the
engine issues one read unless the capture holds that pair, and raises
``bin_issue`` (and ``bin_issue_last`` for the packet's last bin) in that same
cycle. Exactly four cycles later the engine presents the bin on ``bin_valid``
with ``bin_i`` and ``bin_q`` (19 bits, as in the buffer), ``bin_ant``,
``bin_index`` (k), ``bin_exp`` (E), ``bin_last`` and ``bin_region``. When
``bin_out`` accepts a packet's last bin on the output, it raises
``release_valid`` with the antenna and region, which frees the region in
``seq_capture``.

Memories
--------

==============================  ==================  ==============  ==========================================
instances                       macro               size (um)       content
==============================  ==================  ==============  ==========================================
``u_seqbuf_0`` to ``_7``        fakeram7_2048x39    20.33 x 166.6   one per antenna: long region in words 0 to
                                                                    1535, short halves in 1536 to 2047
``u_dline_0``, ``u_dline_1``    fakeram_256x64      16.72 x 42.0    filter delay lines, two complex 16-bit
                                                                    samples a word
==============================  ==================  ==============  ==========================================

Both macros are single-port with all pins on one long edge (M4). Read data
comes 218 ps after the clock, and every input needs 50 ps of setup and hold.
Their only timing view is typical, so they carry a 10% derate in every
corner. A buffer word is 39 bits: I in 18:0, Q in 37:19, bit 38 zero.

The delay lines need, for each antenna and stage, the last 19 samples of a
halfband or 9 of the droop filter. Eight antennas times four stages times a
ring of 32 samples (16 words) is 512 words, exactly the two macros.

Clocks, resets and test
-----------------------

``core_clk`` (800 ps) clocks everything but the ring node, which runs on
``ring_clk`` (10 ns). The two are asynchronous, and the only paths between them
are the two handshakes of the configuration (see the interface specification,
section Commit handshake). Each handshake's request and acknowledge pass
through a two-flop synchronizer, and the data words are held still while they
are sampled, so the data crossing is qualified by the synchronized request.
The timing constraints bound every crossing path to one period of the faster
clock rather than cutting it.

Each reset pin passes through a ``reset_sync`` into its own domain and acts
synchronously, because the kit's scan flops have no asynchronous reset. In
test mode (``scan_mode`` high) the pin drives the reset directly.

Every flop is a scan flop. Eight chains are stitched by location after global
placement, seven on ``core_clk`` and one on ``ring_clk``, so no chain crosses
a clock, and the chains are balanced to within three flops. The two stages of a
synchronizer are stitched one after the other, and every chain ends on an
ordinary flop. Once the clock tree stands, each chain keeps its flops and its
ends and is ordered again, leaf by leaf down the tree (see Scan chains on the
clock tree below). The ``ring_clk`` chain holds 183 flops, the eight that hold
SAT_HELD among them. Clock gates (``clock_gate``,
with ``scan_en`` as the test enable) sit on the CIC state and the NCO phase of
each antenna, the filter array's input queues and MAC array, the engine, the
configuration registers, the FIFOs of ``seq_capture`` and ``bin_out`` and each
SRAM, 100 in all, two of them on ``ring_clk``. The mode ``shift`` times scan
shift at 200 MHz on both clocks.

The SRAMs' Liberty charges 1.345 pJ on every clock edge, whatever ``ce_in``
says, while the chip enable is high in only 1.8% of the workload's cycles for a
sequence buffer and 55% for a delay line. Each of the ten macros is therefore
clocked through a gate of its own (``u_seqbuf_<n>/u_clock_gate``,
``u_dline_<n>/u_clock_gate``). Its enable is the registered chip enable, the
same flop that drives the macro's ``ce_in`` (``pair_ctrl_q_<p>`` in the engine,
``dline_ctrl_q_<n>`` in the filter array), and ``scan_en`` holds it open in
shift. On the workload at 1.125 GHz the gates took the block's power at TT
from 77.9 to 49.3 mW, and the ten macros' own power by their Liberty from 32.4
to 5.1 mW (see the run record SRAM clock gates and hold margin).

The same power record showed ``seq_capture`` and ``bin_out`` clocked on every
cycle, about 2.1 mW at TT, while their FIFOs, 384 and 416 of their flops, take
a new entry about once in a thousand cycles. Each FIFO's entries are therefore
clocked through a gate enabled by the write itself (``push`` and ``arrive``).
Unlike the SRAMs' gates, these take a combinational enable, since the flops
load at the edge that ends the cycle in which the write condition holds.

The gate is a latch-based ICG, whose latch is open while the clock is low, so
the enable in the second half of a cycle decides whether the edge that ends
that cycle reaches the macro. The registered chip enable is high in exactly
the cycle whose closing edge performs the access, so the macro gets exactly
the edges at which it samples ``ce_in`` high. The select logic that loads the
pair register is high a cycle earlier, and a gate driven by it would pass each
edge one cycle early. The macro would then get the edge that loads the pair
register, at which it still samples the old ``ce_in``, and miss the edge of
the access. A lone capture write would be lost, and every engine burst would
start with an idle edge and lose its last access.

Power follows the clock. Release 1.3 drew 42.25 pJ a cycle on the workload at
TT, which comes to 52.8 mW at 1.25 GHz, and the grade's goal is 55.5 mW at TT,
5% above that for the timing repair. Release 1.4 measures 49.58 mW, less than
that, because most of the SRAMs' power in the sign-off is the specification's
fixed assumption per macro, which does not follow the clock (run record
Release 1.4).

Timing budgets
--------------

Every path is register to register within one cycle at SS with 5% OCV, 25 ps
of setup uncertainty and scan flops in place. The DDC and the framer keep
their timing at 1.25 GHz, so the budgets outside the block for the sample bus,
the bins and TREADY stay those of release 1.3. The block's own share of each
of these paths is what the 800 ps period leaves after the outside budget and
the 25 ps uncertainty, and it is therefore 89 ps smaller than at 889 ps. The
test ports follow the period, with 40% of it outside the block (320 ps), and
so do the crossing and reset bounds, with one period (800 ps). The binding
paths:

=========================  ============================================================
path                       budget
=========================  ============================================================
sample bus and strobe      356 ps of input delay, which leaves ``800 - 356 - 25 =
                           419`` ps from the mean clock arrival to the first flop,
                           less its setup and the derate. The data flops stand at the
                           west pins, the valid, antenna and strobe flops 62 to 84 um
                           inside, with only the reset gate ahead of valid and strobe
bins                       444 ps of output delay, which leaves ``800 - 444 - 25 =
                           331`` ps for clock to Q, buffer and wire. Buffers stand at
                           the east pins and the flops 48 to 79 um inside
TREADY                     444 ps of input delay, so 331 ps from the pin to its flops.
                           TREADY drives only the FIFO read side and the output
                           flops' enable
buffer read                218 ps plus 10% derate (240 ps) and a 2:1 mux in the
                           channel, into the pair's capture register within 775 ps;
                           the engine's core selects between pairs in the next cycle
buffer write               pair registers at the pins, 50 ps setup plus derate
delay-line read            captured at the macro pins, pre-add in the next cycle
multipliers                three stages: partial products, compression, final add
CIC integrator             state select, one 30-bit add and write-back in one cycle
phase accumulator          one 32-bit add and write-back in one cycle
ring ports                 4.5 ns each way at 10 ns, about 200 um of wire with repair
                           buffers between the north pins and the ring node
SRAM gate enable           the chip enable flop and its inverter to the gate's ENA, a
                           clock gating check against the gate's clock, which comes
                           from a leaf buffer's input, a stage ahead of the flops
=========================  ============================================================

The chip enable reaches each SRAM gate from the same flop and inverter that
drive the macro's ``ce_in``. The gate stands beside the macro, and its clock
leaves the tree a stage before the flops' clocks do, so the enable has most of
a cycle for setup and about 100 ps for hold at FF. ``make check-clock`` gives
the ten gates' checks on its own extraction. On the release 1.1 database, at
889 ps, they are 485.2 to 558.1 ps of setup at SS and 89.3 to 122.3 ps of hold
at FF. On the layout built from commit ``b283d97`` sign-off read 510.7 to
587.2 ps and 84.5 to 112.5 ps in mode ``func``, within 4 ps of the flow, and
the same hold in mode ``shift``.

The specification's limit allows core periods up to 889 ps, so the 800 ps of
the grade is a goal of our own sign-off configuration. The grade is signed off
at the specification's uncertainty and derates, with setup and hold slack of at
least 0 at SS, TT and FF. Our own setup margin of +25 ps at SS belongs to the
1.125 GHz part, and a slack run of the same layout at 889 ps
(``make grade-timing``) shows it, with 124.2 ps on release 1.4. For both
we keep our own hold margin of +10 ps at SS and FF in both modes, because a top
that times the block flat reads hold inside it 4 to 6 ps worse than the block
alone. The routed stages are timed on parasitics extracted as the sign-off
extracts them, in OpenROAD with the kit's via resistances, and there our timer
reads every hold end of the release 1.2 layout at FF within 0.2 ps of the
sign-off, and SRAM inputs within 0.7 ps. The router's own extraction, which the
flow used up to release 1.2, read them up to 3.6 and 6.4 ps better, so the
margin then had to be 14 ps. The ECO rounds therefore mend every end below
11 ps, and the global route repair aims at the same 11 ps on its own estimates,
with the macros' clock pins timed with 15 ps of hold uncertainty instead of the
constraints' 10 ps, because the estimates read SRAM inputs up to 14 ps better
than the final extraction (run record Hold repair at its cause).

Hold repair uses BUFx2, BUFx4 and the kit's delay cells HB1xp67 to HB4xp67,
which every other step leaves alone. At FF HB4xp67 delays 44 ps in the area
of a BUFx4, which delays 17 ps, so the SRAM inputs, which need about 50 ps,
and the ring to core data ends that the mode ``shift`` times across the two
trees take a few cells each rather than up to nine.

Scan chains on the clock tree
-----------------------------

A scan link goes from one flop's QN to the next flop's SI with hardly any wire
between them, so its hold slack at FF is the clock to QN (about 32 ps after
the early derate) less the SI hold time (about 6 ps), the 10 ps uncertainty
and whatever the two clock paths differ by. Where both flops hang on one leaf
buffer the paths share all but the last wire and the link keeps about 16 ps.
Where the paths part higher up, the 5% derates act on the part they do not
share, and a link whose paths part at the root loses 12 to 14 ps to them. In
release 1.2, stitched by location alone, half of the links joined flops under
different clock gates, and 9,267 hold cells stood in the layout, 7,448 of them
on scan inputs (run record Hold cells of the release 1.2 layout by cause).

The chains are therefore ordered again after the tree (stage ``chain_order``).
Each chain keeps the flops that the stitch gave it, its scan ports and its
synchronizer pairs. Its flops are taken leaf by leaf in the order of a walk
down the clock tree, with the children of every branch in the mean stitched
position of their flops, so that consecutive leaves share the nearest parent
and the chain still runs from its south input up and back down to its south
output. Within a leaf the flops go nearest first. A run of one leaf's flops
that lies more than 40 um from the flop before it moves to the place between
two flops of the chain where it adds the least wire, and the stage fails on a
link longer than the core's height. It writes the chain file that the final
scan shift and the hand-off views read. On the release layout about 91% of
the links join flops on one leaf, and the links' wire is about a fifth less
than stitched. The rule for a link is its hold slack at FF with the derates
and with the common clock path removed, at least the repair margin: the walk
leaves few links below it, and the repair mends those.

Floorplan
---------

The outline is a rectangle, 1.25 times as wide as it is high, sized for 54%
utilization of the standard cells and macros together. It was fixed at RTL
freeze from the synthesized netlist (6,384.7 um2 of cells and 28,500.3 um2 of
macros):

============  ======================  ==========
box           width x height (um)     area (um2)
============  ======================  ==========
die           288.900 x 231.120       66,771
core          284.580 x 226.800       64,543
============  ======================  ==========

The die is exactly 1.25 times as wide as high, the core sits 2.16 um inside it
on every side, and the cells and macros fill 54.05% of the core. The
derivation below starts from the first estimate. The macros take
``8 * 20.33 * 166.6 + 2 * 16.72 * 42.0 = 28,500`` um2. With about 7,500 um2 of
cells the core is ``36,000 / 0.54 = 66,700`` um2, so 288.7 by 230.9 um. The
floorplan script derives everything below from the outline that the first
synthesis gives, and the outline is fixed at RTL freeze.

.. code-block:: text

                      north: ring_clk, ring_rst_n, ring_* ports
    +---------------------------------------------------------------------------+
    |           | north strip: engine write queue above c2                      |
    |           +----+----+-------+----+-------+----+-------+----+----+         |
    | front end | B0 | c0 | B1 B2 | c1 | B3 B4 | c2 | B5 B6 | c3 | B7 |         |
    | sample_in | MY | P0 | R0 MY | P1 | R0 MY | P2 | R0 MY | P3 | R0 |   east  |
    | nco_mixer |    |    |       | SC |       | EN |       |    |    |  strip  |
    | cic_decim |    |    |       | JQ |       | EN |       |    |    |         |
    | fir_array |    | FA |       |    |       | EN |       |    |    |         |
    | D1        +----+----+-------+----+-------+----+-------+----+----+         |
    | D0        | fir_array        seq_capture  bin_out                  m_axis |
    |           | nco_mixer        cfg_ring, cfg_sync                   buffers |
    +---------------------------------------------------------------------------+
      west: core_clk, core_rst_n,        south: scan_*          east: m_axis_*
            s_axis_*, sf_strobe

P0 to P3 are the engine's pair registers, EN its core, JQ its job queue, SC
part of ``seq_capture`` and FA part of ``fir_array``. D0 and D1 are the delay
lines.

The eight buffers stand in one row across the middle, unrotated, because their
pins are on horizontal M4 and must stay on a vertical edge. They face each
other in pairs (MY on the left, R0 on the right) across channels c0 to c3, and
the pairs stand back to back. Every buffer has the pins for bit i at the same
heights: read data at 0.048 + 1.776 i um above its base, write data at
70.320 + 1.776 i, and address, enables and clock from 140.6 to 164.7 um. The
pair's capture register for bit i is therefore placed in a band 1.776 um tall
at the read pin's height, and its write register for bit i at the write pin's
height. Address and control registers sit level with their pins. The one
engine serves all eight buffers, so channel ck holds the registers of its pair
k (buffers 2k and 2k+1), and its core stands in c2, one of the two 20 um
channels. The front end takes the west side, with the two delay-line macros
facing east into the filter array, whose registers are placed the same way at
the macro's pin pitch. The widths across the frozen core add up as follows:

=================================  ==========
part                               width (um)
=================================  ==========
front end                          40.500
eight buffers (8 x 20.330)         162.640
channels c0 to c3                  20.008, 15.040, 20.008, 15.040
three back-to-back gaps            0.246
east strip                         11.098
core                               284.580
=================================  ==========

The well taps follow the rows, not the channel widths. The tap cell also
serves as the end cap, so every row segment, beside a macro or not, starts
and ends with a tap, and taps stand every 25 um in between. The 10.6 um rows
of the east strip beside the last buffer therefore hold two taps each. The
floorplan check holds every row segment to at least one tap and every site to
within 25 um of a tap in its own row.

Signals use M1 to M7. The grid has M1 and M2 rails, straps on M5, M6 and M7 (M5
crossing the macros' M4 supply pins, M7 under the M9 straps to carry the via
stacks), and M8 and M9 over the whole block, where the block's supply pins lie.
Static IR drop must stay within 3%, with 3 mW for each buffer and 1.5 mW for
each delay-line macro.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The floorplan fixes only the macros, the taps and the 624 sliced registers, and
the spares stage adds 570 fixed spare cells for metal-only ECOs (see the
integration notes, section Spare cells). Release 1.2 is such an ECO of the
release 1.1 layout (ECO 1), which takes 65 of them for SAT_HELD and REVISION
and leaves every cell where it stood. The placer puts everything else, and the
table shows where each unit ended up in the signed-off layout (commit
``b516e19``, see the run record Placement of the units and the clock tree). The
figures are cells without taps and fill, grouped by the RTL path in their
instance names, and their area. ``make layout-report`` writes them from the
routed database, split by channel and by the strips above and below each pair
of buffers.

==============  ======  ======  ===========================================
region          cells   um2     content
==============  ======  ======  ===========================================
front end       19,315  3,501   ``cic_decim`` 8,463, ``nco_mixer`` 3,937,
                                ``fir_array`` 1,604, ``sample_in`` 160,
                                3,965 hold cells
south strip     10,196  1,861   below B0 and B1: ``fir_array`` 3,436,
                                ``nco_mixer`` 596, ``cfg_ring`` 231. Below
                                B2 and B3: ``seq_capture`` 1,298,
                                ``cfg_ring`` 306, ``cfg_sync`` 125. Below B4
                                to B7: ``bin_out`` 1,640, engine control 199
c0              1,807   290     ``fir_array`` 1,366, pair 0 registers 92
c1              3,815   576     ``seq_capture`` 2,076, engine job queue 416
                                and control 388, pair 1 registers 92
c2              11,568  1,658   engine twiddle multiplier 5,486, butterfly
                                2,321, control 1,255 and write queue 1,211,
                                pair 2 registers 92
c3              211     45      pair 3 registers 92
north strip     1,157   173     engine write queue 718 and control 205
                                above c2 and B4, the ring's reset
                                synchronizer
east strip      94      6       buffers of the ``m_axis`` ports
==============  ======  ======  ===========================================

The engine's core is its twiddle multiplier (``u_rotate``, with the twiddle
tables), its butterfly with the radix-3 multiplier, most of its control and its
write queue, which overflows from c2 into the north strip above. That fills c2
to about half its area, while c3 holds little beyond pair 3's registers. The
mixer's and the filter array's multipliers are merged into their units by
synthesis, so they can only be placed with their units, in the front end, the
south strip below B0 and B1, and c0.

Two units do not stand at their pins. ``bin_out`` lies in the south strip below
B4 to B7, between the engine and the ``m_axis`` pins, which sit 17 to 30 um up
the east edge. Its output flops stand 48 to 79 um from the pins, and the east
strip holds only the port buffers (the run record on placement density shows
why it was left to the placer). The ring node (``cfg_ring``) lies in the south
strip below B1 and B2, so the ring's port wires run about 200 um down channel
c0 from the north pins, with two to four repair buffers each.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge at mid-height, and the flow's tree builder
builds its tree. The root is a BUFx16f, and the builder takes the other buffers
from BUFx12f, BUFx12 and BUFx8, with a skew target of 40 ps on its own estimate
and the wires priced on M5. It builds one tree from the port to the registers
and the clock gates, and one behind each clock gate with a BUFx16f at its root.

The SRAMs' gates are placed by the flow rather than by the builder. Their
clock pins are taken off before it runs, with each macro left alone on its
gate's output. Afterwards each gate is fed from the same net as the nearest
ungated leaf buffer and placed beside its macro's clock pin, where the flow
used to put a buffer of the leaf's size. The macro is then clocked with that
leaf's registers, and the gate adds no stage to its path. The flow stops if a
macro's clock pin is not driven by a gate of its own.

Each of these gates drives its macro's clock pin alone, 25 fF, and is sized up
to ICGx8DC, the strongest gate in the kit. By the Liberty at SS, with 30 ps at
its input, it gives that pin a 43 ps slew, within the 34 to 49 ps of the
BUFx12f to BUFx8 that drove the pins before. The ICGx1 of the netlist would
give 310 ps, beyond the macro's timing table, which ends at 227 ps, and ICGx5
still gives 70 ps. As built, the pins see 32 to 35 ps at SS and 16 to 18 ps at
FF.

The figures below come from the layout built from commit ``b283d97`` (see the
run record SRAM clock gates and hold margin). Flops and macros hang six or seven
cells below the port, counting buffers and clock gates. The levels, with their
cells and where those stand:

=====  =======  ===========  =======================  ================================
level  buffers  clock gates  sinks                    where
=====  =======  ===========  =======================  ================================
1      1                                              c0 (the root)
2      2                                              c0, c1
3      3        1                                     front end, c0, c1, c2
4      8                                              front end 2, south strip 3,
                                                      channels 3
5      44       9                                     front end 23, south strip 12,
                                                      channels 15, north strip 3
6      206      79           3,970 flops, 4 macros    front end 81, south strip 66,
                                                      channels 108, north strip 30
7      369      7            6,857 flops, 6 macros    front end 245, south strip 73,
                                                      channels 55, north strip 3
=====  =======  ===========  =======================  ================================

The 633 buffers of ``core_clk`` are 26 BUFx16f, 284 BUFx12f, 15 BUFx12 and 308
BUFx8. Its 96 clock gates are ICGx2 to ICGx8DC, and the ten SRAM gates are the
ICGx8DC at the macros' levels. Levels 0 to 5 run mostly on the clock layers
(1.8 mm of M6, 1.6 mm of M7, 0.6 mm of M4 and M5 and under 0.1 mm below M4).
The nets of levels 6 and 7, which reach the registers, are routed as signals,
mostly on M3 and M4 (2.4 mm of M2, 6.7 mm of M3, 6.7 mm of M4, 3.1 mm of M5 and
3.0 mm of M6 and M7). The whole tree has 25.8 mm of wire, and the longest path
from the port covers 439 um to a flop and 465 um to a macro.

``ring_clk`` enters on the north edge above B1. Up to release 1.2 its tree had
four levels, 18 buffers and two clock gates, most of them in c1, for 175
flops, and in release 1.2 it also clocked the eight SAT_HELD flops on five of
its leaves, which raised its skew at SS from 14.8 to 23.5 ps and its insertion
to 214.0 ps (ECO 1 stage). In release 1.3 the placer puts the ring node and
the configuration crossing in the north strip, under the ring pins, so the
tree has three levels, 15 buffers and two clock gates for 183 flops, and its
longest path from the port is 37 um. It reaches its flops within 86.2 ps at SS
with 14.6 ps of skew (``make check-clock`` on the release 1.3 database).
The mode ``shift`` times the configuration crossing across the two trees, and
the core tree's flops arrive about 190 ps later at SS, so the ring to core
data ends there take four or five hold cells each.

``make check-clock`` reads the late arrivals, derate included, at every flop
and macro clock pin of the routed database with its own extraction. It also
checks that each macro's clock pin is driven by a gate of its own: an ICG whose
output holds only that pin, whose clock comes from ``core_clk`` through buffers
alone, and whose enable and test enable start on the nets of the macro's
``ce_in`` and of ``scan_en``, allowing for hold buffers ahead of a pin (two
macros have one on ``ce_in``). ``make check-clock-gates-selftest`` plants five
faults in a copy of the routed DEF, and the check names each of them at both
corners. On the release 1.1 database it reads:

======  ========  ================  ================  =========  ======
corner  clock     flops (ps)        macros (ps)       insertion  skew
======  ========  ================  ================  =========  ======
SS      core_clk  235.6 to 275.8    254.6 to 281.1    281.1      45.5
FF      core_clk  140.5 to 181.4    146.5 to 181.4    181.4      40.9
SS      ring_clk  188.8 to 203.6                      203.6      14.8
FF      ring_clk  112.9 to 122.9                      122.9      10.0
======  ========  ================  ================  =========  ======

The specification limits insertion to 350 ps and skew to 80 ps. Insertion
follows from the number of stages rather than from the length of wire. On the
layout of ``b283d97``, on the latest path to a macro at SS, to the clock pin of
``u_seqbuf_5``, the port and the root take 55 ps and the five buffers after
them 27 to 36 ps each, 162 ps together. The gate then takes 63 ps, because the
net that feeds it carries 47 fF and reaches it with a 60 ps slew, and the pin
is reached at 283.7 ps. In release 1.0 the macros' own BUFx8 took 65 ps there,
and the macros arrived up to 16 ps after the latest flop. On that layout they
arrived within the flops' spread. On the release 1.1 database the latest macro
arrives at 281.1 ps, 5.3 ps after the latest flop, which leaves 69 ps under the
insertion limit. The skew limit is twice the builder's target, which leaves
room for the difference between the builder's estimate and the extraction.

The macros' 50 ps hold is met with hold cells on their inputs. In release 1.1
the delay lines had 2.4 and 3.1 BUFx2 or BUFx4 on each input on average, the
buffers of pairs 1 and 2 three to four, and those of pairs 0 and 3 one or two,
with up to six on one input. From release 1.3 the hold repair also takes the
kit's delay cells, and an input needs one to three.

Compact outline (release 1.5)
-----------------------------

A cost-down variant of the radio-unit chip stacks its four blocks north to
south beside the DDC, in slots 288.9 um wide and 202.5 um high. The derivative
for that slot is the same block, with the same RTL, registers, constraints,
port budgets and 800 ps grade, on a die of 288.900 x 202.500 um with every pin
on the edge it has on the released outline. It cannot keep the released
outline's width of 1.25 times the height (253.1 um at this height, 31.5 um
short of the buffer row) or its 54% starting utilization, so it has limits of
its own in the specification, with the die area at most 58,503 um2. The
released outline stays the default build.

============  ======================  ==========
box           width x height (um)     area (um2)
============  ======================  ==========
die           288.900 x 202.500       58,502
core          284.580 x 198.180       56,398
============  ======================  ==========

The core keeps the 2.16 um margin and holds 734 rows. The width is the
released one, so the front end, the buffers, the channels and the east strip
keep the widths in the table above. The 28.6 um of height that the slot takes
away comes out of the north strip. The buffer row keeps its x positions and
moves up to the core's north edge: its base would be at 200.340 - 166.600 =
33.740 um, and it is rounded down to the M4 track at 33.696 um so that the
macros end 0.044 um inside the core, less than a row. The south strip grows
from 30.144 to 31.536 um, and there is no north strip. The netlist's cells and
macros (6,451.2 and 28,500.3 um2 in the current synthesis) fill 62.0% of the
core, and the die is 1.427 times as wide as high.

.. code-block:: text

                  north: ring pins above the front-end column
    +---------------------------------------------------------------------------+
    | front end | B0 | c0 | B1 B2 | c1 | B3 B4 | c2 | B5 B6 | c3 | B7 |         |
    | sample_in | MY | P0 | R0 MY | P1 | R0 MY | P2 | R0 MY | P3 | R0 |   east  |
    | nco_mixer |    | FA |       | SC |       | EN |       |    |    |  strip  |
    | cic_decim |    | CR |       | JQ |       | WQ |       |    |    |         |
    | D1        +----+----+-------+----+-------+----+-------+----+----+         |
    | D0        | fir_array        seq_capture  bin_out                  m_axis |
    |           | cfg_ring, cfg_sync             engine control         buffers |
    +---------------------------------------------------------------------------+
      west: core_clk, core_rst_n,        south: scan_*          east: m_axis_*
            s_axis_*, sf_strobe

WQ is the engine's write queue, which the released outline partly placed in
the north strip above c2, and CR the ring node. The 624 sliced registers keep
their bands relative to each macro's base, so they move up with the row.

The pins are placed by interface, each group in bit order and spread evenly
over a span of its edge given in the outline table (``flow/outlines.tcl``):

=====================  =====  =====  ======================================
interface              edge   layer  span (um from the die's corner)
=====================  =====  =====  ======================================
sample bus and strobe  west   M4     y 180.0 to 198.0, above the delay lines
``core_clk``           west   M6     y = 117.0, level with the clock trunk
``core_rst_n``         west   M6     y = 110.0
bins                   east   M4     y 4.0 to 32.0, the south strip's height
ring                   north  M5     x 6.0 to 40.0, above the front end
scan                   south  M5     x 80.0 to 200.0, in chain order
=====================  =====  =====  ======================================

``bin_out`` stands in the south strip, so the bins leave the east edge over
that strip's height. Over the buffers there are no rows under the north edge,
so the ring pins stand over the front-end column. The ring node is left where
the placer puts it, because its ports have 4.5 ns. The clock trunk runs at the
buffer row's mid-height (117.0 um), and the clock pin stands level with it
rather than at the die's mid-height. The tree's longest route is about the
same as on the released outline, and insertion and skew are held to the same
350 and 80 ps.

The power grid is placed by query from the core. The M8 straps run east to
west in pairs of 1.6 um straps 1.0 um apart, 4.2 um a pair, at a 21.6 um
pitch. The released core holds eleven such pairs from 1.3 um above its south
edge. On the compact core that offset would leave the tenth pair's second
strap past the north edge, so the nine whole pairs that 198.18 um holds
(8 x 21.6 + 4.2 = 177.0 um) are centred on the core's height, 10.588 um from
its south edge. The floorplan check holds every M8 strap to a partner of the
other net inside the core.

The spares stage builds its clusters in the strips that exist and skips one
lower than a row, so the 60 clusters go to the front end, the south strip and
the four channels. The scan-link limit of the chain order stage is the core's
height on the released outline. On the compact one the ring chain must climb
from the ring node, which the placer puts in the south half, to the ring's
reset synchronizer and frame flop beside the ring pins at the north edge,
205 to 219 um on the first placement seeds, so the limit there is the core's
height plus the front-end column's width (238.68 um). The figures of the
signed-off derivative are in the run record Compact outline.
