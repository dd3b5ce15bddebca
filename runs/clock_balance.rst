Clock balance before routing
============================

In release 1.0 the balance stage read 0.30 ns of ``core_clk`` skew, and
the repair after routing then padded 828 of the 934 leaf groups, because
the extracted tree spread over 0.5 to 0.6 ns. We rebuilt 1.0 from its
commit (run release_rebuild, same flow and threads as run release) and
compared the balance stage's view of the clock with the extraction of the
detailed-routed database before any repair, sink by sink.

Findings
--------

.. list-table:: ``core_clk`` sinks of run release_rebuild, slow corner
   :header-rows: 1

   * - Timing of the balanced tree
     - Earliest
     - Latest
     - Spread
   * - balance stage, its own session (platform layer values, pads
       routed incrementally)
     - 2.135
     - 2.432
     - 0.297
   * - a full global route of the same database, platform values
     - 2.245
     - 2.769
     - 0.525
   * - the same route with capacitance fitted to extracted clock nets
     - 2.430
     - 3.303
     - 0.873
   * - extraction of the detailed-routed database, before repair
     - 2.175
     - 2.942
     - 0.767

- The timer's view of the tree depended on the route more than on the
  layer values. A full global route of the balanced database read a tree
  0.23 ns wider than the balance stage had left it.
- The root net crossed the middle row to the north trunk buffer. It ran
  2,927 um (1,951 um of it on Metal5) for 1,071 um of distance, round a
  bank, because the gap between banks 4 and 5 is full of signals. Its
  global route changed from one round to the next. In the first balance of
  the gated design (run gating1, root still at the pin) the north tree's
  median moved by 0.45 to 0.65 ns after a single trunk pad, six trunk
  pads went in turn to either side, and the leaf balance padded 1,216 of
  1,653 leaf groups in its first round.
- The platform's Metal5 capacitance is 0.086 fF/um, where the clock nets
  extract at 0.18 fF/um nominal. Metal5 carries 9% of the clock wire but
  most of the trunk. On the other layers the platform's values are within
  15% of the fit. With the fitted values the error of a sink's arrival
  fell from 0.063 to 0.048 ns (one sigma), and its spread from 1% to 99%
  from 0.255 to 0.205 ns.

Fixes
-----

- The root buffer stands in channel B below the gap, beside the south
  trunk buffer. The long net from the pin is common to both trees, and
  only 240 um of net crosses the row, inside the gap.
- The balance stage times the clock with the fitted layer values
  (``flow/scripts/rc_clock.tcl``, made by ``scripts/calibrate_rc`` from
  run release_rebuild) and routes the whole design in every round.
- Leaf groups are padded to within 0.25 ns of the latest sink, in both
  clocks, so that the remaining error leaves the extracted tree within
  0.5 ns.

Result
------

Run gating2 is the gated RTL with the two-level leaf structure (see Clock
gating in the specification), the root buffer below the gap and the
balance stage above. The trunks balanced in one round (north median
2.472 ns, south 2.476 ns on global routes). The leaf balance padded
1,793 ``core_clk`` and 149 ``utp_clk`` leaf groups over its rounds, most
of them behind clock gates, and read 0.293 and 0.285 ns of skew at its
end. ``scripts/check_clocks`` on the detailed-routed database before the
repair after routing, with that database's slow extraction::

    core_clk: 6502 flops and 13 SRAM clock pins, earliest 2.220 ns at u_buf.gather_sel[4]$_DFF_PN0_/CLK, latest 2.703 ns at u_buf.q_tail[5][7]$_DFF_P_/CLK
    PASS skew       core_clk 0.483 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.703 ns (limit 3.0)
    utp_clk: 1323 flops and 0 SRAM clock pins, earliest 1.367 ns at u_rx.rx_data_q[7]$_DFF_P_/CLK, latest 1.717 ns at u_rx.g_place[2].hdr[11]$_DFFE_PP_/CLK
    PASS skew       utp_clk 0.349 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.717 ns (limit 3.0)

.. list-table:: Extracted trees before the repair after routing
   :header-rows: 1

   * - Run
     - ``core_clk`` skew
     - ``core_clk`` insertion
     - ``utp_clk`` skew
     - ``utp_clk`` insertion
   * - release_rebuild (1.0)
     - 0.767 ns
     - 2.942 ns
     - 0.534 ns
     - 1.861 ns
   * - gating2
     - 0.483 ns
     - 2.703 ns
     - 0.349 ns
     - 1.717 ns
   * - release11, the database of release11b (1.1)
     - 0.428 ns
     - 2.765 ns
     - 0.431 ns
     - 1.795 ns

Both domains are within the 0.5 ns that we hold before any repair. The
``core_clk`` figure of gating2 leaves only 0.017 ns of it, and the balance
stage's own reading (0.293 ns) still differs from the extraction by
0.19 ns. The release11 row is the first repair round's reading of the
same slow extraction (``extracted:`` in its log), on the detailed-routed
database that run release11b starts from. Its balance stage read 0.226 and
0.239 ns, so the gap to extraction is 0.20 ns on ``core_clk`` and
0.19 ns on ``utp_clk``, which now leaves 0.069 ns of the 0.5 ns.

Balance pads of release 1.1
---------------------------

The balance stage of run release11 left 3,736 leaf-group pads, 1,690 more
than run gating2, for the same RTL and the same tree stage apart from
the SRAM leaves' ``sg13g2_buf_8``. Both runs' tree-stage databases were
read again with the balance stage's own set-up (the fitted layer values,
one full global route, slow corner), and the latest ``core_clk`` sink
traced back to the root, stage by stage:

.. list-table:: Latest ``core_clk`` sink on the balance stage's first global route
   :header-rows: 1

   * - Run
     - Latest sink
     - ``u_cfg.mac_wmac[17]``
     - Global route of ``clknet_4_11_0_core_clk_south_net``
     - Slew at ``clkbuf_leaf_76_core_clk_south_net/A``
   * - gating2
     - 2.772 ns (``u_buf.of_mem[9]``)
     - 2.522 ns
     - 1,108.8 um
     - 0.205 ns
   * - release11
     - 2.878 ns (``u_cfg.mac_wmac``)
     - 2.878 ns
     - 2,606.4 um
     - 0.514 ns

- Along that path the two tree-stage databases are the same: every cell,
  its master and its place from the root to the flop, and the loads of
  the four nets nearest the flop. The arrivals agree to 3 ps up to the
  input of ``clkbuf_4_11_0_core_clk_south_net``.
- The difference is one net's global route. The net from
  ``clkbuf_4_11_0_core_clk_south_net`` to its six leaf buffers ran
  2,606 um in run release11 and 1,109 um in run gating2. That adds
  0.13 ns in the buffer and 0.13 ns on the wire, and the slower slew at
  the leaf buffer's input (0.514 against 0.205 ns) adds 0.09 ns through
  it, 0.356 ns in all at the flop.
- The stage pads every leaf group to within 0.25 ns of a target, and the
  target is the latest sink of this first route, held for every round so
  that a pad that makes a sink later does not restart the balance. The
  detour set it 0.106 ns later than in run gating2. The later rounds'
  routes did not repeat the detour (the latest sink read 2.775 to
  2.837 ns), but the target did not move, so leaf groups were padded up
  to 2.628 ns, where a target at the later rounds' latest sink (about
  2.81 ns) would have asked for about 2.56 ns. The balanced tree
  read 2.558 to 2.784 ns against gating2's 2.505 to 2.798 ns.
- So the extra pads come from a route choice of the global router, not
  from the SRAM leaves' own delay. The SRAM leaves changed other nets,
  and the router then chose another route for this net. A target that
  drops to a round's latest sink when that is earlier, or a first route
  checked for clock nets far longer than their Steiner length, would
  remove the excess. Neither is in the flow of release 1.1.
