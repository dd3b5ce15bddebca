Release 1.1 sign-off (run release11b)
=====================================

Runs
----

Run gating2 (RTL ``f8e9c8c``, flow ``e4c0fde``) missed the clock-pin slew
(178.84 ps at typical on 8 flops of two ``sg13g2_buf_2`` leaves that also
carry SRAM clock pins). Its DRC, run later on its own
(``signoff run --only drc,faults``), passed 3 of 3 items in 5,859 s; in
the same run the fault ``late_gate_enable`` could not build, since its
script looked for the counter's flops on the gate's own output net,
which drives leaf buffers (fixed in ``2c22eb5``).

Run release11 is a clean ``make gds`` in a new clone at ``ed42a75``, with
the tree stage's SRAM leaves as ``sg13g2_buf_8`` (``a51da3d``). Clock-pin
slew at typical then read 119.5 ps at most over the 7,825 flops, and
88.5 ps at the SRAM clock pins (the project's probe with the flow's
extraction). Its sign-off record run failed::

    FAIL  slack        39 of 42 items passed, 401 s
            fail setup/func/slow_1p08V_125C: -6.0841 ns (at least 0), scan_in[1] to u_rx.g_place[2].payload[46]$_DFFE_PP_/SCD; 1 of 17273 endpoints miss, by 6.084 ns in all

The SDC gives each scan input the clock of the first flop on its chain,
found by walking from the port through buffers. The global-route stage's
antenna repair put ``ANTENNA_32`` on the last net before chain 1's first
flop, and the walk took the diode, which has no clock and no output, for
the end of the chain and fell back to ``core_clk``. The path then counted
from a ``core_clk`` edge into a ``utp_clk`` flop, 0.03 ns apart, and the
setup repair after routing started from that endpoint (-6.70 ns on the
flow's extraction) and could not repair it. The same run's repair after routing also let
legalization move 475 routed cells, median 3.8 um, beside the 214 that it
added or resized.

``9ae918e`` makes the walk pass over loads that have neither a clock nor
an output, up to 16 cells. ``1b06c4e`` locks every placed cell that the
repair did not add or resize around its ``detailed_placement``.

Run release11b takes run release11's stages up to detailed routing (their
databases, SPEF and reports copied with their stamps) and reruns every
stage after it with the Makefile's commands at ``1b06c4e``: the report of
the routed database, the two rounds of repair after routing, the final
report and the GDS. The constraints run the walk when a stage reads them.
Before the antenna repair at the end of the global-route stage no diode
stands first on a scan chain's net, so every earlier stage, and that
stage's timing repair, saw the same clocks with either version; detailed
routing is not timing-driven, and the route repair change touches only
the stages that were rerun. A clean ``make signoff`` at ``1b06c4e``
therefore rebuilds the same databases by that argument. A clean rebuild
at ``1b06c4e`` in another clone (run release11c) first reproduced run
release11's databases up to detailed routing, and run release11d (below)
then rebuilt the whole design from a clean checkout of ``7fdda17`` and
reached the same final databases.

Repair after routing on run release11b (detailed-routed against final
database, fill cells left out)::

    5_3_repair: extracted core_clk skew 0.428 ns, utp_clk 0.431 ns; 6 and 10 leaf groups padded
                84 hold buffers, 65 resized, legalized with 51048 cells locked, 282 nets rerouted
    final:      extracted core_clk skew 0.398 ns, utp_clk 0.397 ns; no leaf group padded
                5 hold buffers, 1 long net buffered, legalized with 51232 cells locked, 15 nets rerouted
    added 129 (89 sg13g2_dlygate4sd3_1, 16 sg13g2_buf_2, 10 sg13g2_antennanp, 9 sg13g2_buf_8, 5 sg13g2_buf_1)
    resized 63, moved 0: 192 of 51,243 cells (0.37%)

The views of both revisions were written from run release11b and
committed (``39275b4``), the record was renewed with
``signoff run --only lock,design,bench,size,structure,placement,exceptions,slack,power,routing,constrained --record``
on both revisions (``61a56f3``), and ``signoff run --release`` then
judged each revision, with the project's own checks beside it.

Run release11d is ``make signoff`` in a new clone of ``7fdda17`` with an
empty build folder, at 4 threads and 8 for routing: synthesis to GDS,
views, the B0 ECO and B0 views, and both revisions' sign-off runs and own
checks (A0 and B0 chains side by side). It took 307 minutes on 15 cores
(DRC, run for both revisions at once, took 6,454 s and 6,721 s).
Compared with run release11b:

- ``final.def`` and ``final.v`` of A0 and of B0, and A0's
  ``5_3_repair.def``, are the same files once the clone's path in two net
  names of ``iwu_rx`` (``u_rx.johnson_next$func$...``, from Yosys) is
  replaced; the detailed-routed slow extraction and the route guides
  differ only there too.
- Each revision's GDS has the same geometry: ``strmcmp -np`` (properties
  left out) finds no difference, and without ``-np`` only the net-name
  properties of those two nets' shapes differ.
- The LEF and the Liberty at slow, typical and fast of both revisions are
  byte for byte the committed ``views/a0`` and ``views/b0``.
- Every figure of each sign-off report (102 for A0, 107 for B0) equals run
  release11b's, apart from the RTL simulation's run time.

Its sign-off runs (``make signoff``'s own ``signoff run``, which compares
the record) ended::

    PASS  drc          3 of 3 items passed, 6454 s
    PASS  faults       9 of 9 items passed, 373 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels
    PASS  drc          3 of 3 items passed, 6721 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

and every own check of both chains passed, with the figures listed below
for run release11b.

Sign-off
--------

A0, ``signoff run signoff/kakapo_iwu.toml -D build=build/signoff/kakapo_iwu --release``
(notes left out)::

    signoff 1.6d: kakapo_iwu (block, ihp-sg13g2); logs in /var/cache/kakapo/r11d/build/signoff/rel_a0
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    3 of 3 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  crossings    8 of 8 items passed, 282 s
    PASS  macros       19 of 19 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 506 s
    PASS  electrical   19 of 19 items passed, 507 s
    PASS  gatesim      22 of 22 items passed, 510 s
    PASS  slack        42 of 42 items passed, 513 s
    PASS  corners      12 of 12 items passed, 516 s
    PASS  power        4 of 4 items passed, 608 s
    PASS  clocks       16 of 16 items passed, 837 s
    PASS  constrained  19 of 19 items passed, 837 s
    PASS  exceptions   3 of 3 items passed, 837 s
    PASS  sdc          23 of 23 items passed, 859 s
    PASS  routing      6 of 6 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  rtl          6 of 6 items passed, 1540 s
    PASS  lvs          13 of 13 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 1966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 535 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu: 32 passed; not applicable: frozen, levels

B0, ``signoff run signoff/kakapo_iwu_b0.toml -D build=build/signoff/kakapo_iwu_b0 -D start=build/signoff/kakapo_iwu --release``
(notes left out)::

    signoff 1.6d: kakapo_iwu-b0 (block, ihp-sg13g2); logs in /var/cache/kakapo/r11d/build/signoff/rel_b0
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  crossings    8 of 8 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  macros       19 of 19 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 453 s
    PASS  electrical   19 of 19 items passed, 454 s
    PASS  gatesim      22 of 22 items passed, 467 s
    PASS  slack        42 of 42 items passed, 469 s
    PASS  corners      12 of 12 items passed, 475 s
    PASS  frozen       8 of 8 items passed, 518 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  constrained  19 of 19 items passed, 903 s
    PASS  clocks       16 of 16 items passed, 903 s
    PASS  exceptions   3 of 3 items passed, 903 s
    PASS  sdc          23 of 23 items passed, 904 s
    PASS  routing      6 of 6 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  rtl          6 of 6 items passed, 1622 s
    PASS  lvs          13 of 13 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 2081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kakapo_iwu-b0: 32 passed; not applicable: levels, faults

Clock-pin slew at typical, from both runs' clocks check::

    slew/func/typ_1p20V_25C: 119.54 ps (at most 150), u_mac.g_lq_entry[2].mac[41]$_DFF_P_/CLK; 0 of 7826 pins over

A0 own checks (the targets of ``make signoff``'s A0 chain, ``check_clocks``
with the release run's slow parasitics)::

    check_views: passed
    check_models: slow PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.0 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: typ PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -0.9 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: fast PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.0 to -0.1 ps, bound 20 ps, 0 ports failed
    XCHECK PASS
    PASS utilization  50.29% at the floorplan (at most 52.5%, the outline's sizing)
    check_floorplan: all passed
    check_tm2: all passed
    SCAN PASS
    SCAN CAPTURE PASS 473632 bits compared and 27168 masked in 64 patterns
    b0_budgets: all met
    PASS skew       core_clk 0.398 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.767 ns (limit 3.0)
    PASS skew       utp_clk 0.397 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.796 ns (limit 3.0)
    PASS enables    696 gate enable pins, worst setup slack 1.097 ns at u_cfg.u_gate_reply_word2.u_cell/GATE (margin 0.25)
    check_clocks: all passed

B0 own checks (the commands of ``make signoff-b0`` after its sign-off run)::

    check_views: passed
    PASS registers    no flop, latch or SRAM moved, resized or removed (0 changed)
    PASS clock tree   6715 cells in A0, 6715 in B0, 0 changed
    PASS change share 94 of 51182 standard cells added, resized or moved, 0.18% (limit 4%)
    check_eco: passed
    check_tm2: all passed
    SCAN PASS
    SCAN CAPTURE PASS 473632 bits compared and 27168 masked in 64 patterns
    check_models: slow PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -1.0 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: typ PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -0.9 to +0.0 ps, bound 20 ps, 0 ports failed
    check_models: fast PASS, 246 timed ports, model less flat setup -0.0 to +0.0 ps, hold -0.0 to +0.0 ps, clock-out -0.9 to -0.1 ps, bound 20 ps, 0 ports failed
    PASS skew       core_clk 0.402 ns (margin 0.5, limit 0.6)
    PASS insertion  core_clk 2.767 ns (limit 3.0)
    PASS skew       utp_clk 0.397 ns (margin 0.5, limit 0.6)
    PASS insertion  utp_clk 1.796 ns (limit 3.0)
    PASS enables    696 gate enable pins, worst setup slack 1.097 ns at u_cfg.u_gate_reply_word2.u_cell/GATE (margin 0.25)
    check_clocks: all passed
