B0 on the closure A0
====================

``make signoff`` built B0 with ``make b0`` on the closure A0
(``build/signoff/kakapo_iwu``) into ``build/signoff/kakapo_iwu_b0`` and
ran ``make signoff-b0`` beside the A0 checks, with ``--record``. The ECO
script is unchanged since run b0_eco and found every object by query on
the new database.

ECO figures from the script and the checks::

  ECO: 0 cells added, 0 resized, 96 moved (7 of them diodes), 149 nets rerouted
  PASS change share 89 of 58377 standard cells added, resized or moved, 0.15% (limit 4%)
  check_eco: passed

The frozen check counted 89 cells moved and 207 nets rerouted, with the
netlist, ports, logic, clock tree, outline, pins and pin order unchanged
apart from the lookup pins. Port paths with the B0 budgets on the B0
layout (``b0_budgets``)::

  frame inputs (4.43 ns)         0.210 ns     0.105 ns
  frame outputs (4.43 ns)        2.503 ns     0.197 ns
  lookup inputs (4.26 ns)        2.171 ns     0.093 ns
  lookup outputs (4.26 ns)       2.431 ns     0.215 ns

The sign-off run::

  FAIL  slack        41 of 42 items passed, 148 s
          fail setup/func/slow_1p08V_125C: -0.012214 ns (at least 0), u_buf.rd_left[3]$_DFFE_PN0P_/Q to u_reasm.wr_data[58]$_DFFE_PN0P_/D; 1 of 16556 endpoints miss, by 0.01221 ns in all
  FAIL  clocks       14 of 16 items passed, 280 s
          fail slew/func/typ_1p20V_25C: 405.09 ps (at most 150), u_rx.u_level_sync.stage2[0]$_DFF_PN0_/CLK; 15 of 7814 pins over
  PASS  frozen       8 of 8 items passed, 276 s
  SIGNOFF FAIL kakapo_iwu-b0 (not signed off): 28 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults, record

Both misses are the A0's, which B0 may not touch: the setup path lies
between two registers away from the lookup port, and the slow clock pins
hang on a clock-tree leaf. ``check_clocks`` (core_clk 0.405 / 2.807 ns,
utp_clk 0.370 / 1.622 ns), ``check_tm2`` and ``scan_shift`` passed on the
B0 build. The lookup latency on the B0 netlist is 4 cycles. B0's views
were not made in this run.
