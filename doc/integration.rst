Kakapo-IWU integration notes
============================

Kakapo-IWU is a flat hard block, ``kakapo_iwu``, with two clocks, 13 kit
SRAMs and about 36,000 logic cells on a die of 4294.08 x 1073.52 um. It
takes ATM cells from the DSL transmission-convergence block on a UTOPIA
Level 2 port and sends Ethernet frames to the switch. The port behaviour
is in the interface note (Kakapo-IWU interface) and the derivations are
in the specification (Kakapo-IWU specification). This note lists what the
chip must provide and what it receives.

Two revisions are delivered. B0 is an ECO on the routed A0 that moves the
``lkp_*`` pins from the south edge to the east short edge and gives the
lookup port a budget of 4.26 ns in place of 3.40 ns. The outline, every other pin, the
grid, the clock tree and the constraints of every other port are the same
in both.

Hand-off views
--------------

``make views`` writes the views of one build into its ``views`` folder.
A0 is the default, and B0 takes its own build and SDC::

  make views                              # A0, build/kakapo_iwu/views
  make views REV=b0 BUILD=build/kakapo_iwu_b0 FUNC_SDC=eco/b0/func.sdc
  make views-b0                           # the same B0 call

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views``
     - Written by
   * - layout
     - ``kakapo_iwu.gds``
     - copy of the build's ``final.gds``
   * - abstract
     - ``kakapo_iwu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``kakapo_iwu_slow.lib``, ``kakapo_iwu_typ.lib``,
       ``kakapo_iwu_fast.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - netlists
     - ``kakapo_iwu.v``, ``kakapo_iwu_pg.v`` (with VDD and VSS)
     - ``write_verilog`` and ``write_verilog -include_pwr_gnd``
   * - parasitics
     - ``kakapo_iwu_slow.spef``, ``kakapo_iwu_typ.spef``,
       ``kakapo_iwu_fast.spef``
     - OpenRCX with the flow's rules, capacitance scaled by 1.12 and 0.88
       at slow and fast
   * - constraints
     - ``kakapo_iwu_func.sdc``, ``kakapo_iwu_shift.sdc``
     - ``write_sdc`` after reading the mode's SDC with both corners
       extracted

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAM views at -55 C). ``scripts/check_views`` ends the
target. It reads the LEF back and compares its size, pins, layers and
blockages with the database, reads each Liberty file and looks for an arc
at every timed port, and requires the clock-to-output of every output to
fall from slow to typical to fast.

The LEF and the Liberty files are generated, and their first lines say so.
Copies are committed under ``views/a0`` (``make views-commit``) and
``views/b0`` (``make views-commit REV=b0 BUILD=build/kakapo_iwu_b0
FUNC_SDC=eco/b0/func.sdc``), both from the release build. The sign-off's
``rebuilt`` check of each revision compares the committed copies with
those of the build that it judges. GDS, netlists, SPEF and SDC are built and never committed.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner,
because with several corners loaded the fast model gets the slow
clock-to-output and hides hold at the chip. The models are written from
the function SDC less its ``set_driving_cell`` and ``set_load``
(``scripts/model_sdc``), and with ``scan_en`` left free so that the scan
inputs have arcs too. ``write_timing_model`` would count the driving cell
into every input arc. It takes the output load off before it times the
outputs, but the SDC has already timed the block while it was read, and
the timer keeps the reduced parasitics with the 20 fF in them. The 1.0
models therefore counted the load twice and gave every clock-to-output
78 to 99 ps too late at slow.

- ``test_mode`` has no arc, since function holds it low. Its paths in
  test mode (resets straight from the pins) are not in the models.
- ``scan_en`` has arcs to ``core_clk`` only. Its paths to the UTOPIA flops
  are false in function and are timed in shift by the shift SDC.
- The reset pins have a setup arc alone, to each clock whose synchronizer
  they feed. The SDC bounds each reset pin to its synchronizer without
  clock latency, which a Liberty setup arc cannot express, so the arc
  counts the synchronizer's clock latency and allows a reset later than
  the block's own bound (2.56 ns for ``core_rst_n`` and 1.24 and 1.08 ns
  to ``utp_clk`` at slow, on the 1.0 database). The reset is
  asynchronous, and the bound only guards the synchronizer's first stage.
- VDD and VSS appear as plain input pins without arcs.
- The models carry no on-chip variation. ``write_timing_model`` leaves
  out the SDC's 5% derates, early and late, and the chip applies its own
  derates to the model's arcs.

``make check-models`` holds each corner's model to flat timing of the
same database without derates, port by port (``scripts/check_models``).
Setup and hold agree within 0.1 ps at every input, and clock-to-output at
20 fF within 1.3 ps, on the 1.0 database with the corrected flow. A model
output's pin capacitance (2 to 12 fF) is the block's own wire to the pin.
A timer adds it to the chip's load, and a reading of the tables by hand
must add it too.

Figures of the A0 models (run rel14, read from ``views/a0`` by
``scripts/model_table``), in ns, with
outputs at 20 fF. Input figures are the setup and hold at the pin against
the block's clock pin. The insertion is the models' clock tree path, and
the output figures are the table values at 20 fF, without the pin's own
capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, min to max
     - 1.957 to 2.301
     - 1.235 to 1.445
     - 0.825 to 0.972
   * - ``utp_clk`` insertion, min to max
     - 1.321 to 1.613
     - 0.831 to 1.002
     - 0.551 to 0.658
   * - UTOPIA inputs, worst setup / hold
     - 0.079 / 0.846
     - -0.001 / 0.523
     - -0.034 / 0.354
   * - UTOPIA outputs, clock to output
     - 3.203 to 3.925
     - 1.943 to 2.368
     - 1.248 to 1.496
   * - configuration inputs, worst setup / hold
     - 0.816 / 1.262
     - 0.414 / 0.789
     - 0.179 / 0.522
   * - configuration outputs, clock to output
     - 2.900 to 3.687
     - 1.832 to 2.276
     - 1.237 to 1.488
   * - ``frm_ready``, setup / hold
     - 0.863 / 1.485
     - 0.450 / 0.942
     - 0.230 / 0.647
   * - frame outputs, clock to output
     - 2.847 to 3.486
     - 1.781 to 2.156
     - 1.170 to 1.410
   * - lookup inputs, worst setup / hold
     - -0.900 / 1.606
     - -0.580 / 1.013
     - -0.398 / 0.685
   * - lookup outputs, clock to output
     - 2.851 to 3.319
     - 1.781 to 2.054
     - 1.183 to 1.339

The models leave out the SDC's 5% derates. With them, flat timing of the
release 1.1 database needed up to 0.247 ns more setup and 0.187 ns more
hold at the inputs, and up to 0.191 ns later clock to output, than its
models showed at slow (run release11b). These margins were not measured
again on the 1.2, 1.3 or 1.4 databases. Every figure grows by 5% of the delay that it spans,
which is the data path and the block's clock tree together. Typical
therefore needs about 0.6 of the slow margins, and fast about 0.4. The
table gives the largest increase of any arc in each group, in ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow
     - Typical
     - Fast
   * - UTOPIA inputs, setup / hold
     - 0.124 / 0.124
     - 0.076 / 0.076
     - 0.048 / 0.048
   * - UTOPIA outputs, clock to output
     - 0.175
     - 0.107
     - 0.068
   * - configuration inputs, setup / hold
     - 0.247 / 0.187
     - 0.151 / 0.113
     - 0.097 / 0.071
   * - configuration outputs, clock to output
     - 0.191
     - 0.117
     - 0.075
   * - ``frm_ready``, setup / hold
     - 0.235 / 0.165
     - 0.145 / 0.103
     - 0.093 / 0.068
   * - frame outputs, clock to output
     - 0.171
     - 0.107
     - 0.070
   * - lookup inputs, setup / hold
     - 0.149 / 0.149
     - 0.093 / 0.093
     - 0.061 / 0.061
   * - lookup outputs, clock to output
     - 0.191
     - 0.117
     - 0.076
   * - reset pins, setup
     - 0.161
     - 0.099
     - 0.064

A 5% late cell derate at the chip scales the models' clock-to-output arcs
and matched flat timing to within 2 ps at every output on the views of
run gating2; that comparison was not repeated on run release11b. Setup and hold
arcs are timing checks, and a cell derate does not scale them, so the chip
must allow the input margins itself. The reset figures count the
synchronizer's clock latency, as the arcs do. The block's own bound leaves
that latency out, and on the bound the derates add only 0.044 ns at slow.

The hold figures are large because the data pins reach their flops
directly while the clock passes the whole tree. As for any hard macro, the
chip's tree must reach the block's clock pin earlier than its own
registers by the block's insertion delay (the models' clock tree path),
or hold at the block's inputs needs delay on the chip's side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - the chip's core clock
     - south edge near the middle, 2.474 ns of insertion delay and
       0.352 ns of skew at slow (run rel14, limit 3.0 ns and 0.6 ns)
   * - ``utp_clk``
     - 50 MHz (20 ns)
     - the chip's UTOPIA clock, which also clocks the DSL block's receive port
     - north edge at the west end, asynchronous to ``core_clk``, 1.753 ns
       of insertion and 0.287 ns of skew at slow (run rel14)

From release 1.2 the block's constraints hold every pin of both clock
trees to a transition of 0.25 ns at every corner and in both modes
(``set_max_transition -clock_path``). Each clock pin drives one
``sg13g2_buf_16`` (16 fF) on the first row inside the pin, the tree's
first cell. The views and the block's timing assume the limits' driver,
``sg13g2_buf_4``, at each clock pin, about 0.05 ns of transition at slow.
The chip should deliver each clock with at most 0.25 ns of transition at
slow, so that its own tree meets the same limit at the block's edge.

Both clocks must run whenever a reset is asserted or released. In shift
mode the tester drives both pins from one source at 25 MHz (40 ns). The
block's constraints declare no clock groups. Every crossing inside the
block is bounded to one core period by ``set_max_delay``, and clock
groups or a false path between the two clocks at the chip would remove
those bounds from flat timing.

Resets
------

``core_rst_n`` and ``utp_rst_n`` are active low and asynchronous. Each must
be held low for at least 8 ``utp_clk`` cycles (160 ns) with both clocks
running. They may be asserted and released in any order.

- ``core_rst_n`` resets the whole block, the cell FIFO included.
- ``utp_rst_n`` resets only the UTOPIA receive side. Frames, tables,
  counters and cells already in the FIFO are kept.

At power-up we expect both pins low until both clocks are stable, then
released in either order. After ``core_rst_n`` the block clears its tables
in 512 core cycles. Until then ``cfg_in_ready`` and ``lkp_req_ready`` are
low and ``utp_rx_enb_n`` is high.

Each pin goes only to its synchronizers in function, and the path from the
pin to each synchronizer's first flop is bounded to 8.51 ns without clock
latency and has no hold check. In test mode the pins reach every flop's
reset directly, and the shift SDC holds them to 16 ns of the 40 ns period.

Port budgets
------------

A budget is the part of the cycle that lies outside the block, as input
and output delays. The block's SDC counts it from the mean clock arrival
at the block's registers, as the sign-off does, so the chip's share ends
where a register at the mean latency would launch or capture. Inputs are
driven by ``sg13g2_buf_4`` and outputs see 20 fF. Setup uncertainty is 3%
of the period, and hold uncertainty is 50 ps. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Specification, A0
     - A0 SDC
     - B0 SDC
   * - UTOPIA receive
     - ``utp_clk``
     - 9.0 ns
     - 9.0 ns
     - 9.0 ns
   * - configuration streams
     - ``core_clk``
     - 3.83 ns
     - 3.83 ns
     - 3.83 ns
   * - frame output stream and ``frm_ready``
     - ``core_clk``
     - 3.40 ns
     - 4.43 ns
     - 4.43 ns
   * - MAC lookup port
     - ``core_clk``
     - 3.40 ns
     - 3.40 ns
     - 4.26 ns
   * - ``test_mode``, ``scan_en``, scan ports in function
     - ``core_clk`` or the chain's clock
     - not given
     - 3.40 ns
     - 3.40 ns
   * - every port but the clocks, in shift
     - shift clock (40 ns)
     - 16.0 ns
     - 16.0 ns
     - 16.0 ns

The A0 SDC already holds the frame port to the B0 budget of 4.43 ns,
which leaves less time inside the block than the specification's 3.40 ns,
because B0 may not touch those pins or their registers. A scan input
counts from the clock of the first flop on its chain and a scan output
from the clock of the last (``utp_clk`` for the chains that start or end
in the UTOPIA domain).

Data and valid are registered at the pins in both directions. On
``frm``, ``cfg_out`` and ``lkp_rsp`` the block acts on ready in the cycle
in which it is sampled, so ``frm_ready`` and ``cfg_out_ready`` drive load
enables through a buffer tree. The lookup response has no ready.

Measured on the A0 of the release 1.4 build (run rel14, sign-off's own
extraction): the worst function setup slack is +0.431 ns at slow and
the worst hold slack +0.073 ns at fast, over all ports and registers. The
B0 layout of the same run, timed with the B0 budgets and the flow's
extraction (``make b0``, ``flow/scripts/b0_budgets.tcl`` on the B0
database), gives:

.. list-table::
   :header-rows: 1

   * - Ports at the B0 budget
     - Setup at slow
     - Hold at fast
   * - frame inputs (4.43 ns)
     - +0.431 ns
     - +0.115 ns
   * - frame outputs (4.43 ns)
     - +2.386 ns
     - +0.215 ns
   * - lookup inputs (4.26 ns), from the east edge
     - +2.259 ns
     - +0.059 ns
   * - lookup outputs (4.26 ns), from the east edge
     - +2.812 ns
     - +0.222 ns

The sign-off's sdc check of the B0 run names the budget that binds each
lookup port; its figures are in the release record.

Pins
----

Signal pins stand on Metal2 on the north and south edges and on Metal3 on
the east and west edges, two tracks apart inside each group: 0.96 um on
the north and south edges and 0.84 um on the east and west edges.
The tables below come from ``scripts/pin_map`` on the run4 database, and
the release build's A0 gives the same tables; the A0 abstract describes
them. Bits of a bus are listed in their order along
the edge, west to east on the north and south edges and south to north on
the east and west edges. Positions are the pin centres along the edge,
from the die's south-west corner. The pin placer ordered the bits inside
each group by wirelength, so a bus is not in index order.

UTOPIA receive
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``utp_clk``
     - north
     - Metal2
     - 243.84
     - 243.84
     -
   * - ``utp_rx_enb_n``
     - north
     - Metal2
     - 244.80
     - 244.80
     -
   * - ``utp_rx_addr[4:0]``
     - north
     - Metal2
     - 245.76
     - 260.16
     - 1, 4, 0, 2, 3
   * - ``utp_rx_data[15:0]``
     - north
     - Metal2
     - 246.72
     - 268.80
     - 11, 9, 5, 2, 14, 3, 12, 7, 0, 1, 8, 10, 13, 15, 4, 6
   * - ``utp_rst_n``
     - north
     - Metal2
     - 248.64
     - 248.64
     -
   * - ``utp_rx_clav``
     - north
     - Metal2
     - 254.40
     - 254.40
     -
   * - ``utp_rx_prty``
     - north
     - Metal2
     - 257.28
     - 257.28
     -
   * - ``utp_rx_soc``
     - north
     - Metal2
     - 264.00
     - 264.00
     -

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``core_clk``
     - south
     - Metal2
     - 1984.32
     - 1984.32
     -
   * - ``core_rst_n``
     - south
     - Metal2
     - 1986.24
     - 1986.24
     -

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``cfg_in_data[31:0]``
     - south
     - Metal2
     - 1950.72
     - 1983.36
     - 0, 9, 8, 7, 6, 5, 4, 3, 31, 30, 2, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20, 1, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10
   * - ``cfg_out_ready``
     - south
     - Metal2
     - 1951.68
     - 1951.68
     -
   * - ``cfg_in_valid``
     - south
     - Metal2
     - 1952.64
     - 1952.64
     -
   * - ``cfg_in_last``
     - south
     - Metal2
     - 1953.60
     - 1953.60
     -
   * - ``cfg_in_ready``
     - south
     - Metal2
     - 1995.84
     - 1995.84
     -
   * - ``cfg_out_valid``
     - south
     - Metal2
     - 1996.80
     - 1996.80
     -
   * - ``cfg_out_last``
     - south
     - Metal2
     - 1997.76
     - 1997.76
     -
   * - ``cfg_out_data[31:0]``
     - south
     - Metal2
     - 1998.72
     - 2028.48
     - 9, 8, 7, 6, 5, 4, 3, 31, 30, 2, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20, 1, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10, 0

Frame output
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``frm_data[63:0]``
     - south
     - Metal2
     - 3110.40
     - 3176.64
     - 55, 26, 42, 12, 51, 6, 8, 60, 31, 23, 1, 29, 30, 18, 15, 36, 59, 3, 41, 45, 47, 11, 50, 34, 48, 4, 28, 14, 33, 7, 22, 44, 61, 10, 53, 16, 19, 62, 24, 27, 32, 35, 38, 40, 43, 46, 49, 52, 56, 5, 63, 54, 58, 0, 13, 17, 21, 20, 2, 37, 57, 25, 39, 9
   * - ``frm_sop``
     - south
     - Metal2
     - 3120.00
     - 3120.00
     -
   * - ``frm_eop``
     - south
     - Metal2
     - 3129.60
     - 3129.60
     -
   * - ``frm_bytes[3:0]``
     - south
     - Metal2
     - 3136.32
     - 3178.56
     - 3, 2, 1, 0
   * - ``frm_ready``
     - south
     - Metal2
     - 3143.04
     - 3143.04
     -
   * - ``frm_valid``
     - south
     - Metal2
     - 3177.60
     - 3177.60
     -

MAC lookup
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``lkp_req_mac[47:0]``
     - south
     - Metal2
     - 4005.12
     - 4061.76
     - 4, 37, 13, 10, 2, 18, 42, 35, 20, 6, 29, 26, 19, 15, 34, 43, 45, 31, 5, 21, 9, 27, 8, 38, 11, 14, 17, 22, 25, 30, 33, 36, 39, 41, 44, 47, 7, 46, 12, 16, 1, 23, 24, 32, 28, 3, 40, 0
   * - ``lkp_rsp_vc[7:0]``
     - south
     - Metal2
     - 4006.08
     - 4057.92
     - 2, 0, 6, 3, 7, 1, 5, 4
   * - ``lkp_rsp_valid``
     - south
     - Metal2
     - 4029.12
     - 4029.12
     -
   * - ``lkp_rsp_hit``
     - south
     - Metal2
     - 4032.96
     - 4032.96
     -
   * - ``lkp_req_ready``
     - south
     - Metal2
     - 4036.80
     - 4036.80
     -
   * - ``lkp_req_valid``
     - south
     - Metal2
     - 4056.96
     - 4056.96
     -

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``scan_out[7:0]``
     - west
     - Metal3
     - 147.84
     - 153.72
     - 1, 2, 3, 4, 5, 6, 7, 0
   * - ``test_mode``
     - west
     - Metal3
     - 536.76
     - 536.76
     -
   * - ``scan_en``
     - west
     - Metal3
     - 537.60
     - 537.60
     -
   * - ``scan_in[7:0]``
     - west
     - Metal3
     - 1038.24
     - 1044.12
     - 7, 6, 5, 4, 3, 2, 1, 0

MAC lookup in B0
~~~~~~~~~~~~~~~~

In B0 the 60 ``lkp_*`` pins leave the south edge and stand on the east
short edge on Metal3, in bus order, just north of ``u_mac_way0`` and near
the lookup registers in the south-east corner. Every other pin stays
where the tables above put it. From ``scripts/pin_map`` on the B0
database of the release build (positions from the die's south edge):

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Bits in order
   * - ``lkp_req_valid``
     - east
     - Metal3
     - 220.50
     - 220.50
     -
   * - ``lkp_req_mac[47:0]``
     - east
     - Metal3
     - 221.34
     - 260.82
     - 0 to 47 in index order
   * - ``lkp_req_ready``
     - east
     - Metal3
     - 261.66
     - 261.66
     -
   * - ``lkp_rsp_valid``
     - east
     - Metal3
     - 262.50
     - 262.50
     -
   * - ``lkp_rsp_hit``
     - east
     - Metal3
     - 263.34
     - 263.34
     -
   * - ``lkp_rsp_vc[7:0]``
     - east
     - Metal3
     - 264.18
     - 270.06
     - 0 to 7 in index order

The pins stand 0.84 um apart, the pitch of the other east and west edge
pins.

Supply pins and grid
--------------------

- VDD and VSS are the block's TopMetal1 straps, vertical and 2.2 um wide,
  VSS and VDD alternating every 54.72 um. Each net has 46 pin shapes in
  the abstract (run run4): 39 straps over the full core height (18.68 to
  1054.84 um) and 7 shorter pieces between macros. The chip connects to
  them from TopMetal2 with TopVia2.
- Inside the block, Metal1 rails run along the rows and join the straps
  through via stacks. Metal5 stripes (2.0 um, alternating every 7.56 um)
  over each SRAM cross the macro's Metal4 supply pins and join the straps
  above. Metal5 carries signals everywhere else.
- The block's static drop is 0.12% (1.45 mV) at 58.2 mW of the workload's
  power, fed at its TopMetal1 pins (run first_full_pass), against 2% per
  rail. The chip's own drop to those pins adds to it and must be budgeted
  at the chip level.
- Signals use Metal1 to Metal5 only. TopMetal2 is empty over the whole
  block and is the chip's, for its supply and routes. The chip's
  TopMetal2 must keep 5 um between lines where one is wider than 5 um and
  they run side by side for over 50 um.
- The block carries no metal or active fill of its own, and its layer
  densities were not checked at block level. Density over the block,
  TopMetal1 and TopMetal2 included, is left to the chip's fill and its
  density check.

Abstract
--------

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
each over the whole outline (0 0 4294.08 1073.52). The pins lie inside
those blockages, as OpenROAD writes them. The via layers and
TopMetal2 carry no blockage, so the chip can drop TopVia2 onto the supply
pins and route over the block on TopMetal2.

``write_abstract_lef`` blocks only the extent of the shapes on each layer,
which in A0 ends 19.2 um short of the east edge. The view step adds the
outline to every blocked layer in its own session, so the blockages reach
every edge in both revisions.

The abstract carries no antenna figures. Nets that cross the block's edge
can break the antenna rule in the chip's GDS while the chip's own antenna
check passes. The chip should place an ``sg13g2_antennanp`` diode beside
each of the block's inputs and beside each gate that its outputs drive,
or check antennas on the merged GDS.

Test
----

- ``test_mode`` is static. High for the whole test session, it makes both
  resets follow their pins. It is low in functional use.
- ``scan_en`` high shifts 8 chains from ``scan_in[7:0]`` to
  ``scan_out[7:0]`` at 25 MHz. The chains hold 976 or 977 flops each, with
  one lockup latch where a chain passes from the UTOPIA domain into the
  core (run run4). All 8 chains flush on the final netlist
  (``scripts/scan_shift``, run first_full_pass).
- Both clocks are pulsed together during shift. Each capture pulses one
  clock only, and the pattern set masks the first synchronizer stages, the
  FIFO read register and the SRAM output flops. The step-by-step procedure
  is in the specification's test section.
- The SRAMs have no BIST connection. Their BIST pins are tied off inside
  the block.

Spare cells
-----------

From release 1.2 both revisions carry spare cells in their base layers
for metal-only changes. They are 81 groups of 13 cells, fixed on a grid of
190 um by 175 um over the standard-cell area, so that no group stands more
than 200 um from its neighbours, with one more in each gap of the south
macro row that is wide enough (run base12b). They take 22,045 um2, 2.0% of
the standard cells, and are not part of the design's cell figures.

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - As placed
   * - 2 ``sg13g2_nand2_2``, 1 ``sg13g2_nor2_2``, 1 ``sg13g2_a21oi_2``,
       1 ``sg13g2_mux2_2``, 1 ``sg13g2_inv_4``, 1 ``sg13g2_buf_4``
     - inputs tied low, outputs open
   * - 2 ``sg13g2_sdfrbpq_1``
     - reset, data, scan data and scan enable tied low; the first
       register's output drives the gate's enable
   * - 1 ``sg13g2_slgcp_1``
     - clock pin on ``utp_clk`` west of the middle row's banks and on
       ``core_clk`` elsewhere, test enable tied low, output on the two
       registers' clock pins; closed while the first register is reset
   * - 3 ``sg13g2_tielo``
     - the ties, eight inputs each at most

Every spare instance's name begins with ``spare_``. Every routed database
has a list beside it (``final_spares.txt`` for the final one) with each
spare's cell, place, orientation, tied inputs and open outputs. A change
connects a spare by cutting its inputs from the tie nets and routing its
pins in the metal layers. A spare register is put to use together with its
gate, whose enable is then taken from the first register and given the
function's enable, and the gate's clock pin can be moved to a leaf net of
the other clock where that is nearer. The spare registers are not on the
scan chains.

Configuration after reset
-------------------------

Requests go in on ``cfg_in`` as packets, and each gets one reply packet
on ``cfg_out``, in order. The first request may be sent when
``cfg_in_ready`` first goes high. A header word is
``{opcode[3:0], 4'b0, tag[7:0], address[15:0]}``, and the reply's bits
27:24 hold the status, 0 for done.

``CTRL`` resets with ``rx_en`` and ``learn_en`` set and PHY 0 enabled, so
cells are taken from reset on and counted as misses until their VC is
open. The shortest useful sequence is:

1. ``REG_WRITE`` ``GW_MAC_HI`` (header 0x20000003) and ``GW_MAC_LO``
   (header 0x20000004) with the gateway's MAC.
2. ``VC_OPEN`` for each VC (header 0x300000vv, vv the VC index), with
   word 1 ``{VPI, VCI, 5'b0, mode}``, word 2 ``{session ID, peer MAC
   bits 47:32}`` and word 3 peer MAC bits 31:0. Check that each reply has
   status 0.
3. ``REG_WRITE`` ``CTRL`` (header 0x20000001) only to enable other PHYs
   or to change ``learn_en``.

``MAX_CELLS`` (32), ``REASM_TICK`` (0xFFFF), ``REASM_TIMEOUT`` (1800) and
``MAC_AGE`` (0xFFFFFF) work at their reset values. To have every VC open
before traffic arrives, write ``CTRL`` with ``rx_en`` clear first and set
it after the last ``VC_OPEN``.

What the block expects of its neighbours
----------------------------------------

- DSL block. A UTOPIA Level 2 receive PHY in 16-bit cell-level handshake
  mode, at addresses 0 to 3, with odd parity. It answers a poll with
  ``utp_rx_clav`` in the next cycle, reports a cell only when it holds the
  whole cell, and drives each word in the cycle after the enable.
- Switch. It takes frames of up to 1548 bytes on ``frm`` and adds the FCS.
  It may lower ``frm_ready`` in any cycle.
- Upstream segmenter. It sends lookups on ``lkp_req`` and takes each
  response in the single cycle in which ``lkp_rsp_valid`` is high, four
  cycles after its request was accepted. The response has no ready. In
  B0 it sits at the block's east end.
- Configuration master. It follows the valid/ready rule on both streams
  and takes reply words, since requests are carried out one at a time and
  a reply that is not taken holds back the next request.

A0 and B0
---------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - ``lkp_*`` pins (60)
     - south edge, east end, Metal2 (4005.12 to 4061.76 um)
     - east edge, Metal3, same order
   * - lookup budget
     - 3.40 ns
     - 4.26 ns
   * - frame budget in the SDC
     - 4.43 ns
     - 4.43 ns
   * - function SDC
     - ``flow/sdc/func.sdc``
     - ``eco/b0/func.sdc``, which differs only in the lookup budget
   * - outline, other pins, grid, clock tree, flops, SRAM placement
     - as built
     - unchanged, with at most 4% of standard cells added, resized or
       moved on the ``lkp_*`` nets
   * - build folder
     - ``build/kakapo_iwu``
     - ``build/kakapo_iwu_b0``
   * - committed views
     - ``views/a0``
     - ``views/b0``
   * - sign-off configuration
     - ``signoff/kakapo_iwu.toml``
     - ``signoff/kakapo_iwu_b0.toml``
   * - measured figures
     - run release
     - run release
