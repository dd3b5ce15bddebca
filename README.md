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

<img src="runs/release11_a0.png" width="640" alt="Routed A0 layout of release 1.1">

Routed A0 of release 1.1 (run gating2): three macro rows with channel A
between the north and middle rows and channel B below, UTOPIA at the
north-west, and configuration, frame output and lookup on the south
edge. B0 moves the 60 lookup pins to the east edge just north of MAC way
0.

## Releases

| Release | Commit | Status | Main figures |
|---|---|---|---|
| 1.0 | `4ee264f` (sign-off inputs of `2667937`) | signed off, A0 and B0 | setup +0.294 ns, hold +0.079 / +0.075 ns, clock-pin slew 112 ps, skew 0.390 / 0.543 ns, 63.0 mW (run release) |
| 1.1 | the commit that carries this README | not signed off: A0 sign-off fails only on clock-pin slew (8 of 7,826 pins at 178.84 ps, listed as pending); B0 sign-off see below | setup +0.378 ns, hold +0.050 ns, skew 0.399 / 0.349 ns before and after repair within 0.5 ns, 20.29 mW (run gating2); clock-pin slew 178.84 ps misses 150 ps |

Release 1.0 stays buildable from its commit: `git checkout 4ee264f`
and `make signoff` rebuild it from nothing in `build/signoff/` (about two
and a half hours at 4 threads, 8 for routing) and judge both revisions
with the configurations and locked limits of that commit. Its README
gives its figures and open items.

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

The release build (run gating2) is the RTL of `f8e9c8c` with the flow of
`e4c0fde`, built in a clean clone with content stamps. Its views were committed from that build, and the sign-off run and the
project's own checks were made on it. The tree stage's fix for the miss
below (leaves that carry an SRAM clock pin sized as `sg13g2_buf_8`,
`a51da3d`) is committed after that build and has not been built.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Power (typical, workload, extracted) | goal at most 50.0 mW | 20.29 mW: clock network 8.55, flops 5.05, logic 1.21, SRAMs 5.49 (1.0: 63.0) | 20.29 mW | gating2 |
| Flops behind clock gates | 70% of `core_clk` flops | 5,844 of 6,502 (89.9%) behind 148 gates, copied to 625; 7,077 of 7,825 flops in all | same netlist | gating2 |
| Core clock, setup at slow (func) | 8.51 ns, margin +0.25 ns | +0.378 ns | +0.379 ns | gating2 |
| Hold at fast, both modes | margin +0.03 ns | func +0.050 ns, shift +0.050 ns | func +0.050 ns, shift +0.050 ns | gating2 |
| Shift mode setup | 40 ns | +5.172 ns at slow | +5.172 ns | gating2 |
| Skew before the repair after routing | 0.5 ns (limit 0.6) | core_clk 0.483 ns, utp_clk 0.349 ns (extracted detailed-routed database) |  | gating2 |
| Skew | 0.5 ns (limit 0.6) | core_clk 0.399 ns, utp_clk 0.349 ns (`check_clocks`, flow extraction) | same tree as A0; `check_clocks` on B0 not run | gating2 |
| Insertion delay | at most 3.0 ns | core_clk 2.694 ns, utp_clk 1.716 ns | same tree as A0 | gating2 |
| Repair after routing | at most 1% of standard cells | 266 of 49,371 (0.54%): 84 clock pads, 13 buffers, 50 hold buffers, 119 resized |  | gating2 |
| Clock gate enables, ten worst at slow | margin +0.25 ns | worst +1.374 ns (`u_cfg.u_gate_reply_word2`), all 696 gate copies timed |  | gating2 |
| Clock-pin slew | 150 ps at typical, margin 135 ps | **missed**: 178.84 ps, 8 of 7,826 pins, on two leaves that carry SRAM clock pins | **missed**: 178.84 ps, the same 8 pins | gating2 |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns (B0 4.26 ns) | met in sign-off; B0 budgets on the A0 all met (`b0_budgets`) | frame in +0.380 / +0.123 ns, lookup in +2.185 / +0.070 ns, lookup out +2.138 / +0.177 ns (setup / hold, flow extraction) | gating2 |
| B0 change | at most 4% of standard cells |  | 93 moved of 49,518 (0.19%), 0 added or resized, 152 nets rerouted | gating2 |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, 0 antenna faults | sign-off routing check passed | gating2 |
| Outline | frozen | die 4294.08 x 1073.52 um, 50.29% at the floorplan | same | gating2 |
| Cells after routing |  | 49,518 standard cells, 2,508,145 um2 with the SRAMs (57%) |  | gating2 |
| Static IR drop | 2% per rail | 0.13% (1.52 mV) VSS, 0.12% VDD | 0.12% (1.46 mV) VDD | gating2 |
| DRC | no marker | not judged: the sign-off DRC (58 minutes in 1.0) had not ended when the session's runs stopped | not judged: the run was stopped before its DRC ended | gating2 |
| LVS | clean | 13 of 13 items; SRAMs as the kit's black boxes | not judged: as DRC | gating2 |
| Hand-off views | LEF, Liberty at 3 corners; models within 20 ps of flat timing | `views/a0`, rebuilt 4 of 4; models within 1.1 ps of flat timing at every port and corner (`check_models`) | `views/b0`, rebuilt 4 of 4; model check on B0 not run | gating2 |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 978 or 979 flops, one lockup latch; flush and capture simulations pass (473,632 bits compared) | shift and capture on the B0 netlist not run | gating2 |
| Cell rate, fairness, `VC_CLOSE`, bubbles, lookup latency | 27 cycles, N-1 cells, 10,100 cycles, 0, 5 cycles | 27, 3, 2,618, 0, 4 (locked bench, unchanged) |  | bench `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 |  | gating2 |
| Coverage | 90% lines and branches | 98.82% of lines, 98.38% of branches |  | gating2 |

On that build `signoff run signoff/kakapo_iwu.toml` ended in
one failure, clock-pin slew (`FAIL clocks 14 of 16 items passed`: 178.84 ps at typical on 8 of 7,826 pins), with DRC and the fault tests still running when the session's runs stopped. Every other check that ended passed, LVS (13 of 13) and the power goal included
(`runs/release11.rst`), and every own check passed: the timing models
against flat timing at three corners, the four-state reset, the
floorplan, the clocks (skew, insertion and gate enables), TopMetal2,
scan shift and capture, and the B0 budgets on A0. The B0 sign-off run, on the B0 ECO of the same A0, listed the same slew item as open (`OPEN clocks`) and passed every other check that it finished, the frozen check (8 of 8) and LVS (13 of 13) included; its DRC and B0's own checks had not run when the runs stopped. Release 1.1
is therefore **not signed off**. 1.0 stays the signed-off release until
a build with the tree stage's fix passes `make signoff`.

Known weaknesses and open items:

- **Clock-pin slew is missed** (178.84 ps at typical against 150 ps, 8 of
  7,826 pins, run gating2), listed in `signoff/pending`. The tree stage
  hangs each SRAM clock pin on the nearest leaf of seven flops, sized as
  `sg13g2_buf_2`, and does not resize it. With `sg13g2_buf_8` on those 13
  leaves, on the same wires and parasitics, the worst pin reads 119 ps.
  The fix is committed in the tree stage (`a51da3d`) and needs a new
  build and sign-off. 1.0 stays the signed-off release until then.
- `signoff run --release` was not run for 1.1, and `runs/signoff.csv`
  still holds the record of release 1.0, because the 1.1 sign-off runs,
  started with `--record`, had not ended when the session's runs stopped.
- The balance stage pads 2,048 leaf groups before routing (most of them
  behind gates), and its own reading of the `core_clk` tree (0.293 ns)
  still misses the extraction (0.483 ns before repair) by 0.19 ns, which
  leaves 0.017 ns to the 0.5 ns that we hold (`runs/clock_balance.rst`).
- The flow's constraints leave `scan_en` free, so the setup repair after
  routing also works on its paths into the scan enables, which sign-off
  holds constant; part of its 119 resizes serve them.
- Three mutants survive (27 of 30 and 20 of 20 meet the bars): a clock
  gate's test enable stuck at 0, which only a shifting test can see and
  the locked bench has none; the `probe_busy` case of `config_used`; and
  `cnt_oversize` without its reset (`doc/verification.rst`).
- Scan capture cannot find a wrong test enable on the gate of a counter
  that steps only when enabled, since the open gate loads the same value;
  the capture fault uses a skid-word gate for that reason.
- The timing models leave out the SDC's 5% derates, so a chip timed with
  them must keep the margins that `doc/integration.rst` gives per port
  (up to 0.239 ns of setup and 0.177 ns of hold at slow).
- DRC runs the kit's main and extra rules; density is not checked.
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
four-state reset simulation, and the flow through global and detailed
placement with its floorplan check and `signoff run --early`. CI runs the
same command from `.ci/run`.

Other targets: `make synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`,
`regions`, `global`, `chains`, `place`, `cts`, `balance`, `grt`, `route`,
`drt`, `gds` (one database each under `build/kakapo_iwu/`), `make
check-floorplan`, `check-clocks`, `check-tm2`, `scan-shift`,
`scan-capture`, `check-models` and `b0-budgets` to run one of the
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
checks (clock skew, insertion and gate enables, TopMetal2, scan shift
and capture, timing models against flat timing, four-state reset,
floorplan, B0 budgets) on A0, and builds B0 on that A0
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
