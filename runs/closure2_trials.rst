Closure2 trials: the write-data mux, clock leaves across the row, slew goal, trunk pads
======================================================================================

Three trial builds of the frozen RTL (commit ``1de6bc5``) set out from the
closure build's misses (run closure): setup -0.012 ns at
``u_reasm.wr_data[58]``, 405 ps of clock-pin slew at UTOPIA synchronizer
flops, and a clock fault that added too little delay. Each trial was
built with 4 threads (8 for routing) from the stage that its change
touched, with the earlier stages copied from the build before it. The
flow scripts of the third trial, with the two changes found on it, are
those of commit ``90aac51``. Figures are the flow's own
(``flow/scripts/report.tcl``, corner SPEFs scaled 1.12 and 0.88) unless
the sign-off run is named.

What the closure build showed
-----------------------------

The worst path, ``u_buf.rd_left`` to ``u_reasm.wr_data[58]``, read -0.25 ns
after routing. Its cells, with their places after routing (um)::

  u_buf.rd_left[5]     (1980, 469)  channel B, buffer manager
  _39229_ nor2b_2      (1992, 733)  channel A, 0.90 ns behind a 0.71 pF net
  _39256_ nand2_2      (1981, 461)  channel B again
  _48963_ nand3_1      (1339, 438)  write grant, fans out to 64 bits
  place16230 buf_4     ( 545, 525)  west end of the middle row
  _76735_ a21oi_1      ( 573, 733)  channel A, west
  _76736_ a21o_2       (1430, 722)  the bit's enable mux, channel A
  u_reasm.wr_data[58]  (1432, 495)  CRC-32 region, channel B

The enable mux of ``wr_data`` holds the word while the write waits for
the grant, so it is a loop of ``wr_data`` on itself, but the region
stage had taken only the gates between ``wr_data``/``crc_value`` and
``crc_value``. The placer pulled the mux towards the cell words in
channel A, and the grant crossed the middle row three times.

The slew miss was a ``utp_clk`` leaf, ``clknet_4_8__leaf_utp_clk_regs``,
with its buffer at (906, 721) above bank 3 and three of its six sinks at
(887 to 911, 497 to 501) below it. The tree builder clusters by straight
distance and the ``core_clk`` split by channel does not cover
``utp_clk``.

Of the 172 nets that the repair after routing buffered for a slew over
1 ns, 130 had read over 0.9 ns on the global routes of the closure build
(a session on its ``5_1_grt.odb``). The Liberty allows 2.5 ns, so the
repair before routing left them.

Trial 1 (build exp1)
--------------------

Changes: the CRC-32 region also holds the ``wr_data`` enable mux (1,193
cells, 38% of its box); after the tree, a leaf with sinks on both sides
of the middle row gets a second buffer for its farther group (one leaf
split); the repair after routing aims setup at +0.25 ns. From the region
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - closure
     - exp1
   * - global-route stage, setup before / after its repair
     - -4.00 / -0.884 ns
     - -1.50 / -0.005 ns
   * - detailed route, before any repair: setup / hold
     - -0.25 / -0.12 ns
     - +0.19 / -0.15 ns
   * - repair round 1: long nets, hold buffers, leaf groups padded
     - 172, 93, 810 of 940
     - 163, 46, 881 of 934
   * - latest core_clk sink, extracted, round 1
     - 2.911 ns
     - 3.075 ns
   * - final setup / hold
     - -0.01 / +0.05 ns
     - -0.07 / -0.04 ns

The write-data paths now meet setup before any repair after routing. The
latest clock sink, 3.075 ns extracted, passes the 3.0 ns insertion limit,
and padding every early leaf towards it cost the final setup and hold.

Trial 2 (build exp2)
--------------------

Change: the tree and global-route stages hold every net to a flow slew
goal of 1 ns. From the tree stage of exp1. The tree stage's repair added
323 buffers in 315 nets (exp1: 52 in 57).

.. list-table::
   :header-rows: 1

   * - Stage
     - exp1
     - exp2
   * - global-route stage, setup before / after its repair
     - -1.50 / -0.005 ns
     - -0.46 / 0.000 ns
   * - detailed route, before any repair: setup / hold
     - +0.19 / -0.15 ns
     - +0.18 / -0.07 ns
   * - repair round 1: long nets buffered
     - 163
     - 14
   * - repair round 2: long nets buffered
     - 12
     - 1
   * - latest core_clk sink, extracted, round 1
     - 3.075 ns
     - 3.067 ns
   * - final setup / hold
     - -0.07 / -0.04 ns
     - -0.03 / -0.04 ns

The long nets are now buffered before detailed routing. The clock tree
still ends 3.07 ns late.

Where the clock goes late
-------------------------

The extracted arrivals of exp2's routed database (before repair) put the
north tree's median sink at 2.815 ns and the south tree's at 2.353 ns. The
balance stage had judged the trunks on global routes with the platform's
layer values, read the north tree early, and padded its trunk three
times (``trunk_pad_1`` to ``trunk_pad_3``, 0.10 to 0.33 ns each). The
latest sinks, the read flops of bank 3 at 3.075 ns in exp1, hang below
``clkbuf_5_4__f_core_clk_north_net``, whose net spans 1,654 um (half
perimeter) to seven leaf buffers.

Trial 3 (build exp3)
--------------------

Change: each round of the repair after routing reads the two trees'
medians from the extraction, and while one runs more than 0.06 ns after
the other, takes out the pad next to that trunk's buffer (not the first
pad, which sits on the root's long net). From the routed database of
exp2.

A first version also took out the first pad; without parasitics for the
root net's new pin, the next median read 0.86 ns early and the south
pad went too, and a net that a later removal destroyed stopped the
stage. The version kept here::

  trunk medians: north 2.815 ns, south 2.353 ns
  trunk pad trunk_pad_3 taken out, 1 load(s) moved to trunk_pad_net_2
  trunk medians: north 2.711 ns, south 2.353 ns
  trunk pad trunk_pad_2 taken out, 1 load(s) moved to trunk_pad_net_1
  trunk medians: north 2.610 ns, south 2.353 ns
  extracted: core_clk 6516 sinks from 2.276 to 2.862 ns, skew 0.586 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - exp2
     - exp3
   * - latest core_clk sink, extracted, rounds 1 / 2
     - 3.067 / 3.071 ns
     - 2.862 / 2.870 ns
   * - leaf groups padded, rounds 1 / 2
     - 787 / 753 of 934
     - 787 / 734 of 934
   * - hold buffers, rounds 1 / 2
     - 72 / 11
     - 41 / 7
   * - final setup / hold
     - -0.03 / -0.04 ns
     - +0.28 / +0.02 ns

``signoff run signoff/kakapo_iwu.toml -D build=build/exp3 --only
slack,clocks,electrical``::

  FAIL  electrical   17 of 19 items passed, 195 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_mac.u_mac_way1.u_macro/A_DIN[3] 0.6912 ns (at most 0.5952), u_mac.u_mac_way1.u_macro/A_DIN[1] 0.6604 ns (at most 0.5952)
  FAIL  slack        42 of 43 items passed, 195 s
          fail pending/setup/func/slow*: nothing fails under the pending row kakapo_iwu*:slack:setup/func/slow*: remove the row
  OPEN  clocks       14 of 16 items passed, 298 s
          fail slew/func/typ_1p20V_25C: 183.63 ps (at most 150), u_rx.u_read_ptr_sync.stage1[0]$_DFF_PN0_/CLK; 6 of 7814 pins over
  figures: period_ns=8.51 setup_slack_ns=0.28153 hold_slack_ns=0.017848

Setup met the +0.25 ns margin (+0.282 ns) and the old pending row no
longer applied. Three misses remained, and each led to a change in
commit ``90aac51``:

- The write data of MAC way 1 came from single inverters 230 um from the
  SRAM pins and slewed 0.69 ns against 0.595. The repair after routing
  had buffered only nets over 1 ns or over a capacitance limit; it now
  also buffers at its driver every net over a pin's slew limit (a session
  on exp3's final database found the three drivers).
- A second ``utp_clk`` leaf, ``clknet_4_9__leaf_utp_clk_regs``, had its
  buffer at (809, 750) in channel A and all six sinks (the read-pointer
  synchronizer and write pointer) at y 467 to 501 in channel B, which
  the split rule did not cover: its sinks were all on one side. Such a
  buffer now moves to its sinks (on exp3's tree database the rule moved
  two leaf buffers).
- Hold ended at +0.018 ns against the +0.03 ns margin after an aim of
  0.05 ns in both rounds; the aim is now 0.08 ns.

Correlation on exp3 (``make correlation``), setup at slow, placed with
ideal clocks::

  endpoint                                                       placed      grt   routed
  u_encap.hold_data[52]$_DFFE_PP_/D                              +0.222   +0.014   +0.178
  u_encap.hold_data[63]$_DFFE_PP_/D                              +0.219   +0.046   +0.185
  u_encap.hold_data[58]$_DFFE_PP_/D                              +0.215   +0.053   +0.187
  u_reasm.wr_data[5]$_DFFE_PN0P_/D                               +0.008   +0.065   +0.191
  u_reasm.wr_data[4]$_DFFE_PN0P_/D                               +0.025   +0.016   +0.200
  u_encap.hold_data[56]$_DFFE_PP_/D                              +0.251   +0.083   +0.219
  u_encap.hold_data[4]$_DFFE_PP_/D                               -0.035   +0.054   +0.223
  u_encap.hold_data[41]$_DFFE_PP_/D                              -0.033   +0.083   +0.226
  u_encap.hold_data[32]$_DFFE_PP_/D                              +0.256   +0.119   +0.232
  u_encap.hold_data[34]$_DFFE_PP_/D                              -0.018   +0.071   +0.237

  loop (worst endpoint per stage)                                placed      grt   routed
  CRC-32 feedback                                                +1.689   +0.931   +0.941
  aligner                                                        -0.035   +0.014   +0.178

The ten worst endpoints now agree within 0.26 ns from placement to
routing, where the closure build's write-data registers differed by 1.5
to 1.8 ns. The CRC-32 loop meets setup by 0.94 ns after routing, but
placement reads it 0.75 ns better, outside the 0.3 ns asked for; global
route agrees within 0.01 ns.

Not run on the trials: drc, lvs and the rest of the sign-off, the own
checks, and B0 on exp1 and exp2.
