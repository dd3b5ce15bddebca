Release 1.1 sign-off (run gating2)
==================================

Run gating2 is the release 1.1 build in a clean clone (RTL ``f8e9c8c``,
flow ``e4c0fde``). The sign-off run of A0 was made on that build with the
views of ``3f88c9a`` committed, and the B0 run on the B0 ECO of the same
A0 with the views of ``ed4f4d9``. The project's own checks ran beside the
A0 sign-off run.

A0 sign-off run (``signoff run signoff/kakapo_iwu.toml --record``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        15 of 15 items passed, 28 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  crossings    8 of 8 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  macros       19 of 19 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 451 s
    PASS  electrical   19 of 19 items passed, 452 s
    PASS  slack        42 of 42 items passed, 457 s
    PASS  corners      12 of 12 items passed, 459 s
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  routing      6 of 6 items passed, 816 s
    PASS  constrained  19 of 19 items passed, 850 s
    FAIL  clocks       14 of 16 items passed, 850 s
            fail slew/func/typ_1p20V_25C: 178.84 ps (at most 150), u_reasm.u_vcc_hash.read_issued$_DFF_P_/CLK; 8 of 7826 pins over
            fail slew/shift/typ_1p20V_25C: 178.84 ps (at most 150), u_reasm.u_vcc_hash.read_issued$_DFF_P_/CLK; 8 of 7826 pins over
    PASS  exceptions   3 of 3 items passed, 850 s
    PASS  sdc          23 of 23 items passed, 851 s
    PASS  ir           2 of 2 items passed, 952 s
    PASS  rtl          6 of 6 items passed, 1545 s
    PASS  lvs          13 of 13 items passed, 1808 s

A0 own checks::

    check_models: slow PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.1 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: typ PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.0 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: fast PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -0.9 to -0.0 ps, bound 20 ps, 0 ports failed
    XCHECK PASS
    check_floorplan: all passed
    PASS skew       core_clk 0.399 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.694 ns (limit 3.0)
    PASS skew       utp_clk 0.349 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.716 ns (limit 3.0)
    PASS enables    696 gate enable pins, worst setup slack 1.374 ns at u_cfg.u_gate_reply_word2.u_cell/GATE (margin 0.25)
    check_clocks: all passed
    check_tm2: all passed
    SCAN PASS
    SCAN CAPTURE PASS 473632 bits compared and 27168 masked in 64 patterns
    b0_budgets: all met

B0 sign-off run (``make signoff-b0 RECORD=--record``), as far as it had
come when the record was written::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 29 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  crossings    8 of 8 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  corners      12 of 12 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  macros       19 of 19 items passed, 307 s
    PASS  gatesim      22 of 22 items passed, 314 s
    PASS  frozen       8 of 8 items passed, 364 s
    PASS  power        4 of 4 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 466 s
    OPEN  clocks       14 of 16 items passed, 467 s
            fail slew/func/typ_1p20V_25C: 178.84 ps (at most 150), u_reasm.u_vcc_hash.read_issued$_DFF_P_/CLK; 8 of 7826 pins over [open: clock-pin slew 178.84 ps at typical against 150 (margin 135 ps asked), 8 of 7826 pins, all flops on the sg13g2_buf_2 leaves that also carry an SRAM clock pin (u_reasm.u_vcc_hash.read_issued on core_clk_leaf_0, MAC engine flops on core_clk_leaf_126): the tree stage sizes every leaf buffer for seven flops and then hangs the SRAM clock pin on the nearest leaf without resizing it (run gating2)]
            fail slew/shift/typ_1p20V_25C: 178.84 ps (at most 150), u_reasm.u_vcc_hash.read_issued$_DFF_P_/CLK; 8 of 7826 pins over [open: clock-pin slew 178.84 ps at typical against 150 (margin 135 ps asked), 8 of 7826 pins, all flops on the sg13g2_buf_2 leaves that also carry an SRAM clock pin (u_reasm.u_vcc_hash.read_issued on core_clk_leaf_0, MAC engine flops on core_clk_leaf_126): the tree stage sizes every leaf buffer for seven flops and then hangs the SRAM clock pin on the nearest leaf without resizing it (run gating2)]
    PASS  sdc          23 of 23 items passed, 468 s
    PASS  ir           2 of 2 items passed, 639 s
    PASS  routing      6 of 6 items passed, 1091 s
    PASS  rtl          6 of 6 items passed, 1229 s
    PASS  lvs          13 of 13 items passed, 1489 s
