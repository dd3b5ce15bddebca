Release 1.4 (release run rel14)
===============================

Release 1.4 keeps the RTL of release 1.3 (``365a57e``) and its outline,
macro placement, pins and targets, and changes two things:

- Every SRAM signal input and every cell input on an SRAM output has a
  diode beside it (``flow/scripts/diodes.tcl``; Kakapo-IWU
  specification, Antenna diodes at the SRAMs), since the flow's
  ``check_antennas`` does not see the SRAMs' own metal: an address pin's
  Metal2 inside the macro is 12.4 um2 on 0.2 um2 of gate, a ratio of 62
  before any route, and the repair's 20% margin leaves the route up to
  160. ``scripts/check_antennas`` runs the kit's antenna deck on the GDS
  with the SRAMs' metal and gates and with a driver or diode counted only
  from the metal that joins it, on A0 and B0 in ``make signoff``. Release
  1.3's GDS files were not kept, so that check was not run on them.
- ``make signoff`` runs the command with make's command-line variables
  and ``MAKEFLAGS`` cleared, so that the fault tests' own ``make
  check-clocks BUILD=...`` reads the parasitics of the fault's build; the
  chain's clock check on the command's parasitics is the target
  ``check-clocks-signoff``.

Release run rel14
-----------------

Run rel14 is ``make gds`` and then ``make b0`` in a new clone at
``feaf743`` (4 threads, 8 for routing), whose first stages up to the
chains database came from a start of the same clone at ``aa90593``, the
same files up to that stage. Synthesis gave 29,223 cells. A0 reached its
GDS 80 minutes after the restart at placement, and ``make b0`` took 13
minutes more.

The diodes, from the stage logs::

    SRAM pin diodes: 4028 added for 3340 SRAM inputs and 725 cell inputs on SRAM outputs    (placement)
    SRAM pin diodes: 462 added for 3340 SRAM inputs and 725 cell inputs on SRAM outputs     (global route)
    SRAM pin diodes: 322 added for 3340 SRAM inputs and 725 cell inputs on SRAM outputs     (repair after routing, round 1)
    SRAM pin diodes: 211 added for 3340 SRAM inputs and 725 cell inputs on SRAM outputs     (round 2)
    SRAM pin diodes: 205 added for 3340 SRAM inputs and 725 cell inputs on SRAM outputs     (B0 ECO)

A0 holds 5,023 of them and 56 diodes of the antenna repair beside 50,126
other standard cells; B0 holds 5,228 and 70. Read on the databases, the
nearest diode on each pin's net stands at:

=================  ==========  ======  =========  =======  ========  ========
database           pins        median  90%        max      > 15 um   > 50 um
=================  ==========  ======  =========  =======  ========  ========
A0 placed          3,340 SRAM  22.3    31.7       61.5     3,235     3
A0 placed          725 cell    5.1     14.2       26.4     68        0
A0 final           3,340 SRAM  28.4    43.7       71.0     3,300     76
A0 final           725 cell    8.0     18.8       42.1     130       0
B0 final           3,340 SRAM  28.4    43.6       71.0     3,300     75
=================  ==========  ======  =========  =======  ========  ========

(distances in um, pin to diode centre). The pin edges are crowded with
the read flops, the tie cells of the test inputs and four diodes for each
data bit, so the legalizer put most diodes 15 to 45 um from their pins,
and the tree stage's legalization moved them further. A later stage
counts a pin without a diode within its reach as unguarded and adds one,
which the legalizer again puts no nearer: about 1,000 of A0's diodes and
B0's 205 new ones stand beside a pin that already had one further off.

The balance stage cut three nets and padded the leaf groups (622 in the
first round); the route stage's global route found one clock net far
beyond its box, and routing it again gave the same::

    clock detour clock_slew_net_1: 1354 um routed, 597 um box
    clock detour clock_slew_net_1 routed again: still 1354 um

After detailed routing it read 0.260 ns at slow and the repair after
routing gave its driver a ``sg13g2_buf_16``. The repair after routing
changed 179 of 48,896 standard cells (0.37%) and then 17 (0.03%). The
flow's final report read setup +0.39 ns and hold +0.07 ns on A0 (B0
+0.39 and +0.06 ns); ``eco/b0/eco.tcl`` moved 75 port cells and one
diode and rerouted 340 nets.

The GDS antenna check
---------------------

``make check-antennas`` on run rel14's GDS::

    A0: deck ran in 1026 s, 31 rules in the report, 0 markers, ANTENNA PASS
    B0: deck ran in 1347 s, 31 rules in the report, 0 markers, ANTENNA PASS

A probe copy of the A0 GDS with all 5,079 ``sg13g2_antennanp`` instances
taken out of the top cell (``klayout.db``, not a project file) failed the
check with 174 markers (``Ant.b_Metal2`` 2, ``Ant.b_Metal3`` 12, 40 on
each of ``Ant.b_Metal4`` to ``Ant.b_TopMetal2``, each a gate polygon
counted once per layer from the one where it breaks the limit on). The
markers were not traced to their nets.

The chains of make signoff
--------------------------

With the views of both revisions committed (``873c5a0``), the two chains
of ``make signoff`` ran on run rel14's build in the same clone::

    make -k -j2 signoff-a0-chain signoff-b0-chain SIGNOFF_BUILD=build/kakapo_iwu \
        SIGNOFF_B0_BUILD=build/kakapo_iwu_b0 RECORD=--record

That is ``make signoff`` without its first two steps, the removal of the
sign-off build folders and the rebuild into them. Both sign-off runs
passed, each writing its figures into the record rather than comparing
them::

    PASS  faults       10 of 10 items passed, 852 s
    SIGNOFF PASS kakapo_iwu: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS kakapo_iwu-b0: 31 passed; not applicable: levels, faults, record

The three fault tests of ``check_clocks`` ran their clean command as
``make check-clocks BUILD=build/kakapo_iwu`` under the command, and it
read the build's own parasitics::

    build/kakapo_iwu/final.odb, func at fast, parasitics from build/kakapo_iwu/final_fast.spef
    PASS slew       func at fast: 17437 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.147 ns at core_clk_gate_13/CLK

The runs without ``--release`` ran the kit's extra DRC rules as well,
862 KLayout rules, with no marker (the DRC group took 3,853 s on A0 and
4,018 s on B0). Density was not checked.

From the own checks of the two chains::

    PASS skew       core_clk 0.352 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.474 ns (limit 3.0)
    PASS skew       utp_clk 0.287 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.753 ns (limit 3.0)
    PASS enables    695 gate enable pins (81 spare gates passed over), worst setup slack 0.951 ns at u_encap.u_gate_learn.u_cell/GATE (margin 0.25)
    PASS slew       func at slow: 17437 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.221 ns at core_clk_gate_13/CLK
    PASS slew       func at typ: 17437 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.178 ns at core_clk_gate_13/CLK
    PASS slew       func at fast: 17437 clock-tree pins (324 of spare cells), 0 over 0.250 ns, worst 0.147 ns at core_clk_gate_13/CLK
    ANTENNA PASS (A0, deck ran in 1260 s; B0, 1356 s)
    PASS change share 75 of 49073 standard cells without spares added, resized or moved, 0.15% (limit 4%)
    SCAN CAPTURE PASS 475584 bits compared and 27200 masked in 64 patterns, 162 spare registers held at 0
    check_models: typ PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.4 to -0.0 ps, bound 20 ps, 0 ports failed
    b0_budgets: all met

These are A0's clock lines; B0's read the same skew and insertion and
worst tree pins, and +0.947 ns at the same gate enable. The floorplan
(50.32%, 50.82% with spares), TopMetal2, four-state reset, long
reassembly timeout, scan shift and the models at slow and fast (within
1.3 ps) passed on both chains as well, and the whole command ended with
status 0. The B0 budgets on the B0 database (``make b0``): frame inputs
+0.431 / +0.115 ns (setup at slow / hold at fast), frame outputs
+2.386 / +0.215 ns, lookup inputs +2.259 / +0.059 ns, lookup outputs
+2.812 / +0.222 ns.

Release runs
------------

The record that the chains wrote was committed (``4285e57``), and
``signoff run --release`` judged both revisions at that commit on the
same build, side by side::

    PASS  faults       10 of 10 items passed, 807 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

Setup at slow reads +0.431 ns on both revisions (``frm_ready`` into
``u_encap.frm_data[62]``), hold at fast +0.073 ns on A0
(``u_reasm.crc_wdata[28]`` into the CRC context SRAM) and +0.059 ns on
B0 (``lkp_req_mac[23]``, whose pin B0 moves to the east edge), and shift
setup +5.135 ns. Power is 21.81 mW at typical on the workload, 9.86 mW
of it in the clock network (run rel13: 21.71 and 9.76 mW). IR drop reads
0.090% (1.07 mV) on VDD and 0.113% (1.35 mV) on VSS (B0: 0.110%), DRC
with the kit's main deck of 590 KLayout rules left no marker, LVS
compared 211,130 instances of A0 (211,249 of B0) and 50,998 nets, and
the clock pins read at most 121.73 ps at typical (0 of 8,019 over
150 ps). The release bars count the runs of ``design.json``: 27 of 30
and 20 of 20 mutants, 98.85% of lines and 98.44% of branches.

``runs/release14_a0.png`` shows run rel14's routed A0, drawn by
``flow/scripts/image.tcl``.

Not checked
-----------

- ``make signoff`` itself, with its removal of the sign-off folders and
  its rebuild from nothing, was not run from a clean checkout of a 1.4
  commit; its chains ran on run rel14's build, made by ``make gds`` and
  ``make b0`` in a new clone.
- The markers of the probe copy without diodes were not traced to their
  nets or gates, so the probe shows that the check fails the block
  without its diodes, not which of the diodes each marker needed.
- The flow's diode guard is not idempotent (see the distance table
  above); the layout was not built again with a guard that follows its
  own diode.
