Engine count
============

The specification lets the block have one to three transform engines and asks
for the count that comes nearest 50,000 placed cells once the clock tree and
hold repair are in. We synthesized all three counts from the same RTL at
889 ps and placed one and two.

==========  ==================  ==================  ==============================
engines     synthesized cells   placed, no taps     estimate after tree and hold
==========  ==================  ==================  ==============================
1           38,924              41,020              about 45,000
2           50,817              53,022              about 57,000
3           62,094              not placed          about 69,000
==========  ==================  ==================  ==============================

Each engine costs about 11,600 cells (12,100 with its share of repair). The
estimate adds about 700 clock buffers for 12,700 flops and about 3,000 hold
cells, most of them the delay cells on the 564 SRAM inputs, which need 50 ps of
hold. Those are not measured yet.

One engine needs 8 x 19,306 = 154,448 cycles for a long occasion's eight
antennas (the engine's own unit test gave 19,306 cycles per antenna), against
the deadline of 202,500. With the filter chain's group delay of about 7,100
cycles at 1.92 Msps counted in, which a real skip setting carries, the margin
is about 41,000 cycles (corrected, see below). Two engines halve the transform
time but land about 7,000 cells over the target, one engine about 5,000 under
it. We therefore set ``NUM_ENGINES`` to 1.

==================  ==============  ==============
placement (SS)      one engine      two engines
==================  ==============  ==============
setup WNS           -1.9 ps         +2.9 ps
setup TNS           -1.9 ps         0
cell area           7,412 um2       9,113 um2
static IR estimate  2.60% VDD       2.67% VDD
==================  ==============  ==============

The runs were synthesis and placement only. The drain time with one engine is
measured by the testbench's workload run (``FIGURE drain_cycles``), recorded
in the README.

Correction
----------

An earlier version of this record put the filter chain's group delay at about
41,000 cycles and the margin at about 7,000. The filters' taps give far less:
17 input samples for the CIC, 9 of its own input samples for each halfband and
4 output samples for the droop filter, 777 input samples in all at RATE 0
(6.32 us, 7,114 cycles), as the specification derives under Halfband and droop
filters. With the engine's 154,448 cycles from above, the margin is about
``202,500 - 154,448 - 7,114 = 40,938`` cycles. The choice of one engine
stands, with more room than we thought, and the measurements in this record
are unchanged.

The workload run had timed the drain from the last sample inside the capture
window, so its figure also left the group delay out. It now counts from the
sample one group delay earlier, in the cycle in which the testbench drove it
(7,104 cycles before the window's last sample, since the stream idles one
cycle in eight). We ran the sign-off's design and bench checks on commit
``b21adca``, and all eleven runs passed:

===================================  ======================  ==============  ========================
run                                  counted from            drain (cycles)  margin
===================================  ======================  ==============  ========================
workload, whole sign-off at b516e19  window's last sample    154,658         47,842, delay left out
workload, b21adca                    sequence's last sample  161,762         40,738 (20.1%)
long_repeat (f1), b21adca            sequence's last sample  162,271         40,229 (19.9%)
===================================  ======================  ==============  ========================

The workload run's log reads::

    FIGURE drain_cycles 161762
    occasion 0 (f0): 161762 cycles from the sequence's last sample to the last bin, filter delay 777 input samples (7104 cycles before the last sample in the window)

Only the workload run prints the figure. The f1 occasion of long_repeat drains
509 cycles slower, with a c0 capture taking buffer port cycles from the engine
during its transform, and is checked against the same deadline without a
figure. To see the check fail, a copy of the project at ``b21adca`` with the
testbench's limit set to 161,761 cycles and only the workload and
format3_short runs went through the same checks. The workload run failed with
``occasion 0 drained in 161762 cycles, over the deadline of 161761``, and
format3_short passed. That copy was not kept. The goals check, which compares
the figure with the specification's limit, was not part of these runs.
