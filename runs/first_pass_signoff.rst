First sign-off checks on the routed A0
======================================

The routed and filled database of run trial3_final (``final.odb`` and
``final.gds`` of commit ``0ee3718``) was judged by ``signoff run`` group by
group, each group in an output folder of its own, and by the project's own
scripts. A whole run was not made: DRC was still running when the
session's time ran out, with 0 markers in the six of nine parts that had
finished.

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Plan
   * - netlist readers (structure, crossings, equiv, rtl, gatesim, power, ir)
     - cannot run: the chain stage named the lockup latch's tie cell and its
       net alike (``scan_lockup_tie``), and Yosys stops at ``Cannot add cell
       `\scan_lockup_tie'``; on a copy with the net renamed, crossings (8 of
       8) and structure (7 of 7) pass
     - the chain stage now names the net ``scan_lockup_reset_n``; rebuild
       from the chain stage
   * - setup
     - -0.047 ns at slow in func, one endpoint (``u_cfg.counter[5][0]`` to
       ``u_cfg.counter[5][30]``)
     - repair after the tree fix below, or a carry lookahead in the counter
   * - hold
     - met (+0.039 ns)
     -
   * - slew, capacitance
     - ``u_ctx_crc`` ``A_DOUT[36]`` drives 69.4 fF against 64 fF at slow
     - keep the CRC context's read flops beside the macro pins
   * - routing, placement, grid, macros, antennas
     - pass
     -
   * - clocks (own script)
     - ``core_clk`` skew 0.844 ns against 0.6 (signoff's max-RC
       parasitics), insertion 2.563 ns; ``utp_clk`` 0.179 ns and 1.445 ns
     - a trunk in channel B with taps into channel A through the gaps, so
       that no branch net crosses the middle macro row
   * - LVS
     - 13 of 13 items passed on the first repaired database
     -
   * - DRC
     - not finished (see above)
     - run again on the rebuilt database
   * - TopMetal2 (own script)
     - no shape
     -
   * - scan shift (own script)
     - the netlist does not build (same name clash); on a copy with the net
       renamed all eight chains flush
     - rebuild from the chain stage
   * - IR drop
     - not measured (needs the netlist's power)
     - after the rebuild

Not run: a whole ``signoff run``, ``make signoff`` end to end, and the A0
timing run with the B0 budgets on the routed database.
