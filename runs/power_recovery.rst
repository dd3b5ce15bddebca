Power recovery by clock gating (release 1.1)
============================================

Release 1.0 drew 63.0 mW at typical on the workload (run release), 56 mW
of it in the clock network and the flops, because no ``core_clk`` flop
stood behind a clock gate and the repair after routing padded most of the
clock leaves. Release 1.1 writes every register group that has a load
condition of its own through ``iwu_clock_gate``, puts each gate in the
place of a branch buffer of the tree, and balances the tree before
routing (see Clock gating and Clock tree in the specification, and the
clock balance record). Run gating2 is the release 1.1 build: the gated RTL
of ``f8e9c8c`` with the flow of ``e4c0fde``.

The sign-off power check on run gating2 (typical corner, workload run,
extracted parasitics)::

    PASS  power        4 of 4 items passed, 178 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 320 s
    figures: power_mw=20.295

.. list-table:: Release 1.0 against release 1.1, A0
   :header-rows: 1

   * - Figure
     - 1.0 (run release)
     - 1.1 (run gating2)
   * - ``power_mw`` (goal at most 50.0)
     - 63.0
     - 20.29
   * - clock network, mW
     - 26.9
     - 8.55
   * - sequential, mW
     - 29.1
     - 5.05
   * - combinational, mW
     - 1.5
     - 1.21
   * - SRAMs, mW
     - 5.5
     - 5.49
   * - ``core_clk`` flops behind a gate
     - 0 of 6,490
     - 5,844 of 6,502 (89.9%)
   * - all flops behind a gate
     - 1,230 of 7,813 (15.7%)
     - 7,077 of 7,825 (90.4%)
   * - clock tree cells
     - 3,141 (1,548 ``sg13g2_buf_8``, 1,587 ``sg13g2_buf_2`` pads, 3
       ``sg13g2_buf_16``, 3 gates)
     - 4,947 (696 gates, 3,976 ``sg13g2_buf_2`` leaves and pads, 65
       ``sg13g2_buf_1`` branches, 207 ``sg13g2_buf_8``, 3
       ``sg13g2_buf_16``)
   * - leaf groups padded by the repair after routing
     - 828, then 753, of 934
     - 82, then 2, of 1,653 (``core_clk``); none of 277 (``utp_clk``)
   * - cells added or resized by the repair after routing
     - 2 trunk pads out, 1,581 pads, 18 long-net buffers, 99 hold
       buffers, 102 resized
     - 84 pads, 13 buffers on long or slow nets, 50 hold buffers, 119
       resized: 266 of 49,371 standard cells (0.54%)
   * - standard cells after routing
     - 58,465
     - 49,518
   * - static IR drop, worst rail
     - 0.19% (2.28 mV)
     - 0.13% (1.52 mV)

The specification's estimate after gating was 36.0 mW. The workload
keeps the gated groups closed more often than the one cycle in ten that
it assumed, and the leaf buffers below a closed gate are quiet too, so
the clock network came to 8.55 mW where the estimate kept 17.0 mW.

The 2,048 pads of the balance stage (1,878 ``core_clk``, 170
``utp_clk``) stand between a gate or branch buffer and its leaf buffer,
most of them behind a gate, so they switch only while their group is
open.
