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
the deadline of 202,500. With the filter chain's group delay of about 41,000
cycles at 1.92 Msps counted in, which a real skip setting carries, the margin
is about 7,000 cycles. Two engines halve the transform time but land about
7,000 cells over the target, one engine about 5,000 under it. We therefore set
``NUM_ENGINES`` to 1.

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
