Trial 3: floorplan as the specification draws it
================================================

Trials 1 and 2 placed the macros from rules of the flow's own (equal
channels, pin gaps sized at four tracks a pin, blocked 40 um gaps). The
specification's floorplan section fixes those sizes, and this run follows
it:

- margins of 18.9 um (5 rows) above and below and 19.2 um (40 sites) at the
  sides, with an even number of rows so that the die stays 4:1;
- a 260 um west region, a 100 um configuration gap and a 110 um frame gap,
  the south row running west from way 0, and the east strip taking the
  rest of the width;
- channel A 150 um high (152.64 um on whole rows), channel B the rest;
- the 256x64 contexts with their pin edge level with the 512x64 macros;
- 10 um halos and cells in the 40 um gaps, with no blockage there;
- TopMetal1 straps 2.2 um wide, VSS and VDD alternating every 54.72 um on
  TopMetal1 tracks, and Metal5 stripes over the SRAMs every 7.56 um.

::

  Outline: die 4294.08 x 1073.52 um, core 4255.68 x 1035.72 um, margins 19.20 and 18.90 um, utilization 51.86%
  Rows: north at y 842.94, middle at y 498.96, contexts at y 71.82; channel A 152.64 um, channel B 307.62 um
  Gaps: west region 310.08, configuration 100.16, frame 110.24, east strip 280.16 um

With cells in the gaps the 20 um columns of rows need straps of both nets.
pdngen added them between the macros itself, and the grid stage checks
every row piece afterwards (none was left for it to add).

A first try held channel A to 50% density with a partial blockage.
Detailed placement then failed on four tie cells at bank 2::

  [INFO DPL-0035]  u_buf.u_buf_bank2.u_macro_428
  [ERROR DPL-0036] Detailed placement failed.

The legalizer treats the partial blockage as a full one, so the blockage
was dropped. The specification plans the channel at about 50% anyway.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2 (B)
     - Trial 3
   * - setup WNS, slow, sign-off modes
     - +0.80 ns
     - +0.78 ns
   * - setup TNS
     - 0.00 ns
     - 0.00 ns
   * - hold WNS, fast, ideal clocks
     - -0.59 ns
     - -0.60 ns
   * - utilization at floorplan / placed
     - 51.99% / 56.6%
     - 51.86% / 56.5%
   * - slew and capacitance violations
     - 0
     - 0

Frame port at the B0 budget
---------------------------

In this placement ``frm_ready`` reached the frame registers 3.52 ns after
the pin (0.98 ns of slack at 3.40 ns), so at the B0 budget of 4.43 ns it
would have missed by 0.05 ns::

  0.98 frm_ready -> u_encap.frm_data[57]$_DFFE_PN0P_

B0 may not touch these pins or their registers, so ``func.sdc`` now holds
the frame port to 4.43 ns in A0 as well (the specification's 3.40 ns is a
least budget, so sign-off accepts it). After placing again:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.40 ns on the frame port
     - 4.43 ns on the frame port
   * - setup WNS, slow, sign-off modes
     - +0.78 ns
     - +0.44 ns (``frm_ready -> u_encap.hold_data[26]``)
   * - worst register to register
     - +0.78 ns
     - +0.93 ns (``u_cfg.counter[2][31]``, a 32-bit counter)
   * - SRAM read into the wrapper flops
     - +1.07 ns
     - +1.07 ns (``u_buf.u_buf_bank3.rdata[49]``)
   * - hold WNS, fast, ideal clocks
     - -0.60 ns
     - -0.60 ns
   * - area, cells and macros
     - 2,489,536 um2
     - 2,489,371 um2

In the flow's own view, with ``scan_en`` free at the general 3.40 ns
budget, the worst slack is -0.13 ns on the scan enable tree into
``u_buf.of_mem``; sign-off holds ``scan_en`` constant in function.

The hold misses are the SRAM inputs before the clock tree and its delay
cells (``A_DIN`` and ``A_BM`` of the contexts first). The CI part of the
flow took 9 min 29 s from a clean build, four threads a stage, and
``signoff run --early`` gave SIGNOFF PARTIAL with lock, constrained,
exceptions and sdc passed.

Not run: clock tree, routing (no overflow or DRC figure), IR drop.
