Hand-off SDC
============

The hand-off views now carry one SDC for each corner, ``prach_fe_ss.sdc`` and
``prach_fe_ff.sdc``, with every port budget written as a plain delay against
the clock at the block's pin, and ``make views-check`` holds the slack of
every port path in the views' own sessions to the sign-off's. This record
covers both on the routed database of release 1.1 (DEF MD5 ``195cc289``),
with the scripts of commit ``a2a978f``.

Cause
-----

Release 1.1 shipped one SDC that the timer wrote after reading our own
constraints, so every port delay was tied to a register's clock pin with
``-reference_pin``. The session that wrote it read the constraints before the
SPEF, so it picked its register on a tree without wires. Read back with the
netlist and SPEF at SS, the input data left at that register's early arrival
(190 ps) and was caught at the late arrival of the first flop of scan chain 2
(230 ps), which read a hold slack of -4.5 ps where sign-off reads +28.8 ps:

.. code-block:: text

   FAIL port_slack_diff ss hold scan_in[2] -> u_fir_array/u_input_fifo/g_entry[10].entry[20]$_DFF_P_/SI: -4.5 ps here, 28.8 ps in sign-off, -33.3 ps apart

That line is the new check run on the release 1.1 SDC. A reference pin also
leaves the timer to pick the register again in every session a top runs,
from whatever that session has read by then.

Fix
---

``flow/views_sdc.tcl`` reads the netlist and SPEF of the views at one corner,
then our own functional constraints whole, drivers included, and writes them
out with each reference pin replaced by numbers. Sign-off's timer counts a
maximum delay from the reference register's late arrival and a minimum delay
from its early one, for inputs and outputs alike, and the SDC does the same.
The timing models are written as before and came out byte for byte as
release 1.1's, since the model writer sets port delays aside.

============  ======  ============  ===================  ===============
clock         corner  mean (views)  early, late (views)  mean (sign-off)
============  ======  ============  ===================  ===============
``core_clk``  SS      232.1 ps      212.8, 251.5 ps      232.1 ps
``ring_clk``  SS      185.4 ps      173.3, 195.7 ps      186.1 ps
``core_clk``  FF      138.4 ps      128.5, 148.2 ps      138.7 ps
``ring_clk``  FF      111.9 ps      104.7, 118.3 ps      113.4 ps
============  ======  ============  ===================  ===============

``make views-check`` now runs ``signoff run signoff/prach_fe.toml --only
slack`` on the same DEF and compares, at SS and FF, every endpoint whose worst
path starts or ends at a port in either table, on the sign-off's path to it.
It fails on a difference of more than 20 ps, on negative slack, on a path
that one side lacks and on an SDC that still calls the sign-off's helper.

Results
-------

``make views`` took 1 min 59 s (18 s before, the two SDC sessions take about
50 s each), ``make views-check`` 9 min 57 s (1 min 37 s before, the
sign-off's slack check takes 412 s of it) and ``make views-check-selftest``
2 min 20 s, all with 4 threads. Every item passed, for example:

.. code-block:: text

   PASS port_slack ss hold scan: 16 paths, -10.6 to +6.3 ps from sign-off (tolerance 20.0), least slack 18.2 ps, sign-off 28.8 ps
   PASS port_slack ss setup ring: 92 paths, -16.8 to +14.6 ps from sign-off (tolerance 20.0), least slack 771.4 ps, sign-off 771.9 ps
   PASS port_slack ff hold scan: 16 paths, -7.4 to +1.9 ps from sign-off (tolerance 20.0), least slack 16.3 ps, sign-off 16.6 ps
   worst slack ss, internal paths included: setup 75.7 ps, hold 18.2 ps

================================  =================  ===============  ========
figure, views' own session        release 1.1 SDC    now              sign-off
================================  =================  ===============  ========
hold at ``scan_in[2]``, SS        -4.5 ps            +18.2 ps         +28.8 ps
port paths, largest gaps, SS      -33.3, +41.3 ps    -16.8, +15.5 ps
port paths, largest gaps, FF      -18.1, +19.6 ps    -8.4, +12.8 ps
port paths with negative slack    1                  0                0
================================  =================  ===============  ========

The release 1.1 column is the new check run on the release 1.1 SDC, with the
same netlist and SPEF.

The differences by port group are in the integration notes, section Hand-off
SDC. What is left comes from the SPEF. The views' SPEF is the router's own
extraction, and sign-off extracts the DEF again in OpenROAD with the kit's via
resistances. We wrote the SDC and timed the same netlist with three SPEFs
at SS, the last two extracted from the DEF in a session of our own that is
not committed:

=========================================  =================  ==============
SPEF                                       port paths, SS     internal setup
=========================================  =================  ==============
the views' (router's extraction)           -16.8 to +15.5 ps  75.7 ps
OpenROAD's extraction, no via resistance   -2.8 to +6.4 ps    88.5 ps
OpenROAD's extraction, the kit's vias      within 0.05 ps     84.7 ps
=========================================  =================  ==============

The last SPEF equals the sign-off's but for its date line. The kit's via
resistances are those of the platform's ``setRC.tcl``, 17.2 ohm a cut on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. With the sign-off's
own SPEF the SDC writer picks the sign-off's reference registers
(``u_seq_capture/count[2][7]`` for ``core_clk`` at SS), and all 403 port
paths at SS and 394 at FF match sign-off to within 0.05 ps. The 20 ps
tolerance is the largest gap on the views' SPEF, 16.8 ps, with a few
picoseconds to spare.

The self-test reads a copy of ``prach_fe_ss.sdc`` with the maximum input
delay of ``sf_strobe`` raised by 40 ps, the delays of ``ring_in_frame``
removed and the sign-off's helper sourced at the end. The check fails, and
each fault is found:

.. code-block:: text

   FAIL port_slack_diff ss setup sf_strobe -> u_sample_in/strobe$_SDFF_PP0_/D: 296.3 ps here, 342.0 ps in sign-off, -45.6 ps apart
   FAIL port_path_missing ss setup ring_in_frame -> u_cfg_ring/armed$_DFFE_PP_/D: 4836.3 ps in the sign-off's table, no such path here
   FAIL sdc_plain faulty_ss.sdc, words of the sign-off's helper: 1 /opt/signoff

What failed or was not checked
------------------------------

- At FF the release 1.1 SDC stays within 19.6 ps of sign-off on every port
  path, so there only its reference pins (``sdc_plain``) fail it. The check
  is only as sharp as the views' SPEF allows, and an SPEF from OpenROAD's
  extraction with the kit's via resistances would let it be far tighter.
- The first try of ``make views-check`` had the DEF as a prerequisite of the
  sign-off run, so make rebuilt synthesis and every layout stage. The DEF,
  database and GDS came out byte for byte as release 1.1's. The recipe now
  only tests that the DEF is there.
- Only the functional mode is compared. Shift-mode port paths are not.
- The views of the ECO database (``VIEWS_FROM=build/eco1/flow/eco1`` with
  ``VIEWS_SIGNOFF_CONFIG=signoff/prach_fe_eco1.toml``) have not been built.
- No top's timer has read the SDC with the block inside a top.
