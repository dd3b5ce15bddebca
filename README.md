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

<img src="runs/run4_final.png" width="640" alt="Routed A0 layout">

Routed A0 (run run4_final): three macro rows with channel A between the
north and middle rows and channel B below, UTOPIA at the north-west, and
configuration, frame output and lookup on the south edge.

## Status

The RTL is frozen at commit `1de6bc5`, which bounds `VC_CLOSE` after
`e3b8dff` changed the UTOPIA PHY selection, with `RX_FIFO_CELLS` = 3. It was first frozen at commit `537e5c4`, with
the outline, which stays: die 4294.08 x 1073.52 um (4.6098 mm2), core
4255.68 x 1035.72 um, 51.86% at the floorplan. The RTL then changed for
two review findings (run rtl_fairness): PHYs are now served round robin,
so one busy PHY no longer holds off the others, and `VC_CLOSE` gets table
cycles from a lookup stream that takes every cycle, so its time is
bounded.

The A0 has been built from a clean checkout to a filled GDS by `make
signoff` and judged by the whole sign-off run and the project's own
checks (runs run4 and first_full_pass, flow of commit `1dab051`). That
build is of the first freeze. The changed RTL passes the functional
checks and synthesizes (run rtl_fairness), but has not been through the
flow yet, so the layout figures below are of the first freeze. Figures
below are from that build unless the run says otherwise.

The A0 is **signed off**: the whole run ended in `SIGNOFF PASS
kakapo_iwu: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
nothing is pending, and every own check passed. The block is flat, so
the check of levels has nothing to judge. Layer density was not checked,
since the block has no fill of its own and leaves it to the chip.

The B0 revision is built by `make b0` as a script on the routed A0
database (run b0_eco, from the run 4 A0). It moves the 60 lookup pins to
the east edge in bus order, with their port buffers and hold cells: 88
standard cells moved (0.16% of A0's 55,568), none added or resized, and
no flop, SRAM, clock-tree cell or other pin touched. The
B0 sign-off (`make signoff-b0`) ended in `SIGNOFF PASS kakapo_iwu-b0: 31
passed; not applicable: rebuilt, levels, faults`, and the own checks
passed on the B0 build, so B0 is **signed off** too. Its frozen check compares it with the A0 database that it
started from. The A0 abstract and timing models have been committed under
`views/a0`, and the `rebuilt` check holds them to the views of each build
(run views_a0).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner (func) | 8.51 ns | +0.48 ns in the flow's view, TNS 0 | run4_final |
| Hold, fast and slow corners | 50 ps uncertainty | +0.05 ns in the flow's view | run4_final |
| Port budgets | UTOPIA 9.0 ns, cfg 3.83 ns, frm 3.40 ns (B0 4.43 ns), lkp 3.40 ns | met; the frame port is held to 4.43 ns in A0 too | run4_final |
| B0 budgets on the routed A0 | frm 4.43 ns, lkp 4.26 ns | frame +0.466 ns setup, +0.109 ns hold; lookup +1.708 ns, +0.068 ns | run4 |
| B0 budgets on the B0 layout | frm 4.43 ns, lkp 4.26 ns, lookup pins on the east edge | lookup inputs +2.371 ns setup, +0.073 ns hold; outputs +1.707 ns, +0.208 ns; frame as A0 | b0_eco |
| B0 change | at most 4% of standard cells added, resized or moved | 88 moved (0.16%), 0 added or resized; registers, SRAMs and clock tree unchanged | b0_eco |
| B0 lookup latency | at most 5 cycles | 4 on the B0 netlist (gate simulation) | b0_eco |
| Skew | 0.6 ns per domain | core_clk 0.282 ns, utp_clk 0.266 ns | run4_final |
| Insertion delay | at most 3.0 ns | core_clk 2.167 ns, utp_clk 1.480 ns | run4_final |
| Routing | no overflow, no marker | 0 overflow, 0 router markers, 0 antenna faults | run4_final |
| Layers | signals Metal1 to Metal5, TopMetal2 empty | as set; no TopMetal2 shape in the GDS | run4_final |
| Cells (logic, buffers and ties aside) | about 32,000 planned | 35,861 at `RX_FIFO_CELLS` = 3; planned size corrected to 36,000 | fifo_depth |
| Outline | 4:1 at 52% | die 4294.08 x 1073.52 um, 51.86% at floorplan (frozen) | run4 |
| Cell area after routing | | 945,277 um2 of cells, 58% with the SRAMs | run4_final |
| Cell rate | 27 UTOPIA cycles per cell | 27 (`FIGURE rx_cycles_per_cell`) | bench `+test=workload` |
| PHY fairness | at most N-1 cells of others with N enabled PHYs | 3 with four busy PHYs (`FIGURE phy_wait_cells`) | bench `+test=fairness` |
| `VC_CLOSE` time | at most 10,100 core cycles | 2,618 in the workload, 3,607 with a lookup in every cycle (`FIGURE vc_close_cycles`) | bench `+test=workload`, `+test=mac` |
| Bubbles inside a frame | 0 | 0 (`FIGURE tx_bubbles`) | bench `+test=workload` |
| Lookup latency | at most 5 cycles | 4 (`FIGURE lkp_latency_cycles`) | bench `+test=workload` |
| Scan | 25 MHz shift, 8 chains, within 20% | 8 chains of 976 or 977 flops, one lockup latch; all 8 flush on the final netlist | run4 |
| Sign-off setup and hold | not negative in every mode and corner | func: +0.466 ns setup at slow, +0.048 ns hold at fast; shift: +4.778 ns and +0.048 ns | first_full_pass |
| Clock-pin slew | 150 ps at typical | 143 ps | first_full_pass |
| Static IR drop | 2% per rail | 0.12% (1.45 mV) at 58.2 mW | first_full_pass |
| DRC | no marker | 0 markers, main and extra rules (density not checked) | first_full_pass |
| LVS | clean | 13 of 13 items; SRAMs as the kit's black boxes | first_full_pass |
| Mutants | 26 of 30, 14 of 20 | 93.3% and 95% caught | rtl_fairness |
| Coverage | 90% lines and branches | 98.7% of lines, 98.2% of branches | rtl_fairness |

Known weaknesses of the design as it stands:

- PHYs that take turns on the UTOPIA port get one cell every 28 cycles,
  because each change of PHY costs a selection cycle. With N enabled
  PHYs a PHY waits for at most N-1 cells of others. One busy PHY gets
  the full 27 cycles per cell.
- Learning and aging wait while lookups take every cycle, outside a
  configuration request. Learning requests beyond the queue of four are
  dropped and counted.
- `VC_CLOSE` replies within 10,100 core cycles at any lookup rate, not
  counting cycles in which `frm_ready` holds back a beat, and takes
  about 2,600 without lookups or queued frames. The bound needs
  `MAC_AGE` 0 or at least 1,024. Below 10 aging can keep the table busy
  and a flush may never end.
- The placer does not see that a net between channel A and channel B
  goes round a macro row. The CRC-32 update lands on both sides of bank 3
  and misses setup by 4.37 ns after detailed routing, until the repair
  after routing buffers 184 such nets at their drivers (run4).
- The clock-pin slew is 143 ps against sign-off's 150 ps at the typical
  corner, which leaves 7 ps for a later change to the tree.
- Some SRAM read flops stand far from their pins (the flop of `u_ctx_crc`
  `A_DOUT[36]` 280 um away). A buffer at the pin keeps the SRAM output
  within its capacitance limit, but the flop's placement is not steered.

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
floorplan, B0 budgets). It took 1 h 54 min at 4 threads (8 for routing)
and runs outside CI. `runs/signoff.csv` is written by `signoff run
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
