Cell FIFO depth at trial synthesis
==================================

The RTL was synthesized at each depth of the cell FIFO with the trial
settings (ORFS synthesis, slow corner, ``ABC_AREA = 1``), by
``VERILOG_TOP_PARAMS="RX_FIFO_CELLS N"`` on the flow's ``synth`` target.
Counts are read from each run's ``synth_stat.txt``. Logic cells exclude
ABC's buffers, delay cells and ties, and the macros.

.. list-table::
   :header-rows: 1

   * - ``RX_FIFO_CELLS``
     - Covers the core gap
     - Logic cells
     - Flops
     - Cell and macro area (um2)
   * - 2
     - no
     - 33,581
     - 7,394
     - 2,280,407
   * - 3
     - yes
     - 35,861
     - 7,813
     - 2,320,325
   * - 4
     - yes
     - 37,404
     - 8,232
     - 2,353,415

Each place costs 419 flops and about 1,500 logic cells. Of the depths
that cover the gap, 3 is nearest the planned 32,000 cells, so
``RX_FIFO_CELLS`` stays at 3. The design is then 12% over the planned
count, and the specification states the corrected planned size of
36,000 logic cells. Nothing was added or removed to move the count.
