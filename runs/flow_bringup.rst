Flow bring-up on stand-in units
===============================

Before the units' RTL existed, we ran the layout scripts end to end on a netlist in which each unit was a quick stand-in with the real ports and the register names that the slice script looks for (``pair_rdata_q_<p>``, ``dline_wdata_q_<m>`` and so on). It had 52,300 cells, about the planned size, so the outline, the strips and the run times were representative. Its timing was not, and none of its figures describe the design. The stand-in was never committed.

Three things in the flow changed because of this run.

The east strip came out at 10.83 um against the 11 um minimum. The strip was computed before the macros were placed, and each of the eight buffers lost up to one site (0.054 um) to snapping. The floorplan script now reserves a site per macro before it splits the free width, and checks the east strip again after placement. It then came out at 11.26 um.

Timing-driven placement resized 4,777 flops to RVT scan flops, because the flow had read the RVT libraries too. The later stages, which read only LVT and SLVT, then saw these flops without timing, and the chain stitcher found them on neither clock. The flow now reads the same threshold voltages as synthesis (LVT and SLVT), so repair cannot pick a cell that the rest of the flow cannot time.

The layout picture drawn in a batch session showed only the supply mesh. Cells are smaller than a pixel, so the picture now draws the placement density through the viewer, with the supply nets and taps hidden.

What did not run: routing, the clock tree and hold repair are later stages. The failing paths of this run (scan input 7 into the ring chain at -923 ps) came from the stand-in netlist and from constraints that still timed all scan ports on the core clock. The next run on the RTL has the figures that count.
