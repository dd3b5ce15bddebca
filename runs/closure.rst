Closure build: loops in regions, read flops at their pins, repair on global routes
==================================================================================

This build is the A0 of the frozen RTL (commit ``1de6bc5``) with the flow
of commit ``022ba18``, built from a clean clone into
``build/signoff/kakapo_iwu`` (4 threads, 8 for routing). ``make signoff``
was started there and stopped during detailed routing, to free the cores
of a duplicate run; ``make BUILD=build/signoff/kakapo_iwu gds`` then
resumed it from the global-route database, as the recipe's second line
does. The views were made from this build and committed (``76ccee5``),
the clone was brought to that commit, which changes no flow file, and the
recipe's third line (``make -k -j2 signoff-a0-chain signoff-b0-chain
RECORD=--record``) ran the checks. The trials that led to the build are
in the closure trials record. The figures below are the
flow's own (``flow/scripts/report.tcl``, corner SPEFs scaled 1.12 and
0.88) unless the sign-off run is named.

What changed against run run4
-----------------------------

- The CRC-32 loop (``crc_value``, ``wr_data`` and the 1,129 gates between
  them) is placed in a 360 x 150 um region at the top of channel B under
  the gap between banks 3 and 4, and the aligner loop (2,221 cells) in a
  360 x 260 um region at the frame gap. The regions hold during global
  placement only.
- Each of the 724 SRAM read flops is moved to its own output pin, in a
  strip beyond the halo, before legalization.
- The placement and global-route estimates use layer capacitance fitted
  to run4's extraction, and the tree stage's repair is timed on global
  routes.
- The clock trunk buffers stand FIRM at their sites, the middle row's band
  belongs to the south tree, and the clock balance is a stage of its own
  timed with the platform's layer values.
- The scan lockup latch stands by the last UTOPIA flop of its chain.

Loops and correlation
---------------------

Setup slack at slow of the ten worst endpoints after detailed routing,
before the repair after routing, and of each loop's worst endpoint
(``make correlation``). The placed column has ideal clocks.

Before (run4)::

  endpoint                            placed      grt   routed
  u_reasm.crc_value[7]$_DFF_PN1_/D    +2.823   -0.306   -4.373
  u_reasm.crc_value[19]$_DFF_PN1_/D   +2.682   -0.206   -3.228
  u_reasm.crc_value[21]$_DFF_PN1_/D   +2.446   +0.267   -1.948
  u_reasm.crc_value[4]$_DFF_PN1_/D    +2.452   +0.161   -1.871
  u_reasm.crc_value[8]$_DFF_PN1_/D    +2.584   +0.417   -1.678
  u_reasm.crc_value[31]$_DFF_PN1_/D   +2.126   +0.295   -1.208
  u_reasm.crc_value[11]$_DFF_PN1_/D   +2.645   +0.687   -1.158
  u_reasm.crc_value[9]$_DFF_PN1_/D    +2.951   +0.678   -1.077
  u_reasm.crc_value[0]$_DFF_PN1_/D    +2.721   +0.982   -1.032
  u_reasm.crc_value[15]$_DFF_PN1_/D   +2.406   +0.768   -0.953

  CRC-32 feedback                     +2.126   -0.306   -4.373
  aligner                             +0.342   +0.217   -0.075

After (this build)::

  endpoint                            placed      grt   routed
  u_reasm.wr_data[58]$_DFFE_PN0P_/D   +1.509   +0.099   -0.252
  u_reasm.wr_data[62]$_DFFE_PN0P_/D   +1.536   +0.298   -0.155
  u_encap.frame_mode[0]$_DFFE_PN0P_/D +2.592   +0.140   -0.123
  u_reasm.wr_data[63]$_DFFE_PN0P_/D   +1.236   +0.367   -0.015
  u_reasm.wr_data[57]$_DFFE_PN0P_/D   +1.660   +1.010   -0.006
  u_encap.hold_data[10]$_DFFE_PP_/D   +0.003   +0.152   +0.246
  u_encap.hold_data[27]$_DFFE_PP_/D   +0.052   +0.164   +0.268
  u_encap.hold_data[21]$_DFFE_PP_/D   +0.030   +0.174   +0.269
  u_encap.hold_data[40]$_DFFE_PP_/D   +0.032   +0.165   +0.269
  u_encap.hold_data[29]$_DFFE_PP_/D   +0.055   +0.175   +0.281

  CRC-32 feedback                     +1.639   +1.037   +1.159
  aligner                             +0.003   +0.084   +0.246

Both loops meet setup on the routed database before any repair after
routing: the CRC-32 feedback by 1.159 ns and the aligner by 0.246 ns.
Global route now reads the loops within 0.12 and 0.16 ns of detailed
routing. Against the placement estimate the aligner agrees within
0.243 ns, but the CRC-32 loop does not: placement reads it 0.48 ns better
than routing. The worst endpoints after routing are now the write-data
registers, whose select logic comes from the buffer manager in channel A;
placement reads those 1.5 to 1.8 ns better than routing, and global route
0.35 ns better.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (slow setup, fast hold)
     - Setup WNS / TNS
     - Hold WNS
     - Note
   * - detailed route, extracted
     - -0.25 / -0.55 ns
     - -0.12 ns
     - run4: -4.14 / -18.90 ns (report of the same script)
   * - first repair round
     - -0.04 ns
     - +0.01 ns
     -
   * - final
     - -0.01 / -0.01 ns
     - +0.05 ns
     - cell area 978,459 um2, 59% with the SRAMs

The repair after routing
------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - run4
     - This build
   * - first: long nets buffered at the driver
     - 184
     - 172
   * - first: repair_design
     - 5 buffers in 38 nets, 2 resized
     - 2 buffers in 8 nets, 2 resized
   * - first: hold buffers
     - 90
     - 93
   * - first: setup, resized
     - 57
     - 3
   * - first: leaf groups padded
     - 3 of 936
     - 810 of 940
   * - second: long nets, hold buffers
     - 7, 9
     - 8, 6
   * - second: leaf groups padded
     - 0 of 936
     - 415 of 940

The repair after routing still buffers about as many long nets as in
run4, now nets of other units whose slew passes 1 ns once extracted, and
it pads many more clock leaves. The clock tree is the open problem of this
build. After routing and extraction the core_clk sinks spread from 2.255
to 2.911 ns at slow (0.657 ns), where the balance stage's global-route
estimate with the platform's values had read 2.244 to 2.550 ns. Two
rounds of padding brought the spread to 2.302 to 2.748 ns before the
second round and left the final latency at 2.17 to 2.81 ns in the flow's
report.

Not met here
------------

- Setup in func at slow ends at -0.01 ns in the flow's view, short of the
  +0.25 ns margin and of zero. A further round of the repair after
  routing was not run in this session.
- The clock tree reads 0.657 ns of skew after routing and needs padding
  at 1,225 leaf groups over two rounds.
- The repair after routing touches 180 long nets and 99 hold buffers, far
  more than a handful.
- Placement reads the CRC-32 loop 0.48 ns better than detailed routing,
  outside the 0.3 ns asked for.

Sign-off
--------

``signoff run signoff/kakapo_iwu.toml --record`` on this build::

  FAIL  slack        41 of 42 items passed, 146 s
          fail setup/func/slow_1p08V_125C: -0.012207 ns (at least 0), u_buf.rd_left[3]$_DFFE_PN0P_/Q to u_reasm.wr_data[58]$_DFFE_PN0P_/D; 1 of 16556 endpoints miss, by 0.01221 ns in all
  FAIL  clocks       14 of 16 items passed, 311 s
          fail slew/func/typ_1p20V_25C: 405.09 ps (at most 150), u_rx.u_level_sync.stage2[0]$_DFF_PN0_/CLK; 15 of 7814 pins over
  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  drc          3 of 3 items passed, 3031 s
  PASS  lvs          13 of 13 items passed, 872 s
  FAIL  faults       5 of 6 items passed, 193 s
          fail slow_clock_branch: the command exited with 0 and did not print 'FAIL skew'
  SIGNOFF FAIL kakapo_iwu (not signed off): 28 passed; failed: slack, clocks, faults; not applicable: frozen, levels, record

Figures: setup +4.096 ns in shift, hold +0.049 ns at fast in both modes,
power 63.6 mW, static drop 0.21% (2.53 mV), cell area 978,459 um2 (58.6%
with the SRAMs). The own checks on the same build all passed::

  XCHECK PASS
  check_floorplan: all passed
  PASS skew       core_clk 0.405 ns (limit 0.6)
  PASS insertion  core_clk 2.807 ns (limit 3.0)
  PASS skew       utp_clk 0.370 ns (limit 0.6)
  PASS insertion  utp_clk 1.622 ns (limit 3.0)
  PASS no shape on TopMetal2 or TopVia2
  PASS chain 0 to 7: 300 bits through 976 or 977 flops
  b0_budgets: all met

The slew miss is new in this build. The UTOPIA-domain synchronizers of
``u_rx.u_level_sync`` and ``u_core_reset_utp`` stand in channel B below
bank 3 (``u_rx.u_level_sync.stage2[0]`` at 899, 498 um), and their
``utp_clk`` leaf buffer ``clkbuf_4_8__f_utp_clk_regs`` stands in channel A
at 906, 721 um, so the leaf net runs round the bank. Only ``core_clk`` is
split by channel. The scan lockup latch, which read 143 ps in run4, now
stays under the 133 ps of the next worst pin.

The fault ``slow_clock_branch`` turned a clock pad buffer that the
balance after routing had added (``clock_pad_1810``) into a delay cell,
and on this tree that took ``core_clk`` skew to 0.598 ns, just inside the
0.6 ns limit, so the check passed. The fault needs to plant more delay.
