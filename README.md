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

<img src="runs/release_a0.png" width="640" alt="Routed A0 layout">

Routed A0 (run release): three macro rows with channel A between the
north and middle rows and channel B below, UTOPIA at the north-west, and
configuration, frame output and lookup on the south edge.

<img src="runs/release_b0_east.png" width="640" alt="East end of the routed B0 layout">

East end of the routed B0 (run release): way 0 of the MAC table at the
bottom, and the 60 lookup pins on the east edge just north of it, which
B0 moves there from the south edge.

## Release 1.0

Release 1.0 is the frozen RTL with the flow and views of commit
`d86824c`, signed off in run release. At that commit's build
`make signoff` ended in `SIGNOFF PASS kakapo_iwu: 31 passed; not
applicable: frozen, levels, record` and `SIGNOFF PASS kakapo_iwu-b0: 31
passed; not applicable: levels, faults, record`, and every own check
passed on both revisions. Both revisions are **signed off**, at the
frozen outline, with the margins of the specification met: setup
+0.294 ns at slow (margin +0.25 ns), hold +0.075 ns at fast (margin
+0.03 ns), clock-pin slew 112 ps at typical (margin 135 ps). The list of
pending items is empty. With the run's record committed (`2667937`),
`signoff run --release` on both configurations ended in `SIGNOFF PASS
kakapo_iwu: 32 passed; not applicable: frozen, levels` and `SIGNOFF PASS
kakapo_iwu-b0: 32 passed; not applicable: levels, faults`, the record
check (21 figures within 2%) included. Release 1.0 is the commit that
carries this README. Its design, flow, constraints, views, sign-off
configurations and record are those of `2667937`, at which the sign-off
runs were made; the commits after it change only this README and the run
records.

The RTL is frozen at commit `1de6bc5`, with `RX_FIFO_CELLS` = 3. It was
first frozen at commit `537e5c4` with the outline, which stays: die
4294.08 x 1073.52 um (4.6098 mm2), core 4255.68 x 1035.72 um, 51.86% at
the floorplan. The RTL then changed for two review findings (run
rtl_fairness): PHYs are served round robin (`e3b8dff`), so one busy PHY
no longer holds off the others, and `VC_CLOSE` gets table cycles from a
lookup stream that takes every cycle (`1de6bc5`), so its time is bounded.

The release build (run release) is the frozen RTL with the flow of
commit `90aac51` and the repair after routing of `0985e1d`, rebuilt from
a clean clone; its views were committed in `d86824c`, and every figure
below comes from that build and the sign-off runs on it. The flow fixes at
their causes what earlier builds mended late or missed (closure2 trials):
the write-data registers' enable multiplexer stands with the CRC-32 loop
in its region, clock leaves no longer feed sinks across the middle row,
nets are held to a 1 ns slew before detailed routing, and the trunk pads
of the clock tree are judged again on the extraction.

B0 is built by `make b0` as a script on the routed A0 (`eco/b0/eco.tcl`)
and judged by its own configuration, `signoff/kakapo_iwu_b0.toml`, with
the A0 database as its frozen start. The ECO moved 94 of the A0's 58,465
standard cells (0.16%; the ECO's log counts 97 with 3 antenna diodes)
and added or resized none; the sign-off's frozen check counts 190 nets
rerouted. `check_eco` and the frozen check passed, and the B0 run's
timing reads the lookup ports at the B0 budget of 4.26 ns
(`eco/b0/func.sdc`).

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.294 ns, 38,452 endpoints timed (worst `frm_ready` into the aligner) | +0.294 ns | release |
| Hold at fast, both modes | margin +0.03 ns | func +0.079 ns, shift +0.079 ns | func +0.075 ns, shift +0.075 ns | release |
| Shift mode setup | 40 ns | +3.543 ns at slow | +3.543 ns | release |
| Loops before the repair after routing | meet setup; placed and routed within 0.3 ns | CRC-32 +1.461 ns (placed +1.689), aligner +0.157 ns (placed -0.035) | as A0 | release |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns (B0 4.26 ns) | met in sign-off; the frame port is held to 4.43 ns in A0 too; B0 budgets on the A0: all met (`b0_budgets: all met`) | frame in +0.285 / +0.097 ns, lookup in +2.183 / +0.066 ns, lookup out +2.487 / +0.233 ns (setup / hold, flow extraction) | release |
| B0 change | at most 4% of standard cells | | 94 moved of 58,465 (0.16%), 0 added or resized, 190 nets rerouted; flops, SRAMs and clock tree unchanged (`check_eco`) | release |
| Skew | 0.6 ns per domain | core_clk 0.390 ns, utp_clk 0.543 ns (`check_clocks`, sign-off slow parasitics) | core_clk 0.390 ns, utp_clk 0.544 ns | release |
| Insertion delay | at most 3.0 ns | core_clk 2.753 ns, utp_clk 1.872 ns | core_clk 2.753 ns, utp_clk 1.873 ns | release |
| Clock-pin slew | 150 ps at typical, margin 135 ps | 112 ps, 0 of 7,814 pins over | 112 ps | release |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, 0 antenna faults | 0 router markers, 0 opens and shorts | release |
| Layers | signals Metal1 to Metal5, TopMetal2 empty | no TopMetal2 shape (`check_tm2`) | no TopMetal2 shape | release |
| Outline | frozen | die 4294.08 x 1073.52 um (`die_area_um2` goal) | same | release |
| Cell area after routing | | 980,680 um2 of cells, 58.7% with the SRAMs | 980,778 um2, 58.7% | release |
| Static IR drop | 2% per rail | 0.19% (2.28 mV), VDD; VSS 0.18% | 0.19% (2.28 mV) | release |
| Power | | 63.0 mW at typical on the workload (clock 26.9 mW) | 63.0 mW | release |
| DRC | no marker | 0 markers, 862 KLayout rules (main and extra; density not checked) | 0 markers | release |
| LVS | clean | 13 of 13 items; SRAMs as the kit's black boxes | 13 of 13 items | release |
| Hand-off views | LEF, Liberty at 3 corners | `views/a0`, rebuilt check 4 of 4 | `views/b0`, rebuilt check 4 of 4 | release |
| Cells (logic, buffers and ties aside) | about 32,000 planned | 35,933 at `RX_FIFO_CELLS` = 3 | same netlist | rtl_fairness |
| Cell rate | 27 UTOPIA cycles per cell | 27 (`FIGURE rx_cycles_per_cell`) | | bench `+test=workload` |
| PHY fairness | at most N-1 cells of others with N enabled PHYs | 3 with four busy PHYs (`FIGURE phy_wait_cells`) | | bench `+test=fairness` |
| `VC_CLOSE` time | at most 10,100 core cycles | 2,618 in the workload, 3,607 with a lookup in every cycle (`FIGURE vc_close_cycles`) | | bench `+test=workload`, `+test=mac` |
| Bubbles inside a frame | 0 | 0 (`FIGURE tx_bubbles`) | | bench `+test=workload` |
| Lookup latency | at most 5 cycles | 4 (`FIGURE lkp_latency_cycles`) | 4 on the B0 netlist | bench, release |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 976 or 977 flops, one lockup latch; all 8 flush on the final netlist | flush on the B0 netlist | release |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 | | rtl_fairness |
| Coverage | 90% lines and branches | 98.73% of lines, 98.16% of branches | | rtl_fairness |

Known weaknesses and open items:

- The repair after routing is not down to a handful of paths. It takes
  two trunk pads out, buffers 18 nets, adds 99 hold buffers, resizes 102
  cells for setup and pads 828 and then 753 of the 934 clock leaf groups
  over its two rounds (run release; run closure: 180 nets, 99 hold
  buffers, 1,225 leaf groups). The extracted core_clk tree spreads over
  0.5 to 0.6 ns where the balance stage's global-route estimate reads
  0.3 ns, so most of the clock balance is still done after routing.
- The utp_clk skew is 0.543 ns against the 0.6 ns limit (run closure:
  0.370 ns). Its latest sink is a synchronizer flop below bank 3 on a
  leaf whose buffer the tree stage moved across the row; the path was not
  traced further.
- The balance stage's trunk decision rests on that estimate. The repair
  after routing corrects it but keeps the first pad on the root's net, so
  the north tree's median stays 0.14 ns after the south one.
- The CRC-32 loop's placed and routed slack agree within 0.23 ns in this
  build, but in the exp3 trial, with the same placement and another clock
  tree, they differed by 0.75 ns (closure2 trials): the agreement depends
  on the tree.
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
  (measured on the A0 views of run views_a0; the release views are built
  the same way).
- DRC runs the kit's main and extra rules; density is not checked.
- Scan capture and a pattern set are not simulated; `scripts/scan_shift`
  flushes the chains only (`doc/verification.rst`).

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
`regions`, `global`, `chains`, `place`, `cts`, `balance`, `grt`, `route`,
`drt`, `gds` (one database each under `build/kakapo_iwu/`), `make
check-floorplan`, `check-clocks`, `check-tm2`, `scan-shift` and
`b0-budgets` to run one of the project's own checks on the files of a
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
checks (clock skew and insertion, clock slew, TopMetal2, scan shift,
four-state reset, floorplan, B0 budgets) on A0, and builds B0 on that A0
with its views and runs its sign-off and checks beside them. It takes
about two and a half hours at 4 threads (8 for routing) and runs outside
CI. `runs/signoff.csv` is written by `signoff run ... --record` for both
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
