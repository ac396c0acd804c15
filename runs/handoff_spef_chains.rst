Hand-off SPEF and scan chains
=============================

The hand-off views now carry an SPEF extracted as the sign-off extracts the
layout, and the chain file of the flow's last stage with each chain's ports.
``make views-check`` holds every port path to the sign-off's within 1 ps, down
from 20 ps, and reads the chain file back against the views' netlist. This
record covers both on the routed database of release 1.1 (DEF MD5
``195cc289``, rebuilt by ``make eco`` with 4 threads) and on ECO 1's database
(DEF MD5 ``83de2184``), with the scripts of commits ``ebdefc3`` and ``c7d7381``.

Cause
-----

The views' SPEF was the router's own extraction of its database, with the
kit's rules and no via resistance. Sign-off reads the DEF into OpenROAD, sets
the kit's via resistances and extracts it again. Port paths of the views read
up to 16.8 ps apart from the sign-off's, so the port check allowed 20 ps, and
an SDC fault smaller than that went through. The run record Hand-off SDC
found that an extraction made the sign-off's way matched within 0.05 ps, but
did not adopt it. The chain order, which a top's test program needs, was not
among the views at all.

Fix
---

The views' extraction (``flow/views_spef.tcl`` at the time of these runs,
now ``flow/extract.tcl``, which the routed stages of the flow share) reads
the ECO's DEF with the kit's LEFs in
``openroad``, gives each cut layer the resistance of the platform's
``setRC.tcl`` (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8), and extracts with ``rcx_patterns.rules``. Sign-off writes one
SPEF a corner, and on both databases its SS, TT and FF files have the same
MD5, because the kit has one set of rules. The views therefore keep one SPEF,
which the Liberty, SDC and port-check sessions of both corners read. It equals
the sign-off's SS and FF files but for the date line, on both databases.

The LEF and netlist are written as before. Every figure of the views that
depends on the SPEF moved. The SDC writer now finds the sign-off's reference
registers, and the timing views' arcs shift by a few picoseconds:

====================================  ======================  ===========  ========
figure                                router's SPEF (before)  views' SPEF  sign-off
====================================  ======================  ===========  ========
internal setup, SS                    75.7 ps                 84.7 ps      84.7 ps
internal hold, SS                     18.2 ps                 28.8 ps      28.8 ps
``core_clk`` late arrival, SS         251.5 ps                248.7 ps
``scan_out[0]`` clock to output, SS   450.0 ps                455.4 ps
``ring_in_frame`` hold arc, SS        -30.1 ps                -24.0 ps
====================================  ======================  ===========  ========

The before column is that of the run record Hand-off SDC and the release 1.1
views, where the SDC too was written from the router's SPEF.

The port check now reads the largest gap over all port paths of each corner:

.. code-block:: text

   largest gap ss: +0.001 ps, setup ring_in_data[3] -> u_cfg_ring/shadow[6][3]$_SDFFE_PP0P_/D, with prach_fe.spef
   largest gap ff: +0.001 ps, setup ring_in_data[0] -> u_cfg_ring/shadow[5][0]$_SDFFE_PP0P_/D, with prach_fe.spef

The sign-off's table gives slack in ns to six places, so 0.001 ps is its
rounding. ``VIEWS_PORT_TOLERANCE_PS`` is that gap plus a step of 1 ps, in
whole picoseconds, which is 1 ps. The self-test also runs the check with the
router's own extraction of the same database and the views' SDC, and it
fails on 286 port paths at SS:

.. code-block:: text

   FAIL port_slack ss setup ring: 92 paths, -15.1 to +12.9 ps from sign-off (tolerance 1.0), least slack 771.4 ps, sign-off 771.9 ps
   largest gap ss: -15.146 ps, setup u_cfg_ring/ring_out_data[3]$_DFF_P_/QN -> ring_out_data[3], with router.spef

===============================  ===============  ===============
SPEF read with the views' SDC    largest gap, SS  largest gap, FF
===============================  ===============  ===============
router's own extraction          -15.1 ps         +10.8 ps
views' SPEF                      +0.001 ps        +0.001 ps
===============================  ===============  ===============

The FF figure for the router's SPEF comes from one run of the port check by
hand, with the same inputs as the self-test's, which fails on 223 port paths
there.

``flow/views_chains.tcl`` reads the chain file that ``VIEWS_CHAINS`` names,
the stitch stage's by default and ECO 1's for release 1.2, and writes
``prach_fe_chains.csv`` with the scan input and output of each chain, as the
final database joins them to its first and last flop. ``make views-check``
reads it back in ``flow/views_chains_check.tcl`` against ``prach_fe.v`` and
the SS constraints. A link may pass through buffers and inverters, as their
Liberty functions mark them, and through nothing else.

Results
-------

On the release 1.1 database every check passed:

.. code-block:: text

   PASS chains_complete 11002 scan flops in the netlist besides spares, 11002 on chains (0 spares in use), on no chain: 0, on more than one: 0, not a scan flop of the netlist: 0
   PASS chains_links 11002 scan inputs, 7591 buffers and inverters between flops, 0 links inverted on the way, scan inputs not driven by the previous flop's QN: 0
   PASS chains_ports 8 chains, ends not joined to the listed port: 0
   PASS chains_clocks 11002 flops, not clocked by their chain's clock alone: 0
   PASS port_slack ss hold scan: 16 paths, -0.0 to +0.0 ps from sign-off (tolerance 1.0), least slack 28.8 ps, sign-off 28.8 ps

On ECO 1's database (``make views views-check`` with the variables of the
integration notes, section ECO 1 in release 1.2) every check passed too. The
chain file holds 11,010 flops, the 8 held flops among them in chain 7 (183
flops), and the links pass through 7,593 buffers, the two spare hold buffers
included. The largest port gap was 0.001 ps over 416 port paths at SS and 408
at FF. ``make views-check`` took 11 min 39 s there.

The self-test finds each fault of the chain file:

.. code-block:: text

   check_chains_swapped.txt:FAIL chains_links ... scan inputs not driven by the previous flop's QN: 3
   check_chains_dropped.txt:FAIL chains_complete ... on no chain: 1 {u_fir_array/g_slot[29].warm$_SDFFE_PP0P_}
   check_chains_other_port.txt:FAIL chains_ports 8 chains, ends not joined to the listed port: 1 {u_fir_array/u_input_fifo/g_entry[8].entry[12]$_DFF_P_/QN->scan_out[2]}
   check_chains_other_clock.txt:FAIL chains_clocks 11002 flops, not clocked by their chain's clock alone: 175

With the tolerance at 1 ps the SDC fault of the self-test shifts the maximum
input delay of ``sf_strobe`` by 2 ps, and the check reads it as 2.0 ps apart.

All runs used 4 threads. ``make views`` took 2 min 33 s with every view
written again (1 min 59 s before, run record Hand-off SDC), ``make
views-check`` 9 min 21 s, of which the sign-off's slack check took 370 s, and
``make views-check-selftest`` 2 min 34 s. The SPEF session took 34 s, the
chain file's writer 1 s and its check 12 s.

What failed or was not checked
------------------------------

- The first ``make views`` wrote the scan output column as a Tcl list, in
  braces. It was mended before any check ran, so the check has not been seen
  to fail on it, though ``chains_ports`` compares the column with the port's
  name.
- The first ``make views-check`` on ECO 1's database stopped in the sign-off
  run, because the ECO's configuration reads the patched sources that ``make
  eco1-source`` writes (``make signoff`` builds them first). It passed once
  they were there.
- The tolerance rests on two databases of one layout. Sign-off reads the DEF
  through a step of its own, which for instance renames escaped hierarchy
  separators, and our session reads it plainly. Where a layout makes the two
  differ, the SPEFs part and the check fails rather than passes.
- The chain check is structural. It does not shift a pattern, and the chain
  file has not been read by a tester. ``make scan-shift`` was not run on this
  change.
- Only the functional mode is compared on port paths, as before.
