Trial 3: clock tree and global route
====================================

The clock tree stage (``flow/scripts/cts.tcl``) starts from the trial 3
placement with the frame port at the B0 budget. The SRAM clock pins are
taken off ``core_clk`` before the tree is built, because the tree builder
would give the 13 macros a tree of their own that runs ahead of the flops.
After the tree each pin joins the nearest leaf net of the register tree.
Leaves take 7 sinks, so the leaf that takes an SRAM still drives 8 at most.

Buffer distance
---------------

Two trees were built from the same placement and timed with placement
parasitics, the SRAMs already hung on the leaves:

.. list-table::
   :header-rows: 1

   * - Tree (slow corner)
     - A: ``sg13g2_buf_8``, 150 um, diameter 60
     - B: ``sg13g2_buf_8`` and ``_4``, 300 um, diameter 80
   * - ``core_clk`` insertion, latest pin
     - 3.14 ns (``u_vcc_hash`` ``A_CLK``)
     - 2.25 ns
   * - ``core_clk`` skew, earliest to latest
     - 0.64 ns
     - 0.51 ns
   * - spread of mean arrivals, flops and SRAMs
     - 0.36 ns
     - 0.32 ns
   * - ``utp_clk`` insertion and skew
     - 1.66 / 0.29 ns
     - 1.42 / 0.18 ns

With a buffer every 150 um the trunk to the far ends of the 4.3 mm core
holds twice as many stages and breaks the 3.0 ns insertion limit. B was
taken into the flow::

  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
      -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 80 \
      -distance_between_buffers 300 -repair_clock_nets

The tree has 10 levels to the flops (root, eight trunk and branch levels,
leaf). The SRAM pins sit 30 to 72 um from their leaf buffers and arrive
1.92 to 2.11 ns after the clock pin, inside the flops' spread (1.82 to
2.15 ns of mean arrival). The worst clock-pin slew is 0.146 ns at slow.
The UTOPIA tree has depth 3 to 4 below its three FIFO clock gates.

Repair after the tree
---------------------

With clocks propagated and the SDC read again, the flow's view (``scan_en``
free) had -0.35 ns of setup on scan enable pins and -0.68 ns of hold, led
by ``u_ctx_session`` ``A_DIN[3]``::

  [INFO RSZ-0046] Found 566 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.679 | -125.338 | u_encap.u_ctx_session.u_macro/A_DIN[3]
    final |       0 |     624 |            0 |    +0.4% |   0.040 |   0.000 | u_mac.age_count[13]$_DFF_PN0_/SCD
  [INFO RSZ-0032] Inserted 624 hold buffers.

All 624 are delay cells (``sg13g2_dlygate*``). That is far fewer than the 2,200
that the specification allows for, because most SRAM inputs already come
through the long buffered write and address buses, whose delay covers
much of the hold.

Global route
------------

``flow/scripts/grt.tcl`` uses the track pitches of the floorplan and the
layer adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4 and
Metal5). The first route had no overflow::

  Metal2          268383        122020           45.46%             0 /  0 /  0
  Metal3          465606        205529           44.14%             0 /  0 /  0
  Metal4          656270         94665           14.42%             0 /  0 /  0
  Metal5          790299        161849           20.48%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5331146 um

With route parasitics the flow's view first read -3.20 ns of setup from
89 slew and 17 capacitance violations on long nets. ``repair_design``
buffered them (136 buffers) and ``repair_timing`` left -0.35 ns on the
configuration unit's 32-bit event counters (``u_cfg.counter[*][31]``), a
carry chain of about 40 gates. Antenna repair after the route placed 69
jumpers and 41 diodes and left no violation. The incremental route after
repair kept zero overflow.

The stage's own estimate and a second session that reads the saved guides
disagree. The second session has setup +0.32 ns in sign-off's modes, but
hold -0.48 ns at slow on ``u_mac_way1`` ``A_DIN[16]``, whose path has no
delay cell. With placement parasitics that path met hold by 0.18 ns
through a 0.07 pF net between its last two gates, which the guide estimate
puts at almost nothing. Hold that rests on wire delay is fragile, so the
routed database is judged with extracted parasitics before anything is
changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - After the tree
     - Global route (stage estimate)
     - Global route (guides)
   * - setup WNS, slow, sign-off modes
     - +0.44 ns
     - +0.29 ns
     - -0.36 ns (flow view)
     - +0.32 ns
   * - hold WNS, fast
     - -0.60 ns
     - +0.04 ns
     - -0.03 ns (flow view)
     - -0.21 ns
   * - hold WNS, slow
     - not timed
     - +0.04 ns
     - not timed
     - -0.48 ns
   * - ``core_clk`` insertion / skew, slow
     - ideal
     - 2.26 / 0.53 ns
     - 2.80 / 1.08 ns
     - 2.46 / 0.86 ns
   * - overflow
     - not run
     - not run
     - 0
     - 0
   * - cell area (utilization)
     - 883,981 um2 (56.5%)
     - 946,104 um2 (58%)
     - 952,439 um2 (58%)
     -
