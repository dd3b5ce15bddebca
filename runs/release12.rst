Release 1.2 (trial runs base12 to base12e, release run rel12)
===============================================================

Release 1.2 mends four faults seen at the ports (Kakapo-IWU
specification, RTL freeze), adds spare cells to the base layers and
holds every pin of both clock trees to 0.25 ns (Kakapo-IWU
specification, Spare cells and Clock transition limit). The trial runs
judged the flow stage by stage in the build folder of a working checkout.
Run rel12 is the release build.

Release run rel12
-----------------

Run rel12 is ``make signoff`` in a new clone at ``cd8a43f`` (the mended
RTL of ``75291b3`` and the flow of ``07b8fbc``) with an empty build
folder, 4 threads and 8 for routing. Synthesis gave 29,595 cells. A0
reached its GDS 86 minutes after the start. The balance stage's slew
repair cut the one load of ``utp_clk_pin_net`` at the middle of the line
to its load (427, 804 um) and seven ``core_clk`` north-tree nets at their
far halves, then padded 3,077 leaf groups in all (1.1: 3,736)::

    clock slew utp_clk_pin_net: 0.278 ns, 1 of 1 loads on clock_slew_0 at 427, 804 um
    trunks balanced: core_clk 6659 sinks from 1.849 to 2.750 ns, skew 0.902 ns
    balanced: core_clk 6659 sinks from 2.474 to 2.731 ns, skew 0.258 ns
    balanced: utp_clk 1383 sinks from 1.610 to 1.867 ns, skew 0.257 ns

The route stage's detour check found no clock net. Detailed routing left
no marker and no antenna violation, and on the flow's extraction at slow
before the repair after routing::

    extracted: core_clk 6659 sinks from 2.202 to 2.537 ns, skew 0.335 ns
    extracted: utp_clk 1383 sinks from 1.432 to 1.679 ns, skew 0.247 ns
    extracted: clock leaf nets 1942, 0 over 0.250 ns, worst 0.212 ns on core_clk_gated_leaf_1177_net
    clock slew repair over 0.23 ns: 0 drivers resized, 0 nets cut
    repair change: 189 added, 33 resized, 0 moved, 222 of 51386 standard cells (0.43%, limit 1%)

The second round changed 9 cells (0.02%). The flow's final report read
setup +0.38 ns and hold +0.08 ns. B0 was built on that A0 by
``eco/b0/eco.tcl``, and every own check of both chains passed::

    PASS skew       core_clk 0.337 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.539 ns (limit 3.0)
    PASS skew       utp_clk 0.251 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.683 ns (limit 3.0)
    PASS slew       func at slow: 21861 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.214 ns at u_buf.of_mem\[15\]\[1\]$_DFF_P_/CLK
    PASS slew       func at typ: 21861 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.147 ns at core_clk_gate_213/CLK
    PASS slew       func at fast: 21861 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.123 ns at core_clk_gate_213/CLK
    PASS change share 100 of 51581 standard cells without spares added, resized or moved, 0.19% (limit 4%)
    SCAN CAPTURE PASS 475456 bits compared and 27200 masked in 64 patterns, 162 spare registers held at 0
    check_models: slow PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.2 to +0.1 ps, bound 20 ps, 0 ports failed

These are the A0 figures, and B0's ``check_clocks`` read the same. The
shift mode at slow, typical and fast gave the same worst pins. The
floorplan, TopMetal2, four-state reset, long reassembly timeout, scan
shift and B0 budget checks passed as well. The two sign-off runs of
``make signoff`` were stopped in DRC: their ``rebuilt`` check had failed,
as it must until the views of the build are committed, and the release
runs repeat every check on the same build. The views were committed from
run rel12 (``eb87c2f``) and the record renewed with ``--record`` on the
groups that carry recorded figures, bench, size, slack, power, routing,
exceptions, constrained and placement (``bb4c4c3``). Then ``signoff run
--release`` judged both revisions on run rel12's build.

The first A0 release run failed one fault test, ``slow_lookup_port``.
On this layout only three buffers stand between the ``lkp_req_ready``
flop and its pin, and delay cells in their place left the lookup outputs
at +0.628 ns of the B0 budget (2.679 ns without the fault), so
``b0_budgets`` passed. ``d7d043b`` adds four delay cells behind the flop.
The check then reads -1.584 ns and fails, and the A0 release run was
repeated::

    PASS  faults       10 of 10 items passed, 731 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

Both revisions read 0.127% (1.52 mV) of IR drop on VDD and 0.069%
(0.83 mV) on VSS, DRC with 590 KLayout rules left no marker, LVS compared
209,128 instances of A0 (209,139 of B0) and 53,506 nets, and the clock
pins read at most 131.5 ps at typical (0 of 8,017 over 150 ps).

The power check's instance table gives 22.69 mW at typical on the
workload, 10.86 mW of it in the clock network:

.. list-table:: Clock network power at typical on the workload, mW
   :header-rows: 1

   * - Cells
     - 1.1 (run release11b)
     - run base12b
     - run rel12
   * - tree builder's buffers, root, trunks and repeaters
     - 4.87 (287 cells)
     - 5.76 (332)
     - 5.29 (314)
   * - balance pads
     - 1.16 (3,736)
     - 2.22 (4,075)
     - 1.83 (3,077)
   * - leaf buffers
     - 1.51 (1,931)
     - 1.52 (1,933)
     - 1.50 (1,942)
   * - gate copies
     - 1.32 (696)
     - 1.26 (704)
     - 1.24 (696)
   * - branch buffers and their drives
     - 0.29 (65)
     - 0.63 (72 and 72)
     - 0.65 (76 and 76)
   * - gate drives
     -
     - 0.17 (704)
     - 0.16 (696)
   * - spare gates
     -
     - 0.13 (81)
     - 0.13 (81)
   * - pin buffers
     -
     - 0.05 (2)
     - 0.05 (2)
   * - total
     - 9.14
     - 11.74
     - 10.86

``runs/release12_a0.png`` shows run rel12's routed A0, drawn by
``flow/scripts/image.tcl``.

Trial runs base12d and base12e
------------------------------

Run base12d was ``make gds`` in a new clone at ``ff11f49``, the flow of
the tree changes ``d477a56`` and ``ffdf8ac`` that no run had taken
through the balance stage. Its balance stage's slew repair cut the one
load of ``utp_clk_pin_net`` (0.239 ns) three rounds in a row, each time
at the load itself, because the midpoint of the line crossed the middle
row. That put three ``sg13g2_buf_8`` in series, and the next net down,
``clknet_2_3_0_utp_clk_pin_net``, got worse with each cut::

    clock slew utp_clk_pin_net: 0.239 ns, 1 of 1 loads on clock_slew_0 at 603, 599 um
    clock slew clknet_2_3_0_utp_clk_pin_net: 0.348 ns, 1 of 5 loads on clock_slew_4 at 1054, 777 um
    clock slew clknet_2_3_0_utp_clk_pin_net: 0.383 ns, 1 of 5 loads on clock_slew_7 at 1055, 777 um
    trunks balanced: utp_clk 1359 sinks from 1.480 to 2.259 ns, skew 0.779 ns

``07b8fbc`` moves a cut's buffer along the line from the driver to its
loads to the nearest point clear of macros, and leaves a net with no
such point. Run base12e repeated the balance stage on run base12d's tree
database with it. The pin net was cut once, at (421, 825) um, and
``utp_clk`` ended at 1.528 to 1.788 ns where run base12d had 1.840 to
2.080 ns. Run base12d was stopped in its route stage when run rel12
began, and run base12e after its balance stage.



Runs base12 to base12c
----------------------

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

.. list-table:: Release 1.1 against runs base12b and rel12, A0
   :header-rows: 1

   * - Figure
     - 1.1 (run release11b)
     - run base12b
     - run rel12
   * - spare cells
     - none
     - 81 groups, 1,053 cells, 22,045 um2
     - the same
   * - utilization at the floorplan
     - 50.29%
     - 50.29% without spares, 50.79% with them
     - 50.37% without spares, 50.87% with them
   * - clock tree cells
     - 6,637 (78,505 um2), 3,736 of them pads
     - 7,883 (97,332 um2), 4,075 of them pads
     - 6,960, 3,077 of them pads
   * - worst tree net slew at slow, flow extraction
     - 0.466 ns, 187 nets over 0.25 ns (873 pins)
     - 0.220 ns, none over
     - 0.212 ns, none over
   * - worst tree pin at slow, typical and fast
     - 0.354 and 0.283 ns at typical and fast, flow extraction
     - not read
     - 0.214, 0.147 and 0.123 ns, none over (``check_clocks``, sign-off parasitics, both modes)
   * - insertion and skew, ``core_clk``, flow extraction before repair
     - 2.765 and 0.428 ns
     - 2.653 and 0.333 ns
     - 2.537 and 0.335 ns
   * - insertion and skew, ``utp_clk``, same
     - 1.795 and 0.431 ns
     - 1.698 and 0.275 ns
     - 1.679 and 0.247 ns
   * - insertion and skew at sign-off (``check_clocks``)
     - 2.767 and 0.398 ns, 1.796 and 0.397 ns
     - not read
     - 2.539 and 0.337 ns, 1.683 and 0.251 ns
   * - clock network power
     - 9.14 mW
     - 11.74 mW
     - 10.86 mW
   * - ``power_mw``
     - 20.90 mW
     - 23.54 mW
     - 22.69 mW (B0 22.69 mW)
   * - setup and hold, flow's final report
     - +0.35 and +0.08 ns
     - +0.28 and +0.05 ns
     - +0.38 and +0.08 ns
   * - setup and hold at sign-off
     - +0.352 and +0.080 ns
     - slack check passed (42 of 42)
     - +0.380 and +0.082 ns (B0 +0.380 and +0.056 ns)
   * - repair after routing
     - 192 of 51,243 (0.37%)
     - 171 of 52,351 (0.33%), spares aside
     - 222 of 51,386 (0.43%), then 9 (0.02%), spares aside
   * - B0 change
     - 94 of 51,182 (0.18%)
     - 97 of 52,520 (0.18%)
     - 100 of 51,581 (0.19%)
   * - IR drop
     - 0.132% VDD, 0.126% VSS
     - 0.24% VDD (2.85 mV), 0.21% VSS (2.50 mV)
     - 0.127% VDD (1.52 mV), 0.069% VSS (0.83 mV)

Not checked
-----------

- The two sign-off runs inside run rel12's ``make signoff`` were stopped
  in DRC, and the release runs judged the same build. No second clean
  ``make signoff`` repeated the build, so a rebuild of the same files
  from another folder was not shown for 1.2.
- The integration note's derate margins were not measured again on the
  1.2 database; its model table was read from the 1.2 views by
  ``scripts/model_table``, and ``check_models`` held those views to flat
  timing within 1.2 ps.
- B0's ``check_clocks`` was run a second time by hand with the command of
  ``make signoff-b0``, since its lines are interleaved with A0's in the
  run's log; it gave the same figures as A0.
- Runs base12d and base12e were stopped before detailed routing.
