Release 1.2 base layers (runs base12, base12b and base12c)
==========================================================

Release 1.2 adds spare cells to the base layers and holds every pin of
both clock trees to 0.25 ns (Kakapo-IWU specification, Spare cells and
Clock transition limit). The runs below built the design with the 1.2
flow in the build folder of the working checkout, one stage at a time,
to judge the flow before the release run. None of them is a release
build.

Runs
----

Run base12 synthesized the RTL of ``a5604e5`` (29,321 cells, no checkout
path in any net name) and placed 76 spare groups whose gates had their
enable tied low. Two faults showed:

- The timer carries a tied enable through the gate, so the 152 spare
  registers had no clock arrival. The balance stage read ``core_clk`` as
  ``6644 sinks from -inf to 3.119 ns`` on its first route and padded the
  spare gates in every round.
- The tree stage took 75 minutes, against 14 in release 1.1. Its first
  setup repair ended with 4,314 endpoints still failing, all behind the
  gates' test enables, and the second pass and the hold repair (354
  buffers) each rerouted globally after every move.

The first register's output now drives the gate's enable. The same tree
stage then ran in 16 minutes (run base12b), its setup repair ended at
one endpoint of -0.006 ns and hold took 618 buffers. The pin buffer in
front of 1.1's root buffer also put the latest sink at 3.119 ns on that
first route, over the 3.0 ns limit, so run base12's tree had the root
taken out by a script for the rest of the run.

Run base12b repeats the flow from the spare stage at ``fa8fe39`` (81
groups, 1,053 cells, 22,045 um2; the loop regions may hold a group and
the configuration gap has one). Its tree stage has no root buffer, and
its slew repair on the placement estimate resized 18 drivers and put 15
``sg13g2_buf_16`` repeaters on the north tree. On the balance stage's
first route the pin buffer's net, 840 um to the south trunk buffer and on
through the gap, read between 0.22 and 0.25 ns, and the stage's repeater
on it stood 180 um west of the gap::

    clock_slew_17 sg13g2_buf_16 at 2177,370 from core_clk_pin_buffer (core_clk_pin_net), drives 1
    tree repaired, global route: clock upper nets 242, 2 over 0.250 ns, worst 0.718 ns on clock_slew_net_17
    core_clk trunks: north median 3.017 ns, south median 2.326 ns

Its net reached the north trunk buffer round a bank, the south trunk got
a pad, and the leaf balance started from a spread of 0.939 ns. With the
target held at 2.837 ns and dropped to 2.829 ns, the stage padded 4,075
leaf groups (1.1: 3,736, gating2: 2,046). Rounds 4 to 6 routed some
sinks to 3.5 ns, which the target ignored and the last route did not
repeat::

    balance round 4: core_clk 6654 sinks from 2.331 to 3.505 ns, skew 1.174 ns
    balanced: core_clk 6654 sinks from 2.475 to 2.874 ns, skew 0.400 ns
    balanced: utp_clk 1359 sinks from 1.576 to 1.852 ns, skew 0.277 ns
    balanced, global route: clock upper nets 242, 0 over 0.250 ns, worst 0.232 ns

The route stage's detour check found one clock net, the feed of the
``utp_clk`` leaf split that runs round bank 3 (review row R4), and a
second route kept it::

    clock detour clock_slew_net_16: 1282 um routed, 364 um box
    clock detour clock_slew_net_16 routed again: still 1282 um

``d477a56`` restores the root buffer behind the pin buffer, repairs the
tree stage's slews by stronger drivers only and leaves the cuts to the
balance stage's global routes, and places a cut's buffer half way unless
that falls on a macro. Run base12c rebuilds the tree with it from run
base12b's placement.

Run base12b then routed with no marker and no antenna violation. On the
flow's extraction at slow, before the repair after routing::

    extracted: core_clk 6654 sinks from 2.320 to 2.653 ns, skew 0.333 ns
    extracted: utp_clk 1359 sinks from 1.423 to 1.698 ns, skew 0.275 ns
    extracted: clock upper nets 242, 0 over 0.250 ns, worst 0.214 ns on clknet_4_3_0_core_clk_south_net
    extracted: clock leaf nets 1933, 0 over 0.250 ns, worst 0.220 ns on core_clk_gated_leaf_1301_net
    extracted: clock gate nets 704, 0 over 0.250 ns, worst 0.100 ns on u_cfg.sess_wdata_clk
    extracted: clock gate_drive nets 704, 0 over 0.250 ns, worst 0.146 ns on core_clk_gate_drive_499_net
    core_clk balance: latest sink 2.653 ns, 0 of 1719 leaf groups padded
    clock slew repair over 0.23 ns: 0 drivers resized, 0 nets cut
    repair change: 164 added, 2 resized, 0 moved, 166 of 52351 standard cells (0.32%, limit 1%)

The second round added 5 cells (4 hold buffers and one long-net
buffer). After the first round the flow's report read setup +0.28 ns
and hold +0.08 ns. Every clock net of both trees stays under 0.25 ns at
slow on the extraction without any mend, and the balance stage's
reading (0.400 ns, 2.874 ns) now lies above the extraction's
(0.333 ns, 2.653 ns), where in 1.1 it lay 0.20 ns below.

Run base12c takes run base12b's placement and rebuilds the tree at
``d477a56``, with the root buffer back behind the pin buffer. Its
balance stage's first route read ``core_clk`` from 1.883 to 2.677 ns
(1.1: 2.104 to 2.878 ns), and the target dropped from 2.855 to
2.822 ns in the later rounds.

``runs/release12_base12b_a0.png`` shows run base12b's routed A0 and
``runs/release12_spares_place.png`` its placement with the spare groups
marked, both drawn by ``flow/scripts/image.tcl`` (``HIGHLIGHT=spare_*``
for the second).

Partial sign-off of run base12b
-------------------------------

``signoff run`` on run base12b's A0 with every group but DRC, the
function checks (bench, coverage, mutants), faults, levels, frozen and
the record (run base12b_so; the folder of the working checkout)::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 345 s
    PASS  slack        42 of 42 items passed, 357 s
    PASS  gatesim      22 of 22 items passed, 558 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  clocks       16 of 16 items passed, 847 s
    PASS  sdc          23 of 23 items passed, 961 s
    PASS  rtl          6 of 6 items passed, 1669 s
    PASS  ir           2 of 2 items passed, 1712 s
    PASS  lvs          13 of 13 items passed, 2156 s
    FAIL  rebuilt      1 of 4 items passed, 1 s

With the spare registers in the final netlist, equivalence with the
synthesized netlist, the RTL check and gate-level simulation of the
bench pass, LVS passes with the spares and the decap cells,
and the electrical check holds every clock path to the SDC's 0.25 ns at
both of its corners. ``rebuilt`` fails because the committed Liberty
views are those of release 1.1. The design, size, placement, antenna,
grid, crossings, parasitics, corners, macros, exceptions and
constrained groups passed as well. The power check's instance table
gives 23.54 mW at typical on the workload, of which the clock network
(the cells that the check lists as clock) takes 11.74 mW:

.. list-table:: Clock network power at typical on the workload, mW
   :header-rows: 1

   * - Cells
     - 1.1 (run release11b)
     - run base12b
   * - tree builder's buffers, root, trunks and repeaters
     - 4.87 (287 cells)
     - 5.76 (332)
   * - balance pads
     - 1.16 (3,736)
     - 2.22 (4,075)
   * - leaf buffers
     - 1.51 (1,931)
     - 1.52 (1,933)
   * - gate copies
     - 1.32 (696)
     - 1.26 (704)
   * - branch buffers and their drives
     - 0.29 (65)
     - 0.63 (72 and 72)
   * - gate drives
     -
     - 0.17 (704)
   * - spare gates
     -
     - 0.13 (81)
   * - pin buffers
     -
     - 0.05 (2)
   * - total
     - 9.14
     - 11.74

The spare cells take 0.13 mW in all (their gates' clock pins) and the
decap cells 0.10 mW of leakage.

B0 on run base12b
-----------------

``eco/b0/eco.tcl`` on run base12b's A0, run with the Makefile's commands
(run base12b_b0), moved 97 port cells and one diode, and the flow's
report read setup +0.28 ns and hold +0.05 ns. The change check::

    A0 base: 52520 standard cells (fill, antenna diodes and 1053 spare cells aside), 8001 registers
    PASS clock tree   7975 cells in A0, 7975 in B0, 0 changed
    PASS spare cells  1053 in A0, 1053 in B0, 405 spare nets, 0 changed
    PASS change share 97 of 52520 standard cells without spares added, resized or moved, 0.18% (limit 4%)

B0's GDS, views and sign-off were not run.

Before and after
----------------

.. list-table:: Release 1.1 against run base12b, A0
   :header-rows: 1

   * - Figure
     - 1.1 (run release11b)
     - run base12b
   * - spare cells
     - none
     - 81 groups, 1,053 cells, 22,045 um2
   * - utilization at the floorplan
     - 50.29%
     - 50.29% without spares, 50.79% with them
   * - clock tree cells
     - 6,637 (78,505 um2), 3,736 of them pads
     - 7,883 (97,332 um2), 4,075 of them pads
   * - worst tree net slew at slow, flow extraction
     - 0.466 ns, 187 nets over 0.25 ns (873 pins)
     - 0.220 ns, none over
   * - worst tree pin at typical and fast, flow extraction
     - 0.354 and 0.283 ns
     - not read yet
   * - insertion and skew, ``core_clk``, flow extraction before repair
     - 2.765 and 0.428 ns
     - 2.653 and 0.333 ns
   * - insertion and skew, ``utp_clk``, same
     - 1.795 and 0.431 ns
     - 1.698 and 0.275 ns
   * - clock network power
     - 9.14 mW
     - 11.74 mW
   * - ``power_mw``
     - 20.90 mW
     - 23.54 mW
   * - setup and hold, flow's final report
     - +0.35 and +0.08 ns
     - +0.28 and +0.05 ns
   * - setup and hold at sign-off
     - +0.352 and +0.080 ns
     - slack check passed (42 of 42), figures in the run's report
   * - repair after routing
     - 192 of 51,243 (0.37%)
     - 171 of 52,351 (0.33%), spares aside
   * - IR drop
     - 0.132% VDD, 0.126% VSS
     - 0.24% VDD (2.85 mV), 0.21% VSS (2.50 mV)

Not checked
-----------

- DRC of any 1.2 GDS, the sign-off faults check with the new clock fault
  on a 1.2 build, and the record check.
- B0's sign-off, GDS and views on a 1.2 A0.
- The views and models of 1.2 and ``check_models``.
- A whole clean ``make signoff``, and with it every figure above at the
  release commit; run base12b's tree predates ``d477a56`` and
  ``ffdf8ac``, which the release build will run.
