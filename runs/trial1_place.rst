Trial 1: first placement of the RTL
===================================

The RTL synthesized in 41 s (ORFS, slow corner, ``ABC_AREA = 1``).

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Area
   * - logic cells (no buffers, delay cells or ties)
     - 35,861
     - 0.625 mm2
   * - ABC buffers and delay cells
     - 11,180
     - 0.090 mm2
   * - flops among the logic cells
     - 7,813
     - 0.383 mm2
   * - all cells, macros aside
     - 47,043
     - 0.715 mm2

The floorplan removes ABC's buffers and gives each tie load a tie cell of
its own (5,985 tie-high, mostly the reset pins of flops without a reset,
and 1,724 tie-low, mostly the SRAMs' test pins)::

  Floorplan area: 43570 cells, 680612 um2 of cells, 1605390 um2 of macros
  Outline: die 4233.60 x 1058.40 um, core 4214.40 x 1043.28 um, margins 9.60 and 7.56 um, utilization 51.99%
  Rows: north at y 859.50, middle at y 396.90, south at y 7.56; channels 270.9 um
  Gaps: UTOPIA 343.7, configuration 178.2, frame 425.6, lookup 155.2 um

Grid
----

The power grid check failed on rail pieces left in the 40 um gaps inside
the rows::

  [WARNING PSM-0038] Unconnected shape on net VSS at (780.000um, 967.460um) - (800.160um, 967.900um), layer: Metal1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

A 20 um piece of row can fall between two TopMetal1 straps of its net.
``cut_rows`` now drops row pieces shorter than the strap pitch (75.6 um).
The gaps are blocked for placement anyway.

Chains
------

Chain 3 ended on a multi-bit synchronizer's first stages, and swapping the
last two flops did not help. The chain stage now moves the last flop that
is no first stage to the end of its chain.

Placement
---------

The first placement read -0.11 ns, but two faults stood behind that figure.
With ``scan_en`` held at 0 the repair skipped its net, which drove all
7,813 SCE pins from the port (80 ns of slew once the net was timed), and
``buffer_ports`` skips such an input too. The write data bus into the six
banks had up to 2.18 ns of slew at ``A_DIN``, against the SRAM's 0.6 ns.
Trial 2 fixes both.
