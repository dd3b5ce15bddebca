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
