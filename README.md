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

<img src="runs/trial3_route.png" width="640" alt="Routed A0 layout">

Routed A0 (run trial3_final): three macro rows with channel A between the
north and middle rows and channel B below, UTOPIA at the north-west, and
configuration, frame output and lookup on the south edge.

## Status

The RTL, the reference model, the testbench and the flow from synthesis
to GDS are in, and the first routed, filled A0 layout exists. The block is
**not signed off**: the open items stand in `signoff/pending`, and the
outline and RTL are not frozen yet. Placement figures come from commit
`4ee466d`, routed figures from commit `0ee3718` (runs trial3_* and first_pass_signoff), on the
RTL of commit `537e5c4`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (func) | 8.51 ns | +0.29 ns in the flow's extracted view; sign-off reads -0.047 ns on one counter path | trial3_final |
| Placed setup, slow (trial rule) | WNS no worse than -0.43 ns | +0.44 ns, TNS 0 | trial3_place_b0frm |
| Hold, fast and slow corners | 50 ps uncertainty | +0.05 ns in the flow's view, 886 delay cells | trial3_final |
| UTOPIA clock | 50 MHz, asynchronous | insertion 1.40 ns, skew 0.29 ns | trial3_final |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns | met; the frame port is held to 4.43 ns in A0 too | trial3_final |
| Skew | 0.6 ns per domain | **core_clk 0.93 ns, open** | trial3_final |
| Insertion delay | at most 3.0 ns | core_clk 2.43 ns | trial3_final |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, 0 antenna faults | trial3_final |
| Layers | signals Metal1 to Metal5, TopMetal2 empty | as set; no TopMetal2 shape in the GDS | trial3_final |
| Cells (logic, buffers and ties aside) | about 32,000 planned | 35,861 at `RX_FIFO_CELLS` = 3; planned size corrected to 36,000 | fifo_depth |
| Outline | 4:1 at 52% | die 4294.08 x 1073.52 um, 51.86% at floorplan (not frozen) | trial3_place |
| Cell rate | 27 UTOPIA cycles per cell | 27 (`FIGURE rx_cycles_per_cell`) | bench `+test=workload` |
| Bubbles inside a frame | 0 | 0 (`FIGURE tx_bubbles`) | bench `+test=workload` |
| Lookup latency | at most 5 cycles | 4 (`FIGURE lkp_latency_cycles`) | bench `+test=workload` |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 976 or 977 flops, one lockup latch; shift simulation open (see below) | trial3_place |
| Static IR drop | 2% per rail | not measured yet (waits for a readable final netlist) | |
| DRC | no marker | not finished: 0 markers in 6 of 9 parts | first_pass_signoff |
| LVS | clean | 13 of 13 items passed on the first repaired database | first_pass_signoff |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | build/mut2/final |
| Coverage | 90% lines and branches | passed | build/mut2/final |

Open, as listed in `signoff/pending`:

- The chain stage of this build gave the lockup latch's tie cell and its
  net one name, so no tool can read the final netlist. The chain stage is
  fixed, and the checks that read the netlist (structure, crossings,
  equivalence, gate simulation, power, IR drop and the scan shift) wait
  for the rebuild from that stage.
- `core_clk` skew is 0.93 ns, because two branch nets of the tree detour
  round the middle macro row.
- One counter path misses setup by 0.047 ns and one SRAM output is 5 fF
  over its capacitance limit at the slow corner.
- The B0 revision is not started, and the A0 timing run with the B0
  budgets on the routed database has not been made.

Known weaknesses of the design as it stands:

- The selected PHY keeps the UTOPIA port while it reports cells, so one
  busy PHY can hold off the others.
- Learning and aging wait while lookups take every cycle; learning
  requests beyond the queue of four are dropped and counted.
- `VC_CLOSE` takes about 2,600 cycles with lookups running (the MAC flush
  visits 512 rows), and the interface note states no bound for it.
- The flow's `synth` target reruns synthesis on every `make`, because the
  netlist keeps its old date when its content is unchanged.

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
database each under `build/kakapo_iwu/`), `make cases` to regenerate the
bench's inputs from the reference model, and `make signoff`, which
rebuilds the design from a clean checkout to GDS and runs the full
sign-off and the project's own checks (clock skew and insertion, clock
slew, TopMetal2, scan shift, four-state reset, floorplan). It takes hours
and runs outside CI.

## Documents

- `doc/spec.rst`: the plan, with clocks, resets, floorplan and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, tables and packets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench and what it covers.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
