Closure trials: loop regions, read flops and global-route timing
================================================================

We rebuilt the A0 of the round-robin RTL (commit ``1de6bc5``) several
times between run run4 and run run6 to fix at their causes the misses
that run4 mended late. Each trial below stopped at placement, the tree or
global route; none reached detailed routing. They ran at 4 threads in
build folders run5, run5b and run6.

Why global route missed the CRC-32 update
-----------------------------------------

On run4 the global routes of the CRC-32 nets already went round bank 3,
yet global-route timing read -0.31 ns where extraction read -4.37 ns.
The routed net ``_07763_`` is 1,462 um long, 1,152 um of it on Metal5,
and extraction gives it 0.38 pF at slow. The platform's estimate takes
Metal5 at 0.086 fF/um and gave 0.15 pF. A least-squares fit over the
12,466 routed nets of 50 um or more of run4 (``scripts/calibrate_rc``,
rms error 24% of the mean net) gives these nominal values:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted (fF/um)
   * - Metal2
     - 0.169
     - 0.136
   * - Metal3
     - 0.183
     - 0.163
   * - Metal4
     - 0.166
     - 0.146
   * - Metal5
     - 0.086
     - 0.187

With the fitted values (``flow/scripts/rc.tcl``, scaled by 1.12 at slow
and 0.88 at fast) global-route timing of run4 reads -3.55 ns. Setup slack
of the ten worst endpoints of run4 after detailed routing, before the
repair after routing (``make correlation`` on run4, platform values)::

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

  loop (worst endpoint)               placed      grt   routed
  CRC-32 feedback                     +2.126   -0.306   -4.373
  aligner                             +0.342   +0.217   -0.075

The placed column has ideal clocks, since the tree is built later.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What the tools said
     - Cause and what followed
   * - Thirteen read-flop regions and two loop regions in global
       placement (run5)
     - ``[CRITICAL RSZ-2008] buffering pin u_buf.of_rd\[0\]$_DFFE_PN0P_/Q:
       wire step options empty``, then with those nets held
       ``[ERROR GPL-0305] RePlAce diverged``; the same without timing
       (run5b)
     - The placer's resizer cannot buffer a net whose loads a region
       holds; such nets over the fanout limit are now kept from it. The
       thin read-flop strips made the placer diverge, so the read flops
       are moved to their pins after global placement instead.
   * - Loop regions kept through legalization (run6)
     - ``[ERROR DPL-0036] Detailed placement failed`` on 110 cells beside
       the CRC and session contexts
     - Regions are removed once global placement ends.
   * - Repair on global routes in the placement stage (run6)
     - global route took over ten minutes with the 6,504-pin
       ``core_clk``; with it left out, ``Signal 11`` in
       ``GlobalRouter::addDirtyNet`` during ``repair_design``
     - The repair on global routes moved to the tree stage, where every
       net is routed in under two minutes.
   * - Aligner region holding every gate of its fan-in (run6)
     - 18,183 overflows and 8.64 m of wire at placement, against 4.70 m
       for run4; worst slack -24.48 ns
     - The output FIFO's 16-to-1 read multiplexer had joined the region,
       and 1,024 FIFO wires crossed into it. A loop now holds only gates
       in both the fan-out of its source flops and the fan-in of its own
       flops: 1,129 cells for the CRC-32 loop, 2,221 for the aligner.
   * - Loop regions as wide as channel B (run6)
     - 244 overflows, 6.49 m of wire for 3.95 m of half-perimeter,
       -11.46 ns
     - The placer keeps other cells out of a region. The boxes are now
       about twice their cells' area: 360 x 150 um for the CRC-32 loop
       under the gap between banks 3 and 4, 360 x 260 um for the aligner
       at the frame gap.
   * - Split clock tree on the new placement (run6)
     - ``core_clk 6516 sinks from 2.323 to 3.982 ns``; the balance padded
       938 of 939 leaf groups and the insertion passed 3 ns
     - The legalizer had moved the north trunk buffer 216 um from its
       gap, and sinks in the gaps of the middle row were on the north
       tree. Trunk buffers now stand FIRM at their sites and the middle
       row's band belongs to the south tree.
   * - Clock balance with the fitted layer values (run6)
     - north median 2.256 ns and south 2.226 ns with the platform's
       values, but 0.2 ns apart with the fitted ones; 893 of 940 groups
       padded, and ``[ERROR EST-0104] inconsistent parasitics state``
       after the balance
     - Clock nets are timed with the platform's values, which matched
       run4's extracted insertion within 5%, in a balance stage of its
       own; the leaf balance pads up to the latest sink of its first
       round.
