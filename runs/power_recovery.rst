Power recovery by clock gating (release 1.1)
============================================

Release 1.0 drew 63.0 mW at typical on the workload (run release), 56 mW
of it in the clock network and the flops, because no ``core_clk`` flop
stood behind a clock gate and the repair after routing padded most of the
clock leaves. Release 1.1 writes every register group that has a load
condition of its own through ``iwu_clock_gate``, puts each gate in the
place of a branch buffer of the tree, and balances the tree before
routing (see Clock gating and Clock tree in the specification, and the
clock balance record). Run gating2 was the first full build of the gated
RTL of ``f8e9c8c`` (flow of ``e4c0fde``). Run release11b is the release
1.1 build: the same RTL with the tree stage's SRAM leaves as
``sg13g2_buf_8`` (``a51da3d``) and the scan port and route repair fixes of
``9ae918e`` and ``1b06c4e`` (see the release 1.1 sign-off record).

The sign-off power check (typical corner, workload run, extracted
parasitics) on run gating2 and on run release11b, the release build (the
A0 record run, ``signoff run --record`` on the checks that carry recorded
figures)::

    gating2:     PASS  power        4 of 4 items passed, 178 s
                 figures: power_mw=20.295
    release11b:  PASS  power        4 of 4 items passed, 238 s
                 total: 20.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
                 figures: power_mw=20.897

.. list-table:: Release 1.0 against release 1.1, A0
   :header-rows: 1

   * - Figure
     - 1.0 (run release)
     - run gating2
     - 1.1 (run release11b)
   * - ``power_mw`` (goal at most 50.0)
     - 63.0
     - 20.29
     - 20.90 (B0: 20.89)
   * - clock network, mW
     - 26.9
     - 8.55
     - 9.14
   * - sequential, mW
     - 29.1
     - 5.05
     - 5.05
   * - combinational, mW
     - 1.5
     - 1.21
     - 1.21
   * - SRAMs, mW
     - 5.5
     - 5.49
     - 5.49
   * - ``core_clk`` flops behind a gate
     - 0 of 6,490
     - 5,844 of 6,502 (89.9%)
     - 5,844 of 6,502 (89.9%), same netlist
   * - all flops behind a gate
     - 1,230 of 7,813 (15.7%)
     - 7,077 of 7,825 (90.4%)
     - 7,077 of 7,825 (90.4%)
   * - cells on the clock nets, traced from both clock pins
     - 3,141 (1,548 ``sg13g2_buf_8``, 1,587 ``sg13g2_buf_2`` pads, 3
       ``sg13g2_buf_16``, 3 gates)
     - 5,029 (696 gates, 3,976 ``sg13g2_buf_2`` leaves and pads, 65
       ``sg13g2_buf_1`` branches, 221 ``sg13g2_buf_8``, 3
       ``sg13g2_buf_16``, 68 others)
     - 6,719 (696 gates, 5,656 ``sg13g2_buf_2`` leaves and pads, 65
       ``sg13g2_buf_1`` branches, 231 ``sg13g2_buf_8``, 3
       ``sg13g2_buf_16``, 68 others)
   * - balance pads before routing
     - none (the repair after routing padded)
     - 2,046 (1,877 ``core_clk``, 169 ``utp_clk``)
     - 3,736 (3,484 ``core_clk``, 252 ``utp_clk``)
   * - leaf groups padded by the repair after routing
     - 828, then 753, of 934
     - 82, then 2, of 1,653 (``core_clk``); none of 277 (``utp_clk``)
     - 6, then none, of 1,653 (``core_clk``); 10, then none, of 277
       (``utp_clk``)
   * - cells added or resized by the repair after routing
     - 2 trunk pads out, 1,581 pads, 18 long-net buffers, 99 hold
       buffers, 102 resized
     - 151 added (84 pads, 13 buffers on long or slow nets, 50 hold
       buffers, 4 diodes), 116 resized: 267 of 49,588 cells (0.54%)
     - 129 added (16 pads, 14 buffers on long or slow nets, 89 hold
       buffers, 10 diodes), 63 resized: 192 of 51,243 cells (0.37%)
   * - routed cells moved by the repair's legalization
     - not counted
     - 447 (median 2.4 um, up to 53.7 um): 714 of 49,588 cells (1.44%)
       changed in all
     - none: every cell that the repair did not add or resize is locked
       during legalization; 192 of 51,243 cells (0.37%) changed in all
   * - static IR drop, worst rail
     - 0.19% (2.28 mV)
     - 0.13% (1.52 mV)
     - see the release record

The cell counts of the repair compare the detailed-routed database with
the final one, fill cells left out and antenna diodes counted; run
gating2's record gave 266 of 49,371 when it counted the repair's log
lines, and left the 447 cells that legalization moved out. The clock net
trace counts every buffer, inverter, gate and latch reached from the two
clock pins, the 68 inverters and buffers on the SRAM and lockup-latch
clock branches included, which the count in run gating2's record left
out.

Run release11b's balance stage reads 0.226 ns (``core_clk``) and
0.239 ns (``utp_clk``) where run gating2 read 0.293 ns and 0.285 ns, with
1,690 more pads, and the clock network draws 0.6 mW more. Up to that
stage the only input that differs from run gating2 is the SRAM leaves'
``sg13g2_buf_8``; why that change brings 1,690 more pads was not traced.

The specification's estimate after gating was 36.0 mW. The workload
keeps the gated groups closed more often than the one cycle in ten that
it assumed, and the leaf buffers below a closed gate are quiet too, so
the clock network came to 8.55 mW where the estimate kept 17.0 mW.

The 2,048 pads of the balance stage (1,878 ``core_clk``, 170
``utp_clk``) stand between a gate or branch buffer and its leaf buffer,
most of them behind a gate, so they switch only while their group is
open.
