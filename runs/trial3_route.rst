Trial 3: detailed route and repair after routing
================================================

Detailed routing (``flow/scripts/drt.tcl``, 8 threads) started from the
trial 3 global route, which had no overflow. It converged in 7 minutes::

  [INFO DRT-0199]   Number of violations = 12607.
  [INFO DRT-0199]   Number of violations = 2194.
  [INFO DRT-0199]   Number of violations = 1265.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 4235955 um.
  Total number of vias = 375513.

Antenna checks after it found 22 nets. The first repair placed 24 diodes
and the next route cleared all but one net, ``net23319`` into
``_53364_/B``, whose cumulative Metal2 ratio stayed over 200 after three
rounds of diodes. It is listed in ``5_2_drt_antennas.rpt``.

Extracted timing
----------------

The first report of the routed database read +1.07 ns of setup and
-0.70 ns of hold with 1.2 ns of clock insertion. Those figures were
wrong: ``extract_parasitics`` annotated neither of the two timing corners,
so the nets carried only their pin capacitance. ``flow/scripts/report.tcl``
now writes the SPEF and reads it back for both corners, and the figures
below are from that.

::

  worst slack max -3.28
  tns max -35.01
  worst slack min -0.09
  slew violations 122, capacitance violations 29

The worst path is the CRC-32 loop in ``u_reasm``. Its gates stand on both
sides of the middle macro row (``u_buf_bank3`` at x 1353 um), in channel
B at y 500 um and in channel A at y 780 um, and two of its single-fanout
nets each carry about 0.33 pF::

  1    0.35    4.43    3.32    7.33 ^ _39682_/Y (sg13g2_xnor2_1)
  1    0.32    4.09    3.28   11.54 ^ _39684_/Y (sg13g2_xnor2_1)

  Net _07473_   Wire capacitance: 0.34   _39682_/Y (1353, 501) -> _39683_/B (1355, 781)

The macros block Metal1 to Metal4 and the Metal5 over them runs along the
row, so a net between the channels goes round the bank through a gap,
about 2 mm for 280 um of distance. The placement estimate and both global
route estimates counted the straight distance, so the loss showed only
after extraction.

The clock tree shows the same effect. Against the tree stage's 0.53 ns,
``core_clk`` skew at slow is now 0.96 ns from the earliest to the latest
pin (1.49 to 2.45 ns), and the mean arrivals spread over 0.77 ns (flops and
SRAM pins together, 0.44 ns at fast). ``utp_clk`` stays local to the west
region and spreads over 0.17 ns.

Repair after routing
--------------------

``flow/scripts/route_repair.tcl`` reads the SPEF, removes the fill, and
repairs on the routed database. ``repair_timing`` could not buffer the
long nets from their routes::

  [WARNING RSZ-0075] makeBufferedNet failed for driver _39840_/Y
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39840_/Y' and net '_07628_'

So every output that slews over 1 ns at slow gets an ``sg13g2_buf_8`` at
its driver first (305 nets). Hold is then repaired with a 0.03 ns margin
(53 delay cells; the script now uses 0.05 ns), and setup repair resizes
what it can. The wires of the new cells and of every cell that
legalization moved are destroyed, and the incremental global and detailed
routes rebuild them (2,135 nets).

The rerouted nets broke the antenna rule on 47 nets, which 104 diodes
mended, all but ``net23319`` again. Detailed routing ended with no
violation. Extracted, in sign-off's modes:

::

  worst slack max 0.30
  tns max 0.00
  worst slack min -0.15
  tns min -0.67
  slew violations 0, capacitance violations 0

The buffers sped up the write bus as well, so 15 ``A_DIN`` pins of
``u_buf_bank0`` and ``u_buf_bank3`` missed hold by up to 0.12 ns at fast
and 0.15 ns at slow (``u_reasm.wr_data[32]``). Their new nets had no
parasitics during the first round (EST-0027), so the hold repair could not
see it. A second round of the same script, from the first round's
database and SPEF, repairs hold with a 0.05 ns margin and routes
``net23319`` afresh.

Second round
------------

::

  [INFO RSZ-0046] Found 48 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.152 |  -0.665 | u_buf.u_buf_bank3.u_macro/A_DIN[32]
    final |       0 |      38 |            0 |    +0.0% |   0.051 |   0.000 | u_mac.u_mac_way0.u_macro/A_DIN[43]
  rerouting 247 nets
  [INFO ANT-0002] Found 0 net violations.

It also buffered 10 more nets that slewed over 1 ns and 6 nets over the
fanout limit. Rerouted from scratch, ``net23319`` passed the antenna
check. The database was written as ``final.odb``, and ``final.def`` and
``final.v`` were written from it in a fresh session, because the script
had been edited while the round ran and stopped after ``write_db``.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, sign-off's modes)
     - Routed
     - First repair
     - Final
   * - setup WNS / TNS, slow
     - -3.28 / -35.01 ns
     - +0.30 / 0.00 ns
     - +0.29 / 0.00 ns
   * - hold WNS, fast / slow
     - -0.06 / -0.09 ns
     - -0.12 / -0.15 ns
     - +0.05 / +0.05 ns
   * - slew and capacitance violations
     - 122 and 29
     - 0 and 0
     - 0 and 0
   * - router violations / antenna nets
     - 0 / 1
     - 0 / 1
     - 0 / 0
   * - ``core_clk`` insertion, skew (slow)
     - 2.45 ns, 0.96 ns
     - 2.43 ns, 0.93 ns
     - 2.43 ns, 0.93 ns
   * - ``utp_clk`` insertion, skew (slow)
     - 1.40 ns, 0.29 ns
     - 1.40 ns, 0.29 ns
     - 1.40 ns, 0.29 ns
   * - cell area, utilization
     - 952,580 um2, 58%
     - 961,587 um2, 58%
     - 962,516 um2, 58%

Skew is the latest late arrival less the earliest early one, derates
included, from ``report_clock_latency``. The final database has 886 delay
cells and 2,030 clock cells, and its worst clock-pin slew is 0.112 ns at
slow. The mean arrivals of ``core_clk`` (flops and SRAM clock pins) spread
from 1.57 to 2.31 ns at slow and from 0.71 to 1.13 ns at fast.

What is still missed
--------------------

``core_clk`` skew at slow (0.93 ns) is over the 0.6 ns target. The late
pins sit behind two branch nets of the tree that cross the middle macro
row and detour like the CRC nets::

  4    0.36    0.28    0.31    1.60 ^ clkbuf_6_31_0_core_clk/X (sg13g2_buf_8)
  4    0.40    0.09    0.27    1.87 ^ clkbuf_8_126__f_core_clk/X (sg13g2_buf_16)
  7    0.04    0.07    0.55    2.43 ^ clkbuf_leaf_297_core_clk/X (sg13g2_buf_8)

The tree builder draws its H-tree straight over the macros. The fix
belongs in the tree stage: a trunk in channel B with taps that reach
channel A only through the gaps between banks, as the specification
draws it, so that no branch net crosses a row. The same crossing cost the
CRC-32 loop 3.3 ns before repair. Its gates should be held to one channel
(a region for ``u_reasm`` at placement) instead of being mended with
buffers after routing.

The repair after routing sees no parasitics on the nets that it adds
(EST-0027), so each round can leave misses that only the next extraction
shows. KLayout's DRC and LVS and the sign-off command were not run on this
layout here.
