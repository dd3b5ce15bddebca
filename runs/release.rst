Release build: A0 and B0 of the frozen RTL with the closure2 flow
=================================================================

The A0 of the frozen RTL (commit ``1de6bc5``) with the flow of commit
``90aac51``, built from a clean clone into ``build/signoff/kakapo_iwu``
at 4 threads (8 for routing), as the first two lines of the ``make
signoff`` recipe do. During detailed routing the clone was brought to
``0985e1d``, whose only flow change is in the repair after routing, which
had not started; ``cec1869`` changed only ``scripts/model_sdc``, before
the views. The views of both revisions were written from this build
(``make views``, ``make b0`` and ``make views-b0``) and committed in
``d86824c``, which changes no flow file. The clone was brought to that
commit, and the recipe's third line, ``make -k -j2 signoff-a0-chain
signoff-b0-chain RECORD=--record``, ran every sign-off check and own
check of both revisions. The trials that led to this flow are in the
closure2 trials record. Figures are the flow's own
(``flow/scripts/report.tcl``) unless the sign-off run is named.

Against the closure build
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (slow setup, fast hold)
     - run closure
     - this build
   * - tree stage, global-route setup before its repair
     - -5.89 ns
     - -4.08 ns (319 buffers in 316 nets for the 1 ns slew goal)
   * - global-route stage, setup before / after its repair
     - -4.00 / -0.884 ns
     - -0.09 / 0.00 ns
   * - detailed route, before any repair: setup / hold
     - -0.25 / -0.12 ns
     - +0.16 / -0.02 ns
   * - first repair round: setup / hold after
     - -0.04 / +0.01 ns
     - +0.20 / +0.05 ns
   * - final: setup / hold
     - -0.01 / +0.05 ns
     - +0.29 / +0.07 ns

Loops and correlation
---------------------

``make correlation`` on this build: setup slack at slow of the ten worst
endpoints after detailed routing, before the repair after routing, and
of each loop's worst endpoint. The placed column has ideal clocks::

  endpoint                                                       placed      grt   routed
  u_encap.hold_data[49]$_DFFE_PP_/D                              +0.259   +0.053   +0.157
  u_encap.hold_data[4]$_DFFE_PP_/D                               -0.035   +0.080   +0.211
  u_encap.hold_data[41]$_DFFE_PP_/D                              -0.033   +0.104   +0.215
  u_encap.hold_data[52]$_DFFE_PP_/D                              +0.222   +0.030   +0.219
  u_encap.hold_data[58]$_DFFE_PP_/D                              +0.215   +0.069   +0.221
  u_encap.hold_data[36]$_DFFE_PP_/D                              +0.277   +0.104   +0.225
  u_encap.hold_data[63]$_DFFE_PP_/D                              +0.219   +0.063   +0.227
  u_encap.hold_data[34]$_DFFE_PP_/D                              -0.018   +0.091   +0.228
  u_encap.hold_data[59]$_DFFE_PP_/D                              +0.288   +0.042   +0.232
  u_encap.hold_data[55]$_DFFE_PP_/D                              +0.006   +0.128   +0.240

  loop (worst endpoint per stage)                                placed      grt   routed
  CRC-32 feedback                                                +1.689   +0.915   +1.461
  aligner                                                        -0.035   +0.030   +0.157

Both loops meet setup on the routed database before any repair after
routing, by 1.461 ns and 0.157 ns. Placement and routing agree within
0.23 ns on the CRC-32 loop and 0.19 ns on the aligner, within the 0.3 ns
asked for. The ten worst endpoints, all on the frame port's path from
``frm_ready`` into the aligner's hold register, agree within 0.25 ns. The
write-data registers, whose placement and routing differed by 1.5 to
1.8 ns in run closure, are no longer among them. The exp3 trial, with
the same placement, read the CRC-32 loop at +0.941 ns routed, 0.75 ns
from placement; the difference to this build is the clock tree (leaf
buffers moved across the row).

The clock tree
--------------

The tree stage moved two ``utp_clk`` leaf buffers to their sinks across
the middle row and split one leaf::

  leaf clknet_4_8__leaf_utp_clk_regs moved across the row: 6 sinks, buffer from 824, 728 to 846, 485 um
  leaf clknet_4_9__leaf_utp_clk_regs moved across the row: 6 sinks, buffer from 806, 747 to 775, 485 um
  leaf clknet_4_10__leaf_utp_clk_regs split: 1 of 6 sinks on clkbuf_split_0 at 882, 501 um, fed from clknet_2_2_0_utp_clk_regs

The balance stage read the ``core_clk`` sinks from 2.108 to 2.432 ns on
global routes after padding the north trunk. The extraction after
detailed routing put the north median 0.39 ns after the south one, and
the first repair round took two trunk pads out again::

  trunk medians: north 2.658 ns, south 2.267 ns
  trunk pad trunk_pad_3 taken out, 1 load(s) moved to trunk_pad_net_2
  trunk medians: north 2.555 ns, south 2.267 ns
  trunk pad trunk_pad_2 taken out, 1 load(s) moved to trunk_pad_net_1
  trunk medians: north 2.455 ns, south 2.267 ns
  core_clk balance: latest sink 2.739 ns, 828 of 934 leaf groups padded

In the second round the medians read 2.491 and 2.352 ns; the pad left
on the north trunk is the first one, on the root's net, which stays.

The repair after routing
------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - run closure
     - this build
   * - first: trunk pads taken out
     - (no such step)
     - 2
   * - first: long and over-limit nets buffered at the driver
     - 172
     - 17 (3 of them over an SRAM pin's slew limit)
   * - first: repair_design
     - 2 buffers in 8 nets, 2 resized
     - 4 nets visited, nothing changed
   * - first: hold buffers (aim)
     - 93 (0.05 ns)
     - 84 (0.08 ns)
   * - first: setup, resized (aim)
     - 3 (0 ns)
     - 34 (+0.25 ns)
   * - first: leaf groups padded
     - 810 of 940
     - 828 of 934
   * - first: nets rerouted
     - not recorded
     - 3,220
   * - second: long nets, hold buffers, setup resized
     - 8, 6, 3
     - 1, 15, 68
   * - second: leaf groups padded
     - 415 of 940
     - 753 of 934
   * - second: nets rerouted
     - not recorded
     - 3,488

The long nets are now buffered before detailed routing (the 1 ns slew
goal), so the repair after routing buffers 18 nets over two rounds where
the closure build buffered 180. It still pads most clock leaf groups in
both rounds, because the extracted tree spreads over 0.5 to 0.6 ns where
the balance stage's global-route estimate reads 0.3 ns; that is not the
handful asked for, and stays open.

Sign-off
--------

``signoff run signoff/kakapo_iwu.toml --record`` and ``signoff run
signoff/kakapo_iwu_b0.toml --record`` on this build, side by side, each
check's line from the run's ``report.json``::

  kakapo_iwu:
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 239 s
    PASS  gatesim      22 of 22 items passed, 205 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  rtl          6 of 6 items passed, 834 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 127 s
    N/A   frozen       0 of 0 items passed, 0 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  macros       19 of 19 items passed, 174 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  lvs          13 of 13 items passed, 974 s
    PASS  corners      12 of 12 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  slack        42 of 42 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 279 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  sdc          23 of 23 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 279 s
    PASS  exceptions   3 of 3 items passed, 279 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   levels       0 of 0 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 274 s
    N/A   record       0 of 0 items passed, 0 s

  kakapo_iwu-b0:
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  gatesim      22 of 22 items passed, 212 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  rtl          6 of 6 items passed, 864 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 146 s
    PASS  frozen       8 of 8 items passed, 234 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  macros       19 of 19 items passed, 197 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  power        4 of 4 items passed, 265 s
    PASS  ir           2 of 2 items passed, 510 s
    PASS  drc          3 of 3 items passed, 3500 s
    PASS  lvs          13 of 13 items passed, 996 s
    PASS  corners      12 of 12 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 301 s
    PASS  electrical   19 of 19 items passed, 165 s
    PASS  sdc          23 of 23 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 301 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   levels       0 of 0 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       0 of 0 items passed, 0 s
    N/A   record       0 of 0 items passed, 0 s

  SIGNOFF PASS kakapo_iwu: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS kakapo_iwu-b0: 31 passed; not applicable: levels, faults, record

Figures of the A0 run: setup +0.294 ns at slow in func (``frm_ready`` to
``u_encap.hold_data[58]``), +3.543 ns in shift; hold +0.079 ns at fast in
both modes (``lkp_req_mac[21]`` to ``u_mac.lkp_in_mac[21]``); clock-pin
slew 112.35 ps at typical; port skew 0.081 ns (core_clk) and 0.093 ns
(utp_clk) at slow; power 62.98 mW at typical on the workload (clock
26.88 mW); static drop 0.19% (2.28 mV) on VDD and 0.18% on VSS; cell
area 980,680 um2 (58.67% with the SRAMs); 0 DRC markers from 862 rules;
LVS 13 of 13; the A0 views rebuilt 4 of 4; the six planted faults each
caught. The B0 run: setup +0.294 ns, hold +0.075 ns (``lkp_req_mac[41]``
to ``u_mac.lkp_in_mac[41]``), the frozen check 8 of 8 with 94 cells moved
and 190 nets rerouted, the B0 views rebuilt 4 of 4, and the lookup
latency 4 cycles in the gate simulation of the B0 netlist
(``FIGURE lkp_latency_cycles 4`` in each of its 8 runs). Its effective
SDC holds the lookup ports at 4.26 ns, the B0 budget.

The own checks of the same recipe on both builds::

  XCHECK PASS
  check_floorplan: all passed
  PASS skew       core_clk 0.390 ns (limit 0.6)
  PASS insertion  core_clk 2.753 ns (limit 3.0)
  PASS skew       utp_clk 0.543 ns (limit 0.6)
  PASS insertion  utp_clk 1.872 ns (limit 3.0)
  PASS no shape on TopMetal2 or TopVia2 in build/signoff/kakapo_iwu/final.gds (kakapo_iwu)
  SCAN PASS
  b0_budgets: all met

and on B0::

  PASS registers    no flop, latch or SRAM moved, resized or removed (0 changed)
  PASS clock tree   3404 cells in A0, 3404 in B0, 0 changed
  PASS change share 94 of 58465 standard cells added, resized or moved, 0.16% (limit 4%)
  check_eco: passed
  PASS skew       core_clk 0.390 ns (limit 0.6)
  PASS insertion  core_clk 2.753 ns (limit 3.0)
  PASS skew       utp_clk 0.544 ns (limit 0.6)
  PASS insertion  utp_clk 1.873 ns (limit 3.0)
  PASS no shape on TopMetal2 or TopVia2 in build/signoff/kakapo_iwu_b0/final.gds (kakapo_iwu)
  PASS chain 0 to 7: 300 bits through 976 or 977 flops

The utp_clk skew of 0.543 ns leaves 0.057 ns to the 0.6 ns limit; in run
closure it was 0.370 ns. The latest utp_clk sink is now
``u_rx.u_level_sync.stage2[4]`` at 1.873 ns (run closure: 1.622 ns at
``u_rx.u_level_sync.stage2[0]``), a synchronizer flop below bank 3 whose
leaf buffer the tree stage moved there; the path to it was not traced
further in this run.

Margins asked for at the final layout, all met: setup +0.294 ns against
+0.25, hold +0.075 ns (B0) and +0.079 ns (A0) against +0.03, clock-pin
slew 112 ps against 135.

.. image:: release_a0.png
   :width: 640
   :alt: Routed A0 layout of the release build

.. image:: release_b0_east.png
   :width: 640
   :alt: East end of the routed B0 layout of the release build

Release bars
------------

With the renewed ``runs/signoff.csv`` committed (``2667937``), the clone
was brought to that commit and ``signoff run --release`` ran on both
configurations side by side, on the same build folders, each with its
own ``--out``::

  signoff run signoff/kakapo_iwu.toml -D build=build/signoff/kakapo_iwu --release --out build/signoff/release_a0
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels

  signoff run signoff/kakapo_iwu_b0.toml -D build=build/signoff/kakapo_iwu_b0 -D start=build/signoff/kakapo_iwu --release --out build/signoff/release_b0
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

Every other check passed as in the record run above. The commits after
``2667937`` change only the README and the run records, so these runs
stand for release 1.0.
