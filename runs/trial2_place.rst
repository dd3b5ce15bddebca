Trial 2: repair and timing-driven placement
===========================================

Two changes followed trial 1:

- The placement stages read ``func.sdc`` with ``flow_scan_free`` set, which
  leaves ``scan_en`` free so that the repair buffers its net. Its paths
  into the UTOPIA domain are left to the shift mode there.
- ``repair_design -max_wire_length 400`` buffers the write bus and the
  read gather on their way along the banks.

Slew and capacitance violations went to 0, but setup fell to -0.28 ns,
led by the configuration unit's address decode into the gateway MAC
register::

  -0.28 u_cfg.address[15]$_DFFE_PN0P_ -> u_cfg.gw_mac_low[2]$_DFFE_PN0P_
  -0.20 u_buf.rd_left[5]$_DFFE_PN0P_ -> u_reasm.wr_data[14]$_DFFE_PN0P_
  -0.12 u_buf.of_rd[0]$_DFFE_PN0P_ -> u_encap.q0[47]$_DFFE_PP_

We ran three variants from the same grid database, four threads each,
timed as sign-off sets the modes (``flow/scripts/report.tcl``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS (slow)
     - Setup TNS
     - Hold WNS (fast)
     - Area (cells and macros)
   * - A: full ``repair_timing`` (last gasp, 10 passes)
     - -0.12 ns
     - -0.67 ns
     - -0.65 ns
     - 2,498,864 um2
   * - B: A with timing-driven global placement
     - +0.80 ns
     - 0.00 ns
     - -0.59 ns
     - 2,489,739 um2
   * - C: A with a wire limit of 1000 um
     - -0.17 ns
     - -2.23 ns
     - -0.65 ns
     - 2,462,545 um2

B was taken into the flow. The timing-driven placer ran cleanly with the scan
flops in place and the chains not yet stitched. Its worst paths:

::

  0.80 u_buf.rd_left[6]$_DFFE_PN0P_ -> u_reasm.wr_data[52]$_DFFE_PN0P_
  1.16 u_buf.u_buf_bank1.u_macro -> u_buf.u_buf_bank1.rdata[22]$_DFF_P_
  2.93 u_core_reset.logic_stage_n$_DFF_P_ -> u_buf.rd_slot[1]$_DFFE_PN0P_  (recovery)

In the flow's own view, with ``scan_en`` free and held to the general
3.40 ns input budget, the worst slack is -0.04 ns on the scan enable tree;
sign-off holds ``scan_en`` constant in function and gives it 16 ns in
shift.

Hold is -0.59 ns at the fast corner, on the SRAM data and mask inputs
(for example ``u_reasm.u_ctx_reasm.u_macro/A_DIN``), with ideal clocks.
These need the delay cells that the plan counts, after the clock tree.

The whole CI part of the flow (synthesis, the eight stages, the floorplan
check and the early sign-off run) took 8 minutes from a clean build on
four threads. ``signoff run --early`` gave SIGNOFF PARTIAL, with lock,
constrained, exceptions and sdc passed.

Not run: clock tree, global routing (no overflow or DRC figure yet), IR
drop.
