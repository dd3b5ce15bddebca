# Kakapo-IWU

Kakapo-IWU is the downstream ATM-to-Ethernet (RFC 2684) interworking unit
of a DSL gateway SoC. It receives ATM cells on a 16-bit UTOPIA Level 2
port, reassembles AAL5 frames per VC in a 512-slot cell buffer, rewrites
their encapsulation (LLC/SNAP and VC-mux bridged, routed IPv4, PPPoA to
PPPoE) and sends Ethernet frames to the switch on a 64-bit valid/ready
stream. It learns source MAC addresses into a two-way table and answers
MAC lookups from the upstream segmenter in four cycles. It is one flat
level, `kakapo_iwu`, in IHP SG13G2 at 117.5 MHz with 13 kit SRAMs, and is
delivered as two revisions, A0 and the B0 ECO.

<img src="runs/release14_a0.png" width="640" alt="Routed A0 layout of release 1.4">

Routed A0 of release 1.4 (run rel14): three macro rows with channel A
between the north and middle rows and channel B below, UTOPIA at the
north-west, and configuration, frame output and lookup on the south
edge. B0 moves the 60 lookup pins to the east edge just north of MAC way
0.

## Releases

| Release | Commit | Status | Main figures |
|---|---|---|---|
| 1.0 | `4ee264f` (sign-off inputs of `2667937`) | signed off, A0 and B0 | setup +0.294 ns, hold +0.079 / +0.075 ns, clock-pin slew 112 ps, skew 0.390 / 0.543 ns, 63.0 mW (run release) |
| 1.1 | `d88e38f` (flow of `1b06c4e`, views of `39275b4`, record of `61a56f3`) | signed off, A0 and B0 (`signoff run --release`: SIGNOFF PASS for both) | setup +0.352 ns, hold +0.080 ns, clock-pin slew 119.54 ps, skew 0.398 / 0.397 ns, 20.90 mW (run release11b) |
| 1.2 | `d7d043b` (build of `cd8a43f`, views of `eb87c2f`, record of `bb4c4c3`) | signed off, A0 and B0 (`signoff run --release`: SIGNOFF PASS for both) | setup +0.380 ns, hold +0.082 / +0.056 ns, every clock-tree pin at most 0.214 ns, skew 0.337 / 0.251 ns, 22.69 mW (run rel12) |
| 1.3 | `f803b4e` (build of `365a57e`, views of `b7065d2`, record of `f803b4e`) | signed off, A0 and B0 (`signoff run --release`: SIGNOFF PASS for both) | setup +0.348 ns, hold +0.080 / +0.065 ns, every clock-tree pin at most 0.199 ns, skew 0.350 / 0.292 ns, 21.71 mW (run rel13) |
| 1.4 | `4285e57` (build of `feaf743`, views of `873c5a0`, record of `4285e57`) | signed off, A0 and B0 (`signoff run --release`: SIGNOFF PASS for both) | setup +0.431 ns, hold +0.073 / +0.059 ns, every clock-tree pin at most 0.221 ns, skew 0.352 / 0.287 ns, 21.81 mW, no GDS antenna marker with the SRAMs' metal (run rel14) |

Each release stays buildable from its commit: `git checkout` of it and
`make signoff` rebuild the release from nothing in `build/signoff/`
(one and a half to two hours to both GDS files, then the two sign-off
chains, at 4 threads and 8 for routing) and judge both revisions with
the configurations and locked limits of that commit. Its README gives
its figures and open items.

## Release 1.4

Release 1.4 keeps the RTL of 1.3 (`365a57e`), the outline, macro
placement, pins and every 1.3 target, and changes the layout and the
sign-off procedure in two places (`runs/release14.rst`).

- GDS antennas at the SRAMs. The flow's `check_antennas` does not see
  the metal inside an SRAM: an address pin's own Metal2 is 12.4 um2 on
  0.2 um2 of gate, a ratio of 62 against the kit's limit of 200 before
  any route, and the repair's 20% margin leaves the route up to 160; on
  the GDS a driver protects a gate only from the metal that joins it.
  Every SRAM signal input and every cell input on an SRAM output has an
  `sg13g2_antennanp` on its net beside it, added at placement and again
  by each later stage and the B0 ECO where a pin has none within reach
  (`flow/scripts/diodes.tcl`; `doc/spec.rst`, Antenna diodes at the
  SRAMs). The own check `make check-antennas` (`scripts/check_antennas`)
  runs the kit's antenna deck on the whole GDS, SRAMs included, with
  drivers and diodes counted only from the metal that joins them, and
  `make signoff` runs it on A0 and B0. Its cases in `make test` pass a
  short wire, fail a 200 um wire on `Ant.b_Metal2`, and pass that wire
  with a diode.
- Fault tests in `make signoff`. The command runs with make's
  command-line variables and `MAKEFLAGS` cleared, so that the fault
  tests' own `make check-clocks BUILD=...` reads the parasitics of the
  fault's build, and the chain's clock check on the command's
  parasitics is a target of its own (`check-clocks-signoff`).

How the release build was made (`runs/release14.rst`):

- Run rel14 is `make gds` and `make b0` in a new clone at `feaf743`
  with an empty build folder (4 threads, 8 for routing); the stages up to
  the scan chains came from the same clone's first start at `aa90593`,
  whose files up to that stage are the same. A0 reached its GDS 80
  minutes after placement began and B0 followed in 13. A0 holds 5,023
  SRAM pin diodes and 56 of the antenna repair, B0 5,228 and 70.
- The views of both revisions were written (`make views`, `make
  views-b0`) and committed (`873c5a0`). Then `make -k -j2
  signoff-a0-chain signoff-b0-chain RECORD=--record`, the two chains of
  `make signoff` with that build named as theirs, ran every sign-off and
  own check of both revisions on it: `SIGNOFF PASS kakapo_iwu: 31
  passed; not applicable: frozen, levels, record` with the 10 fault tests
  passing (852 s), `SIGNOFF PASS kakapo_iwu-b0: 31 passed; not
  applicable: levels, faults, record`, and every own check passed. The
  record they wrote was committed (`4285e57`).
- `signoff run --release` then judged both revisions at `4285e57` on the
  same build: `SIGNOFF PASS kakapo_iwu: 32 passed; not applicable:
  frozen, levels` (fault tests 10 of 10, record 21 of 21) and `SIGNOFF
  PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults`, with
  nothing open in `signoff/pending`. Release 1.4 is **signed off**.

`scripts/check_antennas` left no marker on A0 (1,026 s) or B0
(1,347 s). A probe copy of the A0 GDS with every `sg13g2_antennanp`
taken out failed it with 174 markers.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power (typical, workload, extracted) | goal at most 50.0 mW | 21.81 mW: clock network 9.86 | 21.81 mW | rel14 |
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.431 ns (`frm_ready` into `u_encap.frm_data[62]`) | +0.431 ns | rel14 |
| Hold at fast, both modes | margin +0.03 ns | func +0.073 ns, shift +0.073 ns (`u_reasm.crc_wdata[28]` into the CRC context SRAM) | func +0.059 ns, shift +0.059 ns (`lkp_req_mac[23]` from the east edge) | rel14 |
| Shift mode setup | 40 ns | +5.135 ns at slow | +5.135 ns at slow | rel14 |
| Skew | 0.5 ns (limit 0.6) | core_clk 0.352 ns, utp_clk 0.287 ns (`check_clocks`, sign-off parasitics) | core_clk 0.352 ns, utp_clk 0.287 ns | rel14 |
| Insertion delay | at most 3.0 ns | core_clk 2.474 ns, utp_clk 1.753 ns | the same | rel14 |
| Clock transition | 0.25 ns at every tree pin, three corners, both modes | worst 0.221 ns at slow, 0.178 ns at typical, 0.147 ns at fast (`core_clk_gate_13/CLK`); 0 of 17,437 pins over | the same | rel14 |
| Repair after routing | at most 1% of standard cells added, moved or resized | 179 of 48,896 (0.37%), then 17 (0.03%) |  | rel14 |
| Clock gate enables | margin +0.25 ns | worst +0.951 ns (`u_encap.u_gate_learn`), 695 timed | worst +0.947 ns | rel14 |
| B0 change | at most 4% of standard cells, spares aside |  | 75 of 49,073 (0.15%), all moved; 205 SRAM pin diodes added (diodes are outside the count); clock tree (4,743 cells) and spares unchanged | rel14 |
| Outline and utilization | frozen, at most 52% with spares | 50.32% at the floorplan, 50.82% with spares | same | rel14 |
| Routing | no overflow, no marker | 0 overflow; sign-off routing 6 of 6 items and antenna 1 of 1 | the same | rel14 |
| GDS antennas with the SRAMs' metal (own check) | the kit's limits, no marker | 0 markers of 31 rules | 0 markers | rel14 |
| Static IR drop | 2% per rail | 0.090% (1.07 mV) VDD, 0.113% (1.35 mV) VSS | 0.090% VDD, 0.110% (1.32 mV) VSS | rel14 |
| DRC | no marker | chain run: 3 of 3 items, 862 KLayout rules, no marker; release run: 3 of 3 items, the main deck of 590 rules, no marker | the same | rel14 |
| LVS | clean | 13 of 13 items (211,130 instances, 50,998 nets, 251 ports) | 13 of 13 items (211,249 instances) | rel14 |
| Clock-pin slew at typical | 150 ps, margin 135 ps | 121.73 ps, 0 of 8,019 pins over | 121.73 ps | rel14 |
| Hand-off views | models within 20 ps of flat timing | `views/a0`; within 1.4 ps at every port and corner | `views/b0` | rel14 |
| Scan | 8 chains, flush and capture | flush and capture pass (475,584 bits compared) | flush and capture pass | rel14 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% lines and branches | 27 of 30 and 20 of 20; 98.85% of lines, 98.44% of branches |  | rel14 |

## Release 1.3

Release 1.3 mends one fault of the UTOPIA selection order, with the
outline, macro placement, pins, flow and every 1.2 target kept
(`doc/spec.rst`, RTL freeze and PHY selection). When a start of cell on
the last word of a window came after another PHY had been enabled, the
late cell's first word was held and the cell resumed after that PHY's
cell, but the resume moved the round-robin turn back to the paused PHY.
The PHY served during the pause was then next in turn again, and a PHY
that waited could see N cells of others start before its own, against
the interface note's bound of N-1. The RTL freeze moves to `365a57e`:
the turn is a register of its own that only a new selection sets, so a
resume, and a selection that a resume overrides, leave it where it was
(interface note, Selection order). The fairness run's case
`late_start_behind_other_phy` fails on the RTL before the mend (PHY 2
selected after PHY 2, PHY 3 waited for 4 cells of other PHYs) and passes
now; the bench's PHY models keep the turn at a resume too.

How the release build was made (`runs/release13.rst`):

- Run rel13 is `make signoff` in a new clone at `365a57e` with an empty
  build folder (4 threads, 8 for routing), with the flow of release 1.2
  unchanged. A0 reached its GDS in 83 minutes and B0 was built on it by
  `eco/b0/eco.tcl`. Every own check passed on both revisions. Its two
  sign-off runs were stopped once their parasitics were written, since
  their `rebuilt` check fails until the views of the build are
  committed, so `make signoff` itself ended with an error from those two
  runs alone.
- The views of both revisions were committed from run rel13 (`b7065d2`),
  the record renewed with `--record` on the groups that carry recorded
  figures (`f803b4e`), and `signoff run --release` then judged both
  revisions on run rel13's build.

`signoff run --release` at `f803b4e` ended in `SIGNOFF PASS kakapo_iwu:
32 passed; not applicable: frozen, levels` and `SIGNOFF PASS
kakapo_iwu-b0: 32 passed; not applicable: levels, faults`, with the power
goal (21.71 mW for each), the project's 10 fault tests and the record
check (21 of 21) among them, and nothing open in `signoff/pending`. Every
own check passed on A0 and B0 in run rel13. Release 1.3 is **signed off**
(`runs/release13.rst`).

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power (typical, workload, extracted) | goal at most 50.0 mW | 21.71 mW: clock network 9.76 (4,651 cells; 1.2: 10.86), balance pads 0.88 (815) | 21.71 mW | rel13 |
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.348 ns (`frm_ready` into `u_encap.frm_data[62]`) | +0.348 ns | rel13 |
| Hold at fast, both modes | margin +0.03 ns | func +0.080 ns, shift +0.080 ns | func +0.065 ns, shift +0.065 ns (`lkp_req_mac[12]` from the east edge) | rel13 |
| Shift mode setup | 40 ns | +4.951 ns at slow | +4.951 ns at slow | rel13 |
| Skew before the repair after routing | 0.5 ns (limit 0.6) | core_clk 0.364 ns, utp_clk 0.291 ns (flow extraction at slow) |  | rel13 |
| Skew | 0.5 ns (limit 0.6) | core_clk 0.350 ns, utp_clk 0.292 ns (`check_clocks`, sign-off parasitics) | core_clk 0.351 ns, utp_clk 0.292 ns (`check_clocks`, sign-off parasitics) | rel13 |
| Insertion delay | at most 3.0 ns | core_clk 2.477 ns, utp_clk 1.766 ns | core_clk 2.479 ns, utp_clk 1.766 ns | rel13 |
| Clock transition | 0.25 ns at every tree pin, three corners, both modes | worst 0.199 ns at slow, 0.159 ns at typical, 0.133 ns at fast; 0 of 17,253 pins over (`check_clocks`) | the same, 0 of 17,253 pins over | rel13 |
| Repair after routing | at most 1% of standard cells added, moved or resized | 178 of 48,635 (0.37%), one clock net cut; then 36 (0.07%) |  | rel13 |
| Clock gate enables | margin +0.25 ns | worst +1.063 ns (`u_encap.u_gate_learn`), 695 gate enables timed, 81 spare gates passed over | worst +1.059 ns, 695 timed | rel13 |
| B0 change | at most 4% of standard cells, spares aside |  | 78 of 48,828 (0.16%), all moved, none added or resized; clock tree (4,651 cells) and spares (1,053 cells, 405 nets) unchanged | rel13 |
| Spare cells | at most 200 um apart, about 2% of the cells | 81 groups, 1,053 cells, 22,045 um2, nearest group at most 190.1 um away | unchanged | rel13 |
| Outline and utilization | frozen, at most 52% with spares | die 4294.08 x 1073.52 um, 50.32% at the floorplan, 50.82% with spares | same | rel13 |
| Routing | no overflow, no marker | 0 overflow; sign-off routing 6 of 6 items (0 opens of 50,022 nets, 0 shorts or rule violations) and antenna 1 of 1 | sign-off routing 6 of 6 items and antenna 1 of 1 | rel13 |
| Static IR drop | 2% per rail | 0.094% (1.13 mV) VDD, 0.117% (1.41 mV) VSS | 0.094% (1.13 mV) VDD, 0.116% (1.39 mV) VSS | rel13 |
| DRC | no marker | 3 of 3 items, the kit's main deck of 590 KLayout rules, no marker; with the extra rules (`--only drc`, 862 rules) no marker | 3 of 3 items, 590 rules, no marker; 862 rules, no marker | rel13 |
| LVS | clean | 13 of 13 items (208,566 instances, 50,753 nets, 251 ports); SRAMs as the kit's black boxes | 13 of 13 items (208,578 instances) | rel13 |
| Clock-pin slew at typical | 150 ps, margin 135 ps | 122.38 ps, 0 of 8,019 pins over (worst `u_buf.of_mem[13][9]`) | 122.38 ps, 0 of 8,019 pins over | rel13 |
| Hand-off views | LEF, Liberty at 3 corners; models within 20 ps of flat timing | `views/a0`; models within 1.3 ps of flat timing at every port and corner (`check_models`) | `views/b0`; models within 1.3 ps | rel13 |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 982 flops, one lockup latch, 162 spare registers off the chains; flush and capture pass (475,584 bits compared) | flush and capture pass on the B0 netlist | rel13 |
| Cell rate, fairness, `VC_CLOSE`, bubbles, lookup latency | 27 cycles, N-1 cells, 10,100 cycles, 0, 5 cycles | 27, 3, 2,618, 0, 4 |  | bench `+test=workload` and the others |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 at the release (28 of 30 with the scan run) |  | rel13 |
| Coverage | 90% lines and branches | 98.85% of lines, 98.44% of branches |  | rel13 |

## Release 1.2

Release 1.2 mends four faults seen at the ports, readies the base layers
for metal-only changes and holds the clock tree to a transition limit,
with the outline, macro placement, pins and every 1.1 target kept
(`doc/spec.rst`, RTL freeze, Spare cells and Clock transition limit;
`doc/design_review.rst`, Findings on the tapeout base plan and Review of
the tapeout base flow).

The RTL freeze moves to `75291b3`. Each mend has a bench case that fails
on the RTL before it (`doc/verification.rst`):

- A `MAC_AGE` no longer than an aging visit (1 to 5 without lookups, 1
  to 7 with one every cycle) kept the table engine on aging, so a table
  request was never answered. After an aging visit a waiting table
  operation now goes first, and `VC_CLOSE` replies within 16,100 cycles
  at such values (10,100 at 0 and from 1,024 up).
- `REASM_TIMEOUT` 0xFFFF never dropped an abandoned frame, and values
  near it could miss the drop, since the 16-bit tick and stamp wrapped.
  Both are 17 bits now (`make long-timeout`, a 71 ms run outside the
  sign-off bench).
- A UTOPIA reset on a cell's last word committed a good cell as a parity
  error. The input register's flags now take the logic reset.
- A start of cell on the 26th or 27th word of an enable window lost the
  new cell. The block now selects that PHY again, at once or after the
  cell of a PHY that it had already enabled, and the PHY resumes the
  cell, as UTOPIA Level 2 allows.

The interface note also states thirteen outcomes that it had left open
(the encapsulation length without the FCS, `MAC_WRITE`, `MAC_READ`,
`MAC_DELETE` and `MAC_FLUSH` details, the order of the `VC_OPEN`
refusals, the first start of cell after selection, `rx_en`, a runt's
parity, reset release per port, unused bits, the slots of a sent frame,
when a learned address is found, and VC word 4), and the review table's
row 11 now says that the crossings keep their 8.51 ns bounds in `shift`.

The base layers and the clock tree:

- Spare cells: 81 groups of 13 cells (two scan registers and their clock
  gate, nand, nor, and-or, mux, inverter, buffer and three ties), fixed
  before global placement on a 190 x 175 um grid and in the south row's
  gaps, 22,045 um2 and 2.0% of the standard cells, reported apart from the
  design's figures. Every spare is named `spare_`, its inputs are tied
  low, and the gate's enable comes from the first register, which reset
  holds at 0, so the registers are clocked for the timer and draw no clock
  power. They stay off the scan chains. Each routed database has a spare
  list beside it (`final_spares.txt`).
- Clock transition limit: 0.25 ns at every pin of both trees at every
  corner and in both modes (`set_max_transition -clock_path` in
  `flow/sdc/environment.sdc`). Each clock pin drives a `sg13g2_buf_16`,
  every gate copy and branch buffer drives a `sg13g2_buf_4` that drives
  its leaves, the SRAM clock pins are leaves of their own, and each stage
  from the tree to the repair after routing reads and mends the tree's
  slews. A cut's new buffer stands half way along the line from the
  driver to its loads, or at the nearest point on it clear of macros.
  `check_clocks` reads every tree pin at three corners in both modes with
  the sign-off parasitics, and `make signoff` fails where one is over.
- The balance stage's target drops with each round's latest sink, and the
  route stage routes a clock net again when its global route runs far
  beyond its box.
- Decap cells fill the rows after routing (`runs/decap_fill.rst`).
- `iwu_rx` writes its pointers' next state out in place of a function, so
  no net name carries the checkout's path.
- The bench's scan run catches the clock gate's test enable stuck at 0
  (mutant 5).

How the release build was made (`runs/release12.rst`):

- Run rel12 is `make signoff` in a new clone at `cd8a43f` with an empty
  build folder (4 threads, 8 for routing). A0 reached its GDS in 86
  minutes and B0 was built on it. Every own check passed on both
  revisions. Its two sign-off runs were stopped in DRC, since their
  `rebuilt` check fails until the views of the build are committed, and
  the release runs below repeat every check on the same build.
- The views of both revisions were committed from run rel12
  (`eb87c2f`), the record renewed with `--record` on the groups that
  carry recorded figures (`bb4c4c3`), and `signoff run --release` then
  judged both revisions on run rel12's build.

`signoff run --release` ended in `SIGNOFF PASS kakapo_iwu: 32 passed;
not applicable: frozen, levels` (at `d7d043b`) and `SIGNOFF PASS
kakapo_iwu-b0: 32 passed; not applicable: levels, faults` (at
`bb4c4c3`), with the power goal (22.691 and 22.688 mW), the project's 10
fault tests and the record check (21 of 21) among them, and nothing open
in `signoff/pending`. The first A0 release run failed one fault test: on
this layout the `slow_lookup_port` fault (delay cells in place of the
three buffers behind `lkp_req_ready`) left +0.628 ns at the B0 budget, so
`b0_budgets` still passed. `d7d043b` adds four delay cells behind the
flop, the budget check then reads -1.584 ns and fails, and the A0 release
run was repeated with it. Every own check passed on A0 and B0 in run
rel12. Release 1.2 is **signed off** (`runs/release12.rst`).

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power (typical, workload, extracted) | goal at most 50.0 mW | 22.69 mW: clock network 10.86 (1.1: 9.14), 6,960 clock cells | 22.69 mW | rel12 |
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.380 ns | +0.380 ns | rel12 |
| Hold at fast, both modes | margin +0.03 ns | func +0.082 ns, shift +0.082 ns | func +0.056 ns, shift +0.056 ns (`lkp_req_mac[21]` from the east edge) | rel12 |
| Shift mode setup | 40 ns | +5.055 ns at slow | +5.055 ns at slow | rel12 |
| Skew before the repair after routing | 0.5 ns (limit 0.6) | core_clk 0.335 ns, utp_clk 0.247 ns (flow extraction at slow) |  | rel12 |
| Skew | 0.5 ns (limit 0.6) | core_clk 0.337 ns, utp_clk 0.251 ns (`check_clocks`, sign-off parasitics) | core_clk 0.337 ns, utp_clk 0.251 ns (`check_clocks`, sign-off parasitics) | rel12 |
| Insertion delay | at most 3.0 ns | core_clk 2.539 ns, utp_clk 1.683 ns | core_clk 2.539 ns, utp_clk 1.683 ns | rel12 |
| Clock transition | 0.25 ns at every tree pin, three corners, both modes | worst 0.214 ns at slow, 0.147 ns at typical, 0.123 ns at fast; 0 of 21,861 pins over (`check_clocks`) | the same, 0 of 21,861 pins over | rel12 |
| Repair after routing | at most 1% of standard cells added, moved or resized | 222 of 51,386 (0.43%), then 9 (0.02%); no clock mend |  | rel12 |
| Clock gate enables | margin +0.25 ns | worst +0.380 ns (`core_clk_gate_72`), 696 gate copies timed, 81 spare gates passed over | worst +0.380 ns, 696 gate copies timed | rel12 |
| B0 change | at most 4% of standard cells, spares aside |  | 100 of 51,581 (0.19%), all moved, none added or resized; clock tree (6,960 cells) and spares (1,053 cells, 405 nets) unchanged | rel12 |
| Spare cells | at most 200 um apart, about 2% of the cells | 81 groups, 1,053 cells, 22,045 um2, nearest group at most 190.1 um away | unchanged | rel12 |
| Outline and utilization | frozen, at most 52% with spares | die 4294.08 x 1073.52 um, 50.37% at the floorplan, 50.87% with spares | same | rel12 |
| Routing | no overflow, no marker | 0 overflow; sign-off routing 6 of 6 items (0 opens, shorts or rule violations) and antenna 1 of 1 | sign-off routing 6 of 6 items and antenna 1 of 1 | rel12 |
| Static IR drop | 2% per rail | 0.127% (1.52 mV) VDD, 0.069% (0.83 mV) VSS | 0.127% (1.52 mV) VDD, 0.069% (0.83 mV) VSS | rel12 |
| DRC | no marker | 3 of 3 items, 590 KLayout rules, no marker | 3 of 3 items, 590 KLayout rules, no marker | rel12 |
| LVS | clean | 13 of 13 items (209,128 instances, 53,506 nets, 251 ports); SRAMs as the kit's black boxes | 13 of 13 items (209,139 instances) | rel12 |
| Clock-pin slew at typical | 150 ps, margin 135 ps | 131.5 ps, 0 of 8,017 pins over (worst `u_buf.of_mem[15][1]`) | 131.5 ps, 0 of 8,017 pins over | rel12 |
| Hand-off views | LEF, Liberty at 3 corners; models within 20 ps of flat timing | `views/a0`; models within 1.2 ps of flat timing at every port and corner (`check_models`) | `views/b0`; models within 1.2 ps | rel12 |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 981 or 982 flops, one lockup latch, 162 spare registers off the chains; flush and capture pass (475,456 bits compared) | flush and capture pass on the B0 netlist | rel12 |
| Cell rate, fairness, `VC_CLOSE`, bubbles, lookup latency | 27 cycles, N-1 cells, 10,100 cycles, 0, 5 cycles | 27, 3, 2,618, 0, 4 |  | bench `+test=workload` and the others |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 (28 of 30 with the scan run) |  | rel12 |
| Coverage | 90% lines and branches | 98.85% of lines, 98.44% of branches |  | rel12 |

## Release 1.1

Release 1.1 recovers power by clock gating, with the function, outline,
pins and every other target of 1.0 kept. The RTL is frozen again at
`f8e9c8c`, for the power report of 1.0 (63.0 mW at typical on the
workload against the 50.0 mW goal of the locked limits). Every
`core_clk` register group that has a load condition of its own is
written through `iwu_clock_gate`, 5,844 of the 6,502 `core_clk` flops,
and the locked bench and its cases pass unchanged. The tree stage puts
each gate one level above the leaves, in the place of a branch buffer,
so no level is added, and the balance stage balances the trees before
routing with clock capacitance fitted to extraction and the root buffer
moved below the gap that the north trunk crosses (`doc/spec.rst`, Clock
gating and Clock tree; `runs/clock_balance.rst`,
`runs/power_recovery.rst`).

How the release build was made (`runs/release11.rst`):

- Run release11 is a clean `make gds` in a new clone at `ed42a75`: the
  RTL of `f8e9c8c` with the tree stage's SRAM leaves as `sg13g2_buf_8`
  (`a51da3d`), which took the worst clock-pin slew from 178.84 ps (run
  gating2) to 119.5 ps. Its sign-off record run failed setup on one
  endpoint, `scan_in[1]` into a `utp_clk` flop (-6.084 ns at slow): an
  antenna diode that the global-route stage put on the chain's first net
  sent the SDC's scan port clock walk to `core_clk`. Its repair after
  routing also let legalization move 475 routed cells.
- `9ae918e` makes the walk pass over antenna diodes, and `1b06c4e` locks
  every cell that the repair did not add or resize during its
  legalization.
- Run release11b is run release11's database up to detailed routing, with
  every stage after it (the report of the routed database, both repair
  rounds, the final report and the GDS) rerun with the Makefile's commands
  at `1b06c4e`.
- Run release11d is `make signoff` in a new clone at `7fdda17` with an
  empty build folder (4 threads, 8 for routing; 307 minutes on 15 cores,
  with both revisions' DRC side by side). It rebuilt run release11b: the A0 and B0
  `final.def` and `final.v` are the same files apart from the clone's path,
  which Yosys writes into two net names in `iwu_rx`; the GDS of each
  revision has the same geometry (`strmcmp -np`, only the net-name
  properties differ); and the rebuilt LEF and Liberty of A0 and B0 are
  byte for byte the committed `views/a0` and `views/b0`. Its sign-off runs
  ended in SIGNOFF PASS for both revisions, with the record check of
  `runs/signoff.csv` (21 of 21), and every own check passed.
- The views of both revisions were committed from run release11b
  (`39275b4`), the record renewed with `--record` on the checks that carry
  recorded figures (`61a56f3`), and then `signoff run --release` judged
  both revisions, with the project's own checks beside it.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power (typical, workload, extracted) | goal at most 50.0 mW | 20.90 mW: clock network 9.14, flops 5.05, logic 1.21, SRAMs 5.49 (1.0: 63.0) | 20.89 mW | release11b |
| Flops behind clock gates | 70% of `core_clk` flops | 5,844 of 6,502 (89.9%) behind 148 gates, copied to 625; 7,077 of 7,825 flops in all | same netlist | release11b |
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.352 ns | +0.352 ns | release11b |
| Hold at fast, both modes | margin +0.03 ns | func +0.080 ns, shift +0.080 ns | +0.080 ns | release11b |
| Shift mode setup | 40 ns | +5.056 ns at slow | +5.056 ns | release11b |
| Skew before the repair after routing | 0.5 ns (limit 0.6) | core_clk 0.428 ns, utp_clk 0.431 ns (extracted detailed-routed database) |  | release11 (same database) |
| Skew | 0.5 ns (limit 0.6) | core_clk 0.398 ns, utp_clk 0.397 ns (`check_clocks`, sign-off parasitics) | core_clk 0.402 ns, utp_clk 0.397 ns (`check_clocks`, sign-off parasitics) | release11b |
| Insertion delay | at most 3.0 ns | core_clk 2.767 ns, utp_clk 1.796 ns | core_clk 2.767 ns, utp_clk 1.796 ns | release11b |
| Repair after routing | at most 1% of standard cells added, moved or resized | 192 of 51,243 (0.37%): 16 clock pads, 14 buffers on long or slow nets, 89 hold buffers, 10 diodes, 63 resized, none moved |  | release11b |
| Clock gate enables, ten worst at slow | margin +0.25 ns | worst +1.097 ns (`u_cfg.u_gate_reply_word2`), all 696 gate copies timed | worst +1.097 ns, all 696 gate copies timed | release11b |
| Clock-pin slew | 150 ps at typical, margin 135 ps | 119.54 ps, 0 of 7,826 pins over (worst `u_mac.g_lq_entry[2].mac[41]`); SRAM clock pins 88.5 ps (own probe, flow extraction) | 119.54 ps, 0 of 7,826 pins over | release11b |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns (B0 4.26 ns) | met in sign-off; B0 budgets on the A0 all met (`b0_budgets`) | frame in +0.483 / +0.271 ns, lookup in +2.101 / +0.097 ns, lookup out +2.176 / +0.188 ns (setup / hold, flow extraction) | release11b |
| B0 change | at most 4% of standard cells |  | 94 of 51,182 (0.18%): 95 cells moved, one of them a diode, none added or resized; 154 nets rerouted | release11b |
| Routing | no overflow, no marker | 0 overflow; sign-off routing 6 of 6 items (0 opens, shorts or rule violations) and antenna 1 of 1 | sign-off routing 6 of 6 items and antenna 1 of 1 | release11b |
| Outline | frozen | die 4294.08 x 1073.52 um, 50.29% at the floorplan | same | release11b |
| Cells after routing |  | 51,182 standard cells and 61 antenna diodes, cell area 917,491 um2 |  | release11b |
| Static IR drop | 2% per rail | 0.132% (1.58 mV) VDD, 0.126% (1.51 mV) VSS | 0.132% (1.59 mV) VDD, 0.126% (1.51 mV) VSS | release11b |
| DRC | no marker | 3 of 3 items, 590 KLayout rules, no marker | 3 of 3 items, 590 KLayout rules, no marker | release11b |
| LVS | clean | 13 of 13 items (198,185 instances, 52,054 nets, 251 ports); SRAMs as the kit's black boxes | 13 of 13 items (198,187 instances) | release11b |
| Hand-off views | LEF, Liberty at 3 corners; models within 20 ps of flat timing | `views/a0`, rebuilt 4 of 4; models within 1.0 ps of flat timing at every port and corner (`check_models`) | `views/b0`, rebuilt 4 of 4; models within 1.0 ps | release11b |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 978 or 979 flops, one lockup latch; flush and capture simulations pass (473,632 bits compared) | flush and capture pass on the B0 netlist | release11b |
| Cell rate, fairness, `VC_CLOSE`, bubbles, lookup latency | 27 cycles, N-1 cells, 10,100 cycles, 0, 5 cycles | 27, 3, 2,618, 0, 4 (locked bench, unchanged) |  | bench `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 |  | release11b |
| Coverage | 90% lines and branches | 98.82% of lines, 98.38% of branches |  | release11b |

`signoff run --release` ended in `SIGNOFF PASS kakapo_iwu: 32 passed;
not applicable: frozen, levels` and `SIGNOFF PASS kakapo_iwu-b0: 32
passed; not applicable: levels, faults`, with the power goal (20.897 and
20.894 mW), the 9 fault tests of the project's own checks and the record
check (21 of 21) among them, and nothing open in `signoff/pending`. Every
own check passed on A0 and B0: the timing models against flat timing at
three corners (within 1.0 ps), the four-state reset, the floorplan, the
clocks (skew, insertion and gate enables), TopMetal2, scan shift and
capture, the B0 budgets on A0, and B0's change check (0.18%). Release 1.1
is **signed off** (`runs/release11.rst`). `make signoff` from a clean
checkout of `7fdda17` (run release11d) rebuilt the same design and
repeated the sign-off of both revisions; the later commits change only
records and documents.

## Known weaknesses and open items

- Release 1.4 was judged on run rel14's build, `make gds` and `make b0`
  in a new clone with an empty build folder, whose first stages came from
  an earlier start of the same clone on the same files. The two chains
  of `make signoff` ran on that build, but `make signoff` itself, which
  first rebuilds everything from nothing in `build/signoff/`, was not
  run from a clean checkout of a 1.4 commit, so the rebuild of the same
  files from another folder is shown for 1.1 (run release11d) only.
- The SRAM pin diodes do not all stand beside their pins. The pin edges
  are crowded with the read flops, the tie cells of the SRAMs' test
  inputs and four diodes for each data bit, so on the final A0 the
  nearest diode on an SRAM input's net stands 28.4 um away at the median
  and 71.0 um at most (76 of 3,340 inputs beyond the 50 um reach), and on
  a cell input on an SRAM output 8.0 um at the median and 42.1 um at most
  (run rel14). Each later stage adds a diode for a pin without one
  within reach, and the legalizer puts it no nearer, so about 1,000 of
  A0's 5,023 SRAM pin diodes, and the 205 that the B0 ECO added, stand
  by pins that already had one further off. The GDS check passes on both
  revisions, which holds the layout to the limits whatever the distance;
  a guard that follows its own diode, and room kept for the diodes at the
  pin edges, would need about 4,000.
- `scripts/check_antennas` gives each marker as a gate polygon, not as a
  net, and takes 17 to 23 minutes on the block at 4 threads, so it has no
  fault test in the sign-off configuration; its bad input is the
  200 um wire of its cases, and on the block a probe copy of A0 without
  its diodes. The kit's deck itself passes nets that this reading fails,
  and `signoff`'s antenna item is the kit's.
- The balance stage's padding follows its slew cuts. Each cut of an
  upper net over 0.22 ns on the global routes makes the sinks behind it
  later, and the other leaf groups are padded up to them: run rel12 cut
  seven north-tree nets and padded 3,077 leaf groups (1.83 mW), run rel13
  cut two nets and padded 815 (0.88 mW). A cut that kept the net's two
  halves at the same depth would need far fewer.
- In run rel13 the router sent one south-tree clock net,
  `clknet_4_5_0_core_clk_south_net`, 2,066 um round an 869 um box, and
  routing it again gave the same length. It read 0.294 ns on the balance
  stage's last global route and 0.384 ns after detailed routing, and the
  repair after routing cut it. Its driver stands south of bank 3 at
  (1242, 431) um, and the load that sets the box's west end is the gate
  copy `core_clk_gate_13`, 18 um west of bank 3's west edge at (718,
  665) um, so the shortest path turns round the bank's south-west corner.
  What made the route 1,200 um longer than that was not found: the
  congestion map was not read.
- The `utp_clk` leaf that spans the middle row is split, and the split's
  feed runs round bank 3 (review row R4). In trial run base12e that net
  read 0.349 ns on a global route with no point clear of macros on its
  line, so the balance stage left it. In run rel12 it was under the
  limit at every stage. In run rel13 the pin net read 0.349 ns on the
  balance stage's first global route and was cut at (470, 789) um. The
  repair after routing mends such a net where it stays over 0.23 ns.
- A spare group takes `utp_clk` west of bank 3 and `core_clk` east of it,
  but the domains overlap, so a register fix in channel B's west part
  finds a spare register of the other clock first (review row R5). A
  metal-only change can move the spare gate's clock pin to the other
  clock.
- The setup repair after routing aims at +0.25 ns on the flow's
  extraction. The flow's constraints leave `scan_en` free, so it also
  works on paths into the scan enables, which sign-off holds constant.
- Two mutants survive the default draw (28 of 30 and 20 of 20 with the
  scan run; 27 of 30 at a release, which counts `design.json`'s runs
  only). The idle state's case of `config_used` changes only a reply's
  latency and the cell gap of an operation, and `cnt_oversize` without
  its reset needs a reset shorter than the minimum (Kakapo-IWU
  verification, Mutants).
- The long reassembly timeout run (`make long-timeout`) checks the drop
  at 0xFFFE and 0xFFFF only with the block idle, and its reads before and
  after the drop rest on offsets of about 85 to 115 cycles, so a drop one
  tick early is not caught. It runs outside the sign-off bench because of
  its length, so no sign-off fault test covers it; it failed on the RTL
  before the mend.
- The `VC_CLOSE` bound of 16,100 cycles at a `MAC_AGE` below 1,024 is
  derived, not measured at its worst: no case combines queued frames with
  a small `MAC_AGE`, the bench holds every `VC_CLOSE` to the 10,100 of
  the other values, and flushes under a lookup in every cycle run at
  `MAC_AGE` 7 only.
- The resume after a late start of cell waits for FIFO room when another
  PHY's cell came between, and no case fills the FIFO at that moment.
- Scan capture cannot find a wrong test enable on the gate of a counter
  that steps only when enabled, since the open gate loads the same value;
  the capture fault uses a skid-word gate for that reason.
- The timing models leave out the SDC's 5% derates, so a chip timed with
  them must keep the margins that `doc/integration.rst` gives per port.
  Those margins are release 1.1's figures and were not measured again on
  the 1.2 or 1.3 databases.
- The release runs' DRC ran the kit's main deck (590 KLayout rules),
  since `signoff` leaves the kit's extra rules out of a release of over
  10,000 cells. The chain runs on run rel14's build, without
  `--release`, ran them too, 862 rules, and left no marker on A0 or B0 (the DRC
  group took 3,853 s on A0 and 4,018 s on B0). On run rel13's build `signoff run --only
  drc` ran them once, 862 rules, no marker. They were not run on the 1.2
  layout. Density is not checked.
- PHYs that take turns on the UTOPIA port get one cell every 28 cycles,
  because each change of PHY costs a selection cycle, and learning and
  aging wait while lookups take every cycle, as in 1.0.

## Tools

The flow needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. The sign-off command `signoff` is needed too: it
is the project's sign-off, and only its `SIGNOFF PASS` counts as signed
off.

## Test

```
make test
```

runs the lock, design, bench, coverage and mutant checks of `signoff`, the
four-state reset simulation, the testbench's long reassembly timeout run
(`scripts/long_timeout.sh`), the GDS antenna check on its three small
layouts (`tests/antenna`), and the flow through global and detailed
placement with its floorplan check and `signoff run --early`. CI runs the
same command from `.ci/run`.

Other targets: `make synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`,
`regions`, `global`, `chains`, `place`, `cts`, `balance`, `grt`, `route`,
`drt`, `gds` (one database each under `build/kakapo_iwu/`), `make
check-floorplan`, `check-clocks`, `check-tm2`, `check-antennas`,
`scan-shift`, `scan-capture`, `check-models` and `b0-budgets` to run one of the
project's own checks on the files of a
build (`BUILD=...`), `make views` to write the hand-off views of a routed
build (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each
mode; about 6 minutes, see `doc/integration.rst`), `make b0` to build the
B0 revision from the routed A0 into `build/kakapo_iwu_b0/` (about 12
minutes; `B0_START` names another A0 folder), `make views-b0` for B0's
views, `make signoff-b0` to run the B0 sign-off and the own checks on
that build, `make correlation` to compare the setup slack of the worst
endpoints and of the one-cycle loops at placement, global route and
detailed route, `make cases` to regenerate the bench's inputs from the
reference model, and `make signoff`, which rebuilds the design from a
clean checkout to GDS and runs the full sign-off and the project's own
checks (clock skew, insertion and gate enables, TopMetal2, GDS
antennas, scan shift and capture, timing models against flat timing,
four-state reset, long reassembly timeout, floorplan, B0 budgets) on A0,
and builds B0 on that A0 with its views and runs its sign-off and checks
beside them. It takes about four hours at 4 threads (8 for routing):
on run rel14's build the two chains alone took two hours, an hour of it
in DRC with the kit's extra rules. It runs outside CI. The command runs with make's command-line variables and
`MAKEFLAGS` cleared, so that the fault tests' own `make` targets read the
files of each fault's build. `runs/signoff.csv` is written by `signoff run ... --record` for both
revisions and holds the figures that the next run is compared with.

## Documents

- `doc/spec.rst`: the plan, with clocks, resets, floorplan and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, tables and packets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench, what it covers and what was not
  run.
- `doc/integration.rst`: notes for chip integration, for A0 and B0.
- `views/a0/`, `views/b0/`: the abstract and timing models of each
  revision, generated by `make views` and `make views-b0` and compared
  with each new build by the sign-off's `rebuilt` check.
- `runs/`: the runs table and a record of each run that decided something.
