Release 1.3 (release run rel13)
===============================

Release 1.3 mends one more fault seen at the ports (Kakapo-IWU
specification, RTL freeze and PHY selection). When a late start of cell
held its first word behind another PHY's cell, the resume moved the
round-robin turn back to the paused PHY, so the PHY served during the
pause came next again and a waiting PHY saw N cells of others start
before its own. The RTL of ``365a57e`` keeps the turn in a register of its
own, which only new selections set. The layout was done again by a new
run with the flow of release 1.2 unchanged, and B0 was rebuilt on it.

The bench case
--------------

The fairness run's case ``late_start_behind_other_phy`` drives the
sequence of the fault with all four PHYs enabled: PHY 3's cell under way,
then a second cell of PHY 3, one of PHY 0, two of PHY 2, and one of PHY 1
behind 26 words of a cut cell. Read with ``+verbose`` from the bench's
PHY models (times in ns, ``utp_clk`` cycles of 20 ns)::

    92974.0 ns select PHY 3 after -1, reports 0001
    93534.0 ns select PHY 0 after 3, reports 1111
    94094.0 ns select PHY 1 after 0, reports 0111
    94634.0 ns pause PHY 1 at word 1
    94654.0 ns select PHY 2 after 1, reports 0011
    95274.0 ns resume PHY 1 at word 1
    95814.0 ns select PHY 3 after 2, reports 0011
    96374.0 ns select PHY 2 after 3, reports 0010

With ``rtl/iwu_rx.v`` of ``5a1f08b`` (before the mend) and the new bench
and cases, the same case fails both of the bench's fairness checks::

    ERROR 95814.0 ns: PHY 2 selected after PHY 2, expected PHY 3
    ERROR 95814.0 ns: PHY 3 waited for 4 cells of other PHYs, bound 3

The bench's PHY models now leave the turn where it was at a resume, as
the interface note's Selection order gives it. With that model and the
mended RTL every run of ``design.json`` passes (checks lock, design,
bench, coverage and mutants at ``365a57e``: 28 of 30 and 20 of 20
mutants, 98.85% of lines and 98.68% of branches).

Release run rel13
-----------------

Run rel13 is ``make signoff`` in a new clone at ``365a57e`` with an empty
build folder, 4 threads and 8 for routing. Synthesis gave 29,210 cells.
A0 reached its GDS 83 minutes after the start and B0's GDS followed 23
minutes later. The two added turn flops went on the chains, which hold
982 flops each (7,856 in all).

The balance stage's slew repair cut two nets, the one load of
``utp_clk_pin_net`` (0.349 ns on the global route) and half of
``clknet_5_12__leaf_core_clk_north_net`` (3 of 6 loads, 0.243 ns). The trunks came out
level (north median 2.387 ns, south 2.406 ns), and the leaf balance padded
815 leaf groups (run rel12: 3,077)::

    trunks balanced: core_clk 6659 sinks from 1.974 to 2.606 ns, skew 0.631 ns
    core_clk balance: latest sink 2.606 ns, 526 of 1704 leaf groups padded
    ...
    balanced: core_clk 6659 sinks from 2.345 to 2.593 ns, skew 0.249 ns
    balanced: utp_clk 1385 sinks from 1.636 to 1.907 ns, skew 0.272 ns

The clock tree has 4,651 cells (run rel12: 6,960). The balance stage's
last global route left one net over the limit::

    balanced, global route: clock upper nets 228, 1 over 0.250 ns, worst 0.294 ns on clknet_4_5_0_core_clk_south_net

On the route stage's global route that south-tree net ran far beyond its
box, and routing it again did not shorten it::

    clock detour clknet_4_5_0_core_clk_south_net: 2066 um routed, 869 um box
    clock detour clknet_4_5_0_core_clk_south_net routed again: still 2066 um

After detailed routing, with no marker and no antenna violation, that net
read 0.384 ns on the flow's extraction at slow, and the repair after
routing cut it::

    extracted: core_clk 6659 sinks from 2.127 to 2.491 ns, skew 0.364 ns
    extracted: utp_clk 1385 sinks from 1.475 to 1.766 ns, skew 0.291 ns
    extracted: clock upper nets 228, 1 over 0.250 ns, worst 0.384 ns on clknet_4_5_0_core_clk_south_net
    clock slew clknet_4_5_0_core_clk_south_net: 0.384 ns, 3 of 7 loads on clock_mend_0 at 1075, 480 um
    repair change: 157 added, 21 resized, 0 moved, 178 of 48635 standard cells (0.37%, limit 1%)

Its second round read every clock net under 0.25 ns (worst 0.198 ns) and
changed 36 cells (0.07%, 33 of them hold buffers). The flow's final
report read setup +0.36 ns and hold +0.08 ns. ``eco/b0/eco.tcl`` moved 78
port cells and one diode of that A0 and rerouted 138 nets (flow report:
setup +0.36 ns, hold +0.07 ns).

Every own check of both chains passed. From ``check_clocks`` on A0 with
the sign-off parasitics, ``check_eco`` on B0 and the other checks::

    PASS skew       core_clk 0.350 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.477 ns (limit 3.0)
    PASS skew       utp_clk 0.292 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.766 ns (limit 3.0)
    PASS enables    695 gate enable pins (81 spare gates passed over), worst setup slack 1.063 ns at u_encap.u_gate_learn.u_cell/GATE (margin 0.25)
    PASS slew       func at slow: 17253 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.199 ns at u_buf.of_mem\[13\]\[9\]$_DFF_P_/CLK
    PASS slew       func at typ: 17253 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.159 ns at core_clk_gate_189/CLK
    PASS slew       func at fast: 17253 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.133 ns at core_clk_gate_189/CLK
    PASS change share 78 of 48828 standard cells without spares added, resized or moved, 0.16% (limit 4%)
    SCAN CAPTURE PASS 475584 bits compared and 27200 masked in 64 patterns, 162 spare registers held at 0
    check_models: slow PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.3 to -0.0 ps, bound 20 ps, 0 ports failed
    b0_budgets: all met

B0's ``check_clocks`` read core_clk 0.351 ns of skew and 2.479 ns of
insertion, utp_clk 0.292 and 1.766 ns, and the same worst tree pins. The
shift mode gave the same worst pins as the function mode at each corner.
The floorplan (50.32%, 50.82% with spares), TopMetal2, four-state reset,
long reassembly timeout and scan shift checks passed as well.

The two sign-off runs inside ``make signoff`` were stopped once their
parasitics were written (A0 in DRC, LVS and routing, B0 in timing), since
their ``rebuilt`` check had failed, as it must until the views of the
build are committed, and three sign-off runs side by side loaded the 15
cores about twice over. Every group that the A0 run had finished passed
but ``rebuilt``. So ``make signoff`` ended with an error, from those two
runs alone. The views of both revisions were committed from run rel13
(``b7065d2``), the record renewed with ``--record`` on the groups that
carry recorded figures, bench, size, slack, power, routing, exceptions,
constrained and placement (``f803b4e``), and ``signoff run --release``
then judged both revisions on run rel13's build.

Both release runs at ``f803b4e`` passed::

    PASS  faults       10 of 10 items passed, 919 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

Setup at slow reads +0.348 ns on both revisions (``frm_ready`` into
``u_encap.frm_data[62]``), hold at fast +0.080 ns on A0 and +0.065 ns on
B0 (``lkp_req_mac[12]``, whose pin B0 moves to the east edge), and shift
setup +4.951 ns. Power is 21.71 mW at typical on the workload, 9.76 mW
of it in the 4,651 clock-network cells (run rel12: 10.86 mW in 6,960), of
which the 815 balance pads take 0.88 mW. IR drop reads 0.094% (1.13 mV)
on VDD and 0.117% (1.41 mV) on VSS (B0: 0.116%), DRC with the kit's main
deck of 590 KLayout rules left no marker, LVS compared 208,566 instances
of A0 (208,578 of B0) and 50,753 nets, and the clock pins read at most
122.38 ps at typical (0 of 8,019 over 150 ps). The release bars count
the runs of ``design.json``: 27 of 30 and 20 of 20 mutants, 98.85% of
lines and 98.44% of branches. A release of this size leaves out the
kit's extra DRC rules, so ``signoff run --only drc`` without
``--release`` ran the DRC group on the same build once more for each
revision: 862 KLayout rules, no marker on A0 (3,351 s) or B0 (3,431 s).
Density is not checked.

``runs/release13_a0.png`` shows run rel13's routed A0, drawn by
``flow/scripts/image.tcl``.

Not checked
-----------

- ``make signoff`` from another folder was not repeated for 1.3, so the
  rebuild of the same files is shown for 1.1 (run release11d) only.
- The south-tree net that the router sent 2,066 um round an 869 um box
  was read only for its pins (on the grt stage's database): the driver
  ``clkbuf_4_5_0_core_clk_south_net`` at (1242, 431) um south of bank 3,
  five leaf buffers between (969, 393) and (1320, 491) um, and the gate
  copy ``core_clk_gate_13`` at (718, 665) um, 18 um west of bank 3's west
  edge. The congestion map was not read, so what added 1,200 um to the
  path round the bank's south-west corner is not known.
- The integration note's derate margins are still those of release 1.1.
