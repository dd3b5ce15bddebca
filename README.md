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

<img src="runs/closure_final.png" width="640" alt="Routed A0 layout">

Routed A0 (run closure): three macro rows with channel A between the
north and middle rows and channel B below, UTOPIA at the north-west, and
configuration, frame output and lookup on the south edge. B0 moves the
lookup pins to the east edge (`runs/b0_eco_east.png`, run b0_eco).

## Status

The RTL is frozen at commit `1de6bc5`, with `RX_FIFO_CELLS` = 3. It was
first frozen at commit `537e5c4` with the outline, which stays: die
4294.08 x 1073.52 um (4.6098 mm2), core 4255.68 x 1035.72 um, 51.86% at
the floorplan. The RTL then changed for two review findings (run
rtl_fairness): PHYs are served round robin (`e3b8dff`), so one busy PHY
no longer holds off the others, and `VC_CLOSE` gets table cycles from a
lookup stream that takes every cycle (`1de6bc5`), so its time is bounded.

The A0 of the frozen RTL was rebuilt with the closure flow (run closure;
flow of commit `022ba18`, views and checks at `76ccee5`) and judged by
the whole sign-off run and the own checks. The run ended in `SIGNOFF FAIL kakapo_iwu: 28
passed; failed: slack, clocks, faults; not applicable: frozen, levels,
record`, so the A0 of the frozen RTL is **not signed off**. The three
misses stand in `signoff/pending` with their figures: setup -0.012 ns at
one write-data register, a clock-pin slew of 405 ps at 15 UTOPIA
synchronizer flops, and a planted clock fault that added too little
delay on the new tree. Every own check passed on the same build. The A0
of the first freeze was signed off in run first_full_pass.

The closure flow fixes at their causes the misses that run run4 mended
late. The CRC-32 and aligner loops are held in placement regions and meet
setup before any repair after routing (+1.159 ns and +0.246 ns, where
run4 read -4.373 and -0.075 ns). Every SRAM read flop stands at its pin.
Layer capacitance is fitted to extraction, and the tree stage repairs on
global routes, so global route now reads the loops within 0.16 ns of
detailed routing. The scan lockup latch stands by its UTOPIA flop. The
clock tree of this placement is the open problem: after routing it
spreads over 0.657 ns before the balance pads it (run closure).

The B0 revision is built by `make b0` as a script on the routed A0 and
judged by its own configuration (run b0_closure, on the closure A0). The ECO moved 89 of 58,377 standard cells
(0.15%) and added or resized none, and `check_eco` and the frozen check
passed. The run ended in `SIGNOFF FAIL kakapo_iwu-b0: 28 passed; failed:
slack, clocks`, the same two misses as the A0 that it starts from, so B0
is **not signed off** either. The own checks passed on the B0 build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (func) | 8.51 ns, margin +0.25 ns | -0.012 ns at slow in sign-off, 1 of 16,556 endpoints (listed); loops see below | closure |
| Hold at fast, both modes | 50 ps uncertainty, margin +0.03 ns | func +0.049 ns, shift +0.049 ns | closure |
| Shift mode setup and hold | 40 ns | setup +4.096 ns at slow, hold +0.049 ns at fast | closure |
| Loops before the repair after routing | meet setup | CRC-32 +1.159 ns, aligner +0.246 ns | closure |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns (B0 4.26 ns) | met; the frame port is held to 4.43 ns in A0 too, and the B0 budgets on the routed A0 are met (`b0_budgets: all met`) | closure |
| B0 budgets on the B0 layout | frm 4.43 ns, lkp 4.26 ns on the east edge | lookup inputs +2.171 ns setup, +0.093 ns hold; outputs +2.431 ns, +0.215 ns; frame inputs +0.210 ns, +0.105 ns | b0_closure |
| B0 change | at most 4% of standard cells | 89 moved of 58,377 (0.15%), 0 added or resized, 207 nets rerouted; registers, SRAMs and clock tree unchanged | b0_closure |
| Skew | 0.6 ns per domain | core_clk 0.405 ns, utp_clk 0.370 ns (`check_clocks`, sign-off slow parasitics) | closure |
| Insertion delay | at most 3.0 ns | core_clk 2.807 ns, utp_clk 1.622 ns | closure |
| Clock-pin slew | 150 ps at typical, margin 135 ps | 405 ps at 15 UTOPIA synchronizer flops (listed), 133 ps or less at the other 7,799 pins | closure |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, 0 antenna faults | closure |
| Layers | signals Metal1 to Metal5, TopMetal2 empty | as set; no TopMetal2 shape in the GDS (`check_tm2`) | closure |
| Cells (logic, buffers and ties aside) | about 32,000 planned | 35,933 at `RX_FIFO_CELLS` = 3 | rtl_fairness |
| Outline | frozen | die 4294.08 x 1073.52 um (`die_area_um2` goal 4,609,781) | closure |
| Cell area after routing | | 978,459 um2 of cells, 59% with the SRAMs | closure |
| Static IR drop | 2% per rail | 0.21% (2.53 mV) at 63.6 mW | closure |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | closure |
| LVS | clean | 13 of 13 items; SRAMs as the kit's black boxes | closure |
| Cell rate | 27 UTOPIA cycles per cell | 27 (`FIGURE rx_cycles_per_cell`) | bench `+test=workload` |
| PHY fairness | at most N-1 cells of others with N enabled PHYs | 3 with four busy PHYs (`FIGURE phy_wait_cells`) | bench `+test=fairness` |
| `VC_CLOSE` time | at most 10,100 core cycles | 2,618 in the workload, 3,607 with a lookup in every cycle (`FIGURE vc_close_cycles`) | bench `+test=workload`, `+test=mac` |
| Bubbles inside a frame | 0 | 0 (`FIGURE tx_bubbles`) | bench `+test=workload` |
| Lookup latency | at most 5 cycles | 4 (`FIGURE lkp_latency_cycles`), B0 netlist 4 | bench `+test=workload`, b0_closure |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 976 or 977 flops, one lockup latch; all 8 flush on the final netlist | closure |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 | rtl_fairness |
| Coverage | 90% lines and branches | 98.73% of lines, 98.16% of branches | rtl_fairness |

Known weaknesses and open items:

- The closure build misses the margins asked for at the final layout:
  setup in func at slow ends at -0.01 ns in the flow's view (margin
  +0.25 ns), and the repair after routing still buffers 180 long nets,
  adds 99 hold buffers and pads 1,225 clock leaf groups (run closure).
- After routing the core_clk tree of the closure placement spreads over
  0.657 ns at slow, against the 0.306 ns that the balance stage's global
  route estimate read, so most of the clock balance is done after routing.
- Placement reads the CRC-32 loop 0.48 ns better than detailed routing,
  and the write-data registers 1.5 to 1.8 ns better; global route is
  within 0.16 and 0.35 ns.
- PHYs that take turns on the UTOPIA port get one cell every 28 cycles,
  because each change of PHY costs a selection cycle. With N enabled
  PHYs a PHY waits for at most N-1 cells of others. One busy PHY gets
  the full 27 cycles per cell.
- Learning and aging wait while lookups take every cycle, outside a
  configuration request. Learning requests beyond the queue of four are
  dropped and counted.
- `VC_CLOSE` replies within 10,100 core cycles at any lookup rate, not
  counting cycles in which `frm_ready` holds back a beat. The bound needs
  `MAC_AGE` 0 or at least 1,024. Below 10 aging can keep the table busy
  and a flush may never end.
- The timing models leave out the SDC's 5% derates, so they are
  optimistic at the ports by up to 0.285 ns of setup and 0.175 ns of hold
  (run views_a0). B0's views are not made yet.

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
four-state reset simulation, and the flow through global and detailed
placement with its floorplan check and `signoff run --early`. CI runs the
same command from `.ci/run`.

Other targets: `make synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`,
`global`, `chains`, `place`, `cts`, `grt`, `route`, `drt`, `gds` (one
database each under `build/kakapo_iwu/`), `make check-floorplan`,
`check-clocks`, `check-tm2`, `scan-shift` and `b0-budgets` to run one of
the project's own checks on the files of a build (`BUILD=...`), `make
views` to write the hand-off views of a routed build (GDS, LEF, Liberty at
three corners, netlists, SPEF, SDC of each mode; about 6 minutes, see
`doc/integration.rst`), `make b0` to build the B0 revision from the routed A0 into
`build/kakapo_iwu_b0/` (about 12 minutes; `B0_START` names another A0
folder), `make signoff-b0` to run the B0 sign-off and the own checks on
that build, `make correlation` to compare the setup slack of
the worst endpoints and of the one-cycle loops at placement, global route
and detailed route, `make cases` to regenerate the bench's inputs from
the reference model, and `make signoff`, which rebuilds the design from a
clean checkout to GDS and runs
the full sign-off and the project's own checks (clock skew and
insertion, clock slew, TopMetal2, scan shift, four-state reset,
floorplan, B0 budgets) on A0, and builds B0 on that A0 and runs its
sign-off and checks beside them. It takes about two and a half hours at
4 threads (8 for routing) and runs outside CI. `runs/signoff.csv` is written by `signoff run
signoff/kakapo_iwu.toml --record` and holds the figures that the next
run is compared with.

## Documents

- `doc/spec.rst`: the plan, with clocks, resets, floorplan and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, tables and packets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench and what it covers.
- `doc/integration.rst`: notes for chip integration, for A0 and B0.
- `views/a0/`: the A0 abstract and timing models, generated by `make
  views` and compared with each new build by the sign-off's `rebuilt`
  check.
- `runs/`: the runs table and a record of each run that decided something.
