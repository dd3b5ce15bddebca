Run 4: split clock tree and contexts on the south edge
======================================================

Run 4 rebuilt the A0 from synthesis to GDS (commits ``ca8dd9a`` to
``f7617f8``, 4 threads, 8 for routing) to mend the three misses that
sign-off found on trial 3: ``core_clk`` skew, one SRAM output over its
capacitance limit and a counter path 0.047 ns short.

Clock tree
----------

In trial 3 the tree builder fed leaves in channel A from branches in
channel B. The middle macro row blocks Metal1 to Metal4 there, so those
branch nets went round a bank, and the routed skew was 0.93 ns. A second
cause showed in the global-route timing of the same tree: the rows left
under the three 256x64 contexts had filled with flops (``u_buf.q_head``
among them) that could be reached only round the contexts, and they were
the latest sinks of all, 0.3 ns behind the median.

The tree stage now splits the ``core_clk`` sinks at the middle row's
centre line into a north and a south tree, each under its own trunk
buffer, and the north trunk buffer stands in channel A at the gap between
banks 4 and 5. The contexts stand on the core's bottom edge, so channel B
reaches down over them. A balancing step after global routing and after
each repair round pads any leaf group more than 0.30 ns ahead of the
latest sink. It padded no group at global route and 3 after routing.

Arrivals at slow with global-route parasitics, flops and SRAM pins::

  trial 3 tree:                core_clk 6516 sinks, 1.894 to 2.544 ns, skew 0.650 ns
  split tree, contexts raised: core_clk 6516 sinks, 1.920 to 2.428 ns, skew 0.507 ns
  run 4:                       core_clk 6516 sinks from 1.808 to 2.068 ns, skew 0.260 ns

On the final layout, with sign-off's slow-corner parasitics,
``scripts/check_clocks`` reads::

  PASS skew       core_clk 0.282 ns (limit 0.6)
  PASS insertion  core_clk 2.167 ns (limit 3.0)
  PASS skew       utp_clk 0.266 ns (limit 0.6)
  PASS insertion  utp_clk 1.480 ns (limit 3.0)

Extraction corners
------------------

The flow had timed its routed databases with nominal parasitics, where
sign-off times slow with the capacitance 12% up and fast with it 12%
down. That hid 0.34 ns of setup on the counter path and 5 fF on the SRAM
output. ``flow/scripts/report.tcl`` now writes a SPEF for each corner with
the capacitance unit scaled, and the repair rounds read those.

The capacitance miss itself came from the read flop of ``u_ctx_crc``
``A_DOUT[36]``, placed 280 um from its pin. ``repair_design`` leaves that
net alone, so the repair after routing now puts an ``sg13g2_buf_8`` at
every pin over its capacitance limit, at the pin, as it does for the
long nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (slow setup, fast hold)
     - Setup WNS / TNS
     - Hold WNS
     - Slew, capacitance
     - Cell area
   * - placement (ideal clocks)
     - +0.34 / 0 ns
     - -0.64 ns
     - 0, 0
     - 883,803 um2
   * - detailed route, extracted
     - -4.37 / -23.24 ns
     - -0.04 ns
     - 45, 21
     - 938,792 um2
   * - first repair round
     - +0.53 / 0 ns
     - -0.05 ns
     - 0, 0
     - 944,960 um2
   * - final
     - +0.48 / 0 ns
     - +0.05 ns
     - 0, 0
     - 945,277 um2

Cell area leaves out the 1,605,390 um2 of SRAMs. The setup miss after
detailed routing is the CRC-32 update again: ``u_reasm.wr_data`` flops in
channel A and ``u_reasm.crc_value`` in channel B, with gates on both sides
of bank 3 and two nets of 0.29 and 0.38 pF between them::

  2    0.29    3.73    3.04    7.32 ^ _39889_/Y (sg13g2_xnor2_1)
  1    0.38    4.88    3.80   11.85 ^ _39978_/Y (sg13g2_xnor2_1)

The first repair round buffered 184 such nets at their drivers and met
setup with 0.53 ns to spare. Global route had no overflow (5,055,451 um),
detailed routing ended with no violation in each round, and one antenna
net took a diode in the second round.

B0 budgets on the routed A0
---------------------------

``flow/scripts/b0_budgets.tcl`` times the final database's port paths
with the frame port at 4.43 ns, as the A0 constraints hold it, and the
lookup port at 4.26 ns in place of 3.40::

  ports                        setup slow    hold fast
  frame inputs (4.43 ns)         0.466 ns     0.109 ns
  frame outputs (4.43 ns)        2.707 ns     0.145 ns
  lookup inputs (4.26 ns)        2.493 ns     0.068 ns
  lookup outputs (4.26 ns)       1.708 ns     0.223 ns

The frame port meets the B0 budget without a change, and so does the
lookup port from its A0 pins.

Not covered here
----------------

The placement and tree reports of this run (``3_3_place_report.log`` and
``4_1_cts_report.log``) timed with ideal clocks, because the report looked
for the old root buffer's name; they are listed as such above. The
route-stage figure comes from the same report run again on a copy of the
routed database after the fix. The sign-off run on this build is recorded
in the first full pass record.
