B0 ECO: lookup pins to the east edge
====================================

The B0 revision was built by ``make b0 B0_START=build/a0`` from a copy of
the run 4 A0 (``final.odb``, its corner SPEFs, ``synth.v`` and the chain
log), 4 threads and 8 for the session that routes, with the ECO script
``eco/b0/eco.tcl`` of commit ``274bb11``. The B0 sign-off configuration
was then run on that build.

.. list-table::
   :header-rows: 1

   * - Step
     - Tool line
     - Time
   * - ECO (one round)
     - ``openroad -threads 8 eco/b0/eco.tcl``
     - 8 min 7 s
   * - extraction and report
     - ``openroad -threads 4 flow/scripts/report.tcl``
     - 1 min 45 s
   * - GDS
     - ``klayout -b -zz -r flow/scripts/gds.py``
     - 6 s
   * - port budgets
     - ``openroad -threads 4 flow/scripts/b0_budgets.tcl``
     - 1 min 29 s
   * - ``make b0`` in all
     -
     - 11 min 27 s

What the round touched
----------------------

The script found the 60 lookup registers from the port paths, at a mean
height of 225.6 um, and stacked the pins from y 220.5 um, which is the
low end of the gap between the MAC ways (``u_mac_way0`` ends at 210.24 um,
plus 10 um)::

  60 lookup registers, mean y 225.603 um; pins from y 220.5 um at 0.84 um
  lkp_req_mac[10]: hold27721 moved, input22587 moved, register u_mac.lkp_in_mac\[10\]$_DFF_P_
  lkp_req_mac[38]: hold27751 moved, input22617 stays, register u_mac.lkp_in_mac\[38\]$_DFF_P_
  lkp_req_mac[40]: input22620 moved, wire26721 moved, register u_mac.lkp_in_mac\[40\]$_DFF_P_
  lkp_rsp_vc[1]: output22774 moved, wire24875 moved, register u_mac.lkp_rsp_vc\[1\]$_DFF_PN0_
  moved 88 port cells and 5 diodes
  ECO: 0 cells added, 0 resized, 93 moved (5 of them diodes), 148 nets rerouted

The restricted ``repair_design`` found nothing to mend on the lookup
nets, so no buffer was added and no cell resized. The register of
``lkp_req_mac[38]`` stands at the south edge, next to its old pin, so its
input buffer stayed there and only its hold cell went to the east pin.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - port input buffers moved
     - 48
   * - port output buffers moved
     - 11
   * - hold delay cells moved
     - 24
   * - repeaters moved with their port buffers
     - 5
   * - added or resized
     - 0
   * - diodes moved with their nets (not counted)
     - 5
   * - diodes added by the antenna repair (not counted)
     - 5
   * - share of the A0 base (55,568 cells)
     - 88, 0.16% (limit 4%)

The script rerouted 148 nets. The sign-off's frozen check counts 179,
since the antenna repair and the detailed router also rewired some
neighbours. Detailed routing ended with no violation; the antenna check
then found 5 nets, the repair placed 5 diodes, and the second route and
check were clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 5 net violations.
  [INFO GRT-0015] Inserted 5 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

``scripts/check_eco`` on the two databases::

  A0 base: 55568 standard cells (fill and antenna diodes aside), 7827 registers
  B0: 0 added, 0 resized, 88 moved, 0 removed
  PASS registers    no flop, latch or SRAM moved, resized or removed (0 changed)
  PASS clock tree   1864 cells in A0, 1864 in B0, 0 changed
  PASS change share 88 of 55568 standard cells added, resized or moved, 0.16% (limit 4%)
  check_eco: passed

Timing
------

Port groups, worst setup slack at slow and hold slack at fast, all with
the B0 constraints (``eco/b0/func.sdc``). Before is the A0 layout with
its extracted parasitics; the global-route row estimates every net from
global routes, the unchanged ones too, and is only a guide; after is the
B0 layout extracted by ``flow/scripts/report.tcl``.

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 pins, extracted
     - B0, global route
     - B0, extracted
   * - lookup inputs (4.26 ns)
     - +2.493 / +0.068 ns
     - +2.279 / +0.093 ns
     - +2.371 / +0.073 ns
   * - lookup outputs (4.26 ns)
     - +1.708 / +0.223 ns
     - +2.517 / +0.237 ns
     - +1.707 / +0.208 ns
   * - frame inputs (4.43 ns)
     - +0.466 / +0.109 ns
     - +1.567 / +0.071 ns
     - +0.466 / +0.109 ns
   * - frame outputs (4.43 ns)
     - +2.707 / +0.145 ns
     - +3.253 / +0.150 ns
     - +2.707 / +0.145 ns

The worst lookup output stays ``lkp_req_ready``, whose path from
``u_mac.lkp_req_ready`` runs through the repeater ``wire23524`` near the
register, so the move left it within 1 ps. The whole design reads the
same before and after in the flow's view: +0.48 ns setup and TNS 0 at
slow, +0.05 ns hold at fast, no slew or capacitance violation.

.. image:: b0_eco_east.png
   :width: 640
   :alt: East end of the B0 layout

The east end of the B0 layout (``flow/scripts/image.tcl`` with ``AREA="3150
0 4294.08 420"``): ``u_mac_way0`` at the bottom, the lookup pins on the
east edge just north of it, and their nets running west into the lookup
registers and down the strip beside the way to the registers that stand
at the south edge.

Sign-off
--------

``signoff run signoff/kakapo_iwu_b0.toml -D build=build/kakapo_iwu_b0 -D
start=build/a0 --out build/so_b0 --record`` took 49 min 49 s (DRC ended
at 2,983 s) and ended::

  PASS  frozen       7 of 7 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  rtl          6 of 6 items passed, 720 s
  PASS  gatesim      20 of 20 items passed, 186 s
  PASS  lvs          13 of 13 items passed, 835 s
  PASS  drc          3 of 3 items passed, 2983 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kakapo_iwu-b0: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` has nothing to compare on a first run and wrote the
``kakapo_iwu-b0`` rows of ``runs/signoff.csv``; the next run compares
with them. The frozen check reads ``cells_added`` 0, ``cells_resized`` 0,
``cells_moved`` 88 and ``nets_rerouted`` 179, and every item (ports,
logic, clock tree, outline, pins, pin order) has no change beyond the 60
lookup pins. The netlist item was added to the frozen table after this
run, once ``--only frozen`` had shown it to hold (``pass netlist: 0
changes``), the five added diodes not counting as a change there. The
gate simulation of the B0 netlist gives ``FIGURE lkp_latency_cycles 4``
from each of its four starts.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (first full pass)
     - B0
   * - setup, func, slow
     - +0.466 ns
     - +0.466 ns
   * - hold, func, fast
     - +0.048 ns
     - +0.048 ns
   * - setup and hold, shift
     - +4.778 / +0.048 ns
     - +4.778 / +0.048 ns
   * - lookup ports at slow, setup (budget)
     - +2.493 in, +1.708 out (4.26 ns, A0 pins)
     - +2.371 in, +1.707 out (4.26 ns)
   * - frame ports at slow, setup (4.43 ns)
     - +0.466 in, +2.707 out
     - +0.466 in, +2.707 out
   * - clock skew, port skew, clock slew
     - 0.268 ns, 0.212 ns, 143 ps
     - 0.268 ns, 0.212 ns, 143 ps
   * - IR drop, power
     - 0.12%, 58.2 mW
     - 0.12%, 58.2 mW
   * - cell area, wire length
     - 945,277 um2, 3,963,168 um
     - 945,304 um2, 3,966,780 um
   * - DRC, LVS
     - 0 markers, 13 of 13
     - 0 markers, 13 of 13

The port figures in the table are from ``flow/scripts/b0_budgets.tcl`` on
the flow's extraction, which gave the same whole-design slack as the
sign-off's. The A0 port figures are those of run 4, whose netlist equals
that of the first full pass.

The project's own checks on the same build, as ``make signoff-b0`` runs
them::

  PASS change share 88 of 55568 standard cells added, resized or moved, 0.16% (limit 4%)
  PASS skew       core_clk 0.282 ns (limit 0.6)
  PASS insertion  core_clk 2.168 ns (limit 3.0)
  PASS skew       utp_clk 0.266 ns (limit 0.6)
  PASS insertion  utp_clk 1.480 ns (limit 3.0)
  PASS no shape on TopMetal2 or TopVia2 in build/kakapo_iwu_b0/final.gds (kakapo_iwu)
  SCAN PASS

After the netlist item was added, ``make signoff-b0 B0_START=build/a0``
ran the whole sign-off without ``--record`` and the own checks in 50 min
57 s. It ended ``SIGNOFF PASS kakapo_iwu-b0: 31 passed; not applicable:
rebuilt, levels, faults``, with ``frozen`` at 8 of 8 items and ``record``
at 18 of 18 against the rows written above, and every own check passed.

Failures on the way
-------------------

- The first version removed the diodes on the nets of the moved cells,
  so that the antenna repair would place what the new wires need. The
  repair then crashed in ``grt::RepairAntennas::setDiodeLoc`` on
  ``odb::dbInst::getBBox`` (signal 11) after a clean detailed route.
  Each such diode now moves with its cell instead, and the netlist keeps
  every A0 instance.
- A ``repair_timing -setup`` in the restricted repair stopped with
  ``RSZ-0074`` (no tree from global routes for a net outside the lookup
  port) while it looked at 185 endpoints that only the placement
  estimate made late. The lookup paths had over 1.5 ns of setup slack,
  so the round keeps ``repair_design`` alone.

The check was seen to fail on a bad input: a copy of the B0 database with
``u_mac.lkp_in_mac[0]`` moved one site east gave::

  FAIL registers    no flop, latch or SRAM moved, resized or removed (1 changed: u_mac.lkp_in_mac\[0\]$_DFF_P_ moved)
  check_eco: failed

and exit status 1. A missing database gives ``FAIL no database in DB``.

The lookup budget that binds in the sign-off's ``sdc`` check is the B0
file's 4.26 ns, not the locked 3.40 ns. With ``lkp_budget`` set to 4.00 in
a scratch copy of ``eco/b0/func.sdc``, ``signoff run ... --only sdc``
failed::

  fail input_delay/func: lkp_req_mac[0], lkp_req_mac[10], lkp_req_mac[11] and 46 more: [0, 4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.26)
  fail output_delay/func: lkp_req_ready, lkp_rsp_hit, lkp_rsp_valid and 8 more: [0, 4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.26)

Not covered here
----------------

- The B0 was built from a copy of the run 4 A0, not from a ``make
  signoff`` rebuild of A0. The script finds its objects by name and
  query, so a rebuilt A0 with small layout changes should give the same
  kind of change, but that has not been run.
- Only one ECO round was needed. The script has no loop for further
  rounds, since nothing asked for one.
