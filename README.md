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

<img src="runs/trial3_place.png" width="640" alt="Trial 3 placement">

Trial placement (run trial3_place_b0frm): three macro rows, UTOPIA at the
north-west, configuration, frame output and lookup on the south edge.

## Status

The RTL, the reference model, the testbench and the flow through
placement are in. The block is **not signed off**: clock tree, routing,
GDS and the full sign-off run are the next work, and the outline is not
frozen yet. Figures below come from commit `4ee466d` and later commits
that changed only the flow stages after placement or the documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (func) | 8.51 ns, placed WNS no worse than -0.43 ns | +0.44 ns, TNS 0 (placed, ideal clocks) | trial3_place_b0frm |
| Hold at fast corner | 50 ps uncertainty | -0.60 ns before the clock tree (SRAM inputs, needs delay cells) | trial3_place_b0frm |
| UTOPIA clock | 50 MHz, asynchronous | constrained; inside the placed WNS above | trial3_place_b0frm |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns | met at placement, frame port already held to 4.43 ns | trial3_place_b0frm |
| Cells (logic, buffers and ties aside) | about 32,000 planned | 35,861 at `RX_FIFO_CELLS` = 3; planned size corrected to 36,000 | fifo_depth |
| Outline | 4:1 at 52% | die 4294.08 x 1073.52 um, 51.86% at floorplan | trial3_place |
| Cell rate | 27 UTOPIA cycles per cell | 27 (`FIGURE rx_cycles_per_cell`) | bench `+test=workload` |
| Bubbles inside a frame | 0 | 0 (`FIGURE tx_bubbles`) | bench `+test=workload` |
| Lookup latency | at most 5 cycles | 4 (`FIGURE lkp_latency_cycles`) | bench `+test=workload` |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 976 or 977 flops, one lockup latch (stitched, not yet shifted in simulation) | trial3_place |
| Skew and insertion | 0.6 ns, 3.0 ns | not built yet | |
| Layers | signals Metal1 to Metal5, TopMetal2 empty | set in the flow; not routed yet | |
| Static IR drop | 2% per rail | not run yet | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | build/mut2/final |
| Coverage | 90% lines and branches | passed | build/mut2/final |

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
`global`, `chains`, `place` (one database each under
`build/kakapo_iwu/`), and `make cases` to regenerate the bench's inputs
from the reference model.

## Documents

- `doc/spec.rst`: the plan, with clocks, resets, floorplan and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, tables and packets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the testbench and what it covers.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
