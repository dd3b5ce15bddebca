First full pass of the A0
=========================

``make signoff`` rebuilt the A0 from a clean checkout to a filled GDS in
``build/signoff/kakapo_iwu`` (flow of commit ``1dab051``, RTL of commit
``537e5c4``, 4 threads and 8 for routing) and ran the whole sign-off on
it, ``signoff run signoff/kakapo_iwu.toml``, in ``func`` and ``shift`` at
the slow, typical and fast corners, with DRC and LVS, followed by the
project's own checks. Its final netlist is identical to that of run 4
(same checksum), so the figures of run 4 apply to it. A second sign-off
run judged the run 4 build itself and wrote ``runs/signoff.csv``.

Verdict
-------

The whole run on the ``make signoff`` build ended::

  PASS  drc          3 of 3 items passed, 3062 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kakapo_iwu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``levels`` has nothing to judge in a flat block, ``faults`` finds no
project fault listed, and neither ``frozen`` nor ``rebuilt`` is used by
the A0. The run on the run 4 build passed the same items but was
reported as a failure, because its pending list still held the rows of
trial 3, under which nothing failed any more. ``make signoff`` took 1 h
54 min in all, of which the flow took 55 min and DRC 51 min.

The pending list was emptied before the run, because every item that it
held had passed on the run 4 build: the readers of the final netlist
(structure, crossings, equivalence, RTL, gate simulation, power, IR),
the counter path, the SRAM output's capacitance and the ``core_clk``
skew.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Plan
   * - setup
     - met in every mode at every corner (slack, 42 items); +0.48 ns in the
       flow's view of the same corners
     - none
   * - hold
     - met at every corner; +0.05 ns in the flow's view
     - none
   * - slew, capacitance, fanout
     - no violation (electrical, 19 items)
     - none
   * - clocks
     - sign-off's clock items pass (16); ``core_clk`` skew 0.282 ns and
       insertion 2.167 ns, ``utp_clk`` 0.266 ns and 1.480 ns (own check,
       limits 0.6 and 3.0 ns)
     - none
   * - DRC by rule
     - 0 markers with the kit's main and extra rules (3 items); density was
       not checked, since the block has no fill of its own
     - density is checked at the chip, after its fill (integration note)
   * - LVS
     - 13 of 13 items pass; the SRAMs are the kit's black boxes
     - none
   * - antennas
     - no violation after one diode in the second repair round
     - none
   * - IR drop
     - 0.12% (1.45 mV) static drop at 58.2 mW, fed at the 46 TopMetal1 pin
       shapes of each net
     - none
   * - routing
     - no overflow, no router marker, no open or short (routing, 6 items)
     - none
   * - netlist
     - equivalence, RTL match, structure and crossings pass, each with
       ``scan_en`` and ``test_mode`` held low
     - none
   * - function on the final netlist
     - gate simulation passes (20 items), coverage and mutants pass
     - none

Own checks
----------

Each of the project's own checks passed on the same build:

- ``scripts/xcheck.sh``: ``XCHECK PASS``.
- ``scripts/check_floorplan``: 51.86% at the floorplan, 4.0000:1, the
  three macro rows, gaps, halos, pins on their sides, 8 chains of 976 and
  977 flops with one lockup latch.
- ``scripts/check_clocks``: ``core_clk`` skew 0.282 ns and insertion
  2.167 ns, ``utp_clk`` 0.266 ns and 1.480 ns. The SDC sets no clock-path
  slew limit, so that part reports N/A.
- ``scripts/check_tm2``: no shape on TopMetal2 or TopVia2.
- ``scripts/scan_shift``: all 8 chains flush (``SCAN PASS``).
- ``flow/scripts/b0_budgets.tcl``: the frame port has +0.466 ns of setup
  and +0.109 ns of hold at the B0 budget of 4.43 ns, and the lookup port
  +1.708 ns and +0.068 ns at 4.26 ns (see the run 4 record).

Sign-off figures of the run, from its report::

  setup_slack_func_slow_1p08V_125C_ns   0.466    hold_slack_func_fast_1p32V_m40C_ns   0.048
  setup_slack_shift_slow_1p08V_125C_ns  4.778    hold_slack_shift_fast_1p32V_m40C_ns  0.048
  clock_skew_ns 0.268   port_skew_ns 0.212   clock_slew_ps 143 (typical)
  power_mw 58.2 (clock 22.4, macros 5.5)      ir_drop_pct 0.12
  cell_area_um2 945,277   utilisation_pct 57.9   wire_length_um 3,963,168

``runs/signoff.csv`` holds the main figures. It is written by ``signoff
run signoff/kakapo_iwu.toml --record`` (here on the run 4 build) and is
what the ``record`` check compares the next run with.

What the runs leave out
-----------------------

- Equivalence and the RTL match compare only with ``scan_en`` and
  ``test_mode`` low, so the ``scan_out`` pins are not compared there. The
  shift is covered by ``scripts/scan_shift``, and capture is not simulated.
- Crossings in ``shift`` are not searched, and the reset crossing in
  ``shift`` is listed with its reason and not verified.
- Power comes from a run without cell delays, so glitch power is left out.
  IR drop is static with ideal supplies at the TopMetal1 pins.
- LVS treats the SRAMs as the kit's black boxes.
