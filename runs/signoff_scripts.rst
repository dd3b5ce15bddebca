Own sign-off scripts on faulty inputs
=====================================

Each of the project's own sign-off scripts was run once on a bad input,
and failed with exit code 1, before it was run on the routed design.

Clock tree
----------

``scripts/check_clocks`` was run on a quick tree built from the placed
database with stock settings, in which the tree builder had put the SRAM
clock pins on a tree of their own::

  core_clk: 6490 flops and 13 SRAM clock pins, earliest 2.444 ns at u_buf.u_buf_bank3.u_macro/A_CLK, latest 3.262 ns at u_reasm.u_vcc_hash.rdata[16]$_DFF_P_/CLK
  FAIL skew       core_clk 0.818 ns (limit 0.6)
  FAIL insertion  core_clk 3.262 ns (limit 3.0)
  PASS skew       utp_clk 0.145 ns (limit 0.6)

The clock-path slew check was tried with a copy of the constraints that
adds ``set_max_transition 0.10 -clock_path [all_clocks]``. It failed in
all six sessions (three corners, two modes), with 583 of 11,704 tree pins
over the limit at slow and 0.635 ns at the worst SRAM clock pin. With a
0.5 ns limit on the flow's tree every session passed, the worst being
0.287 ns at the root buffer of ``utp_clk``. The real constraints set no
such limit, and the script reports the check as not applicable.

TopMetal2
---------

``scripts/check_tm2`` was run on a GDS streamed by the flow's stream script
from the routed ``final.def``, and on a copy with one 10 by 60 um
TopMetal2 rectangle (134/0) added in the top cell. The first passed and
the second failed::

  134/0 in kakapo_iwu: (2147.040, 536.760) to (2157.040, 596.760) um
  FAIL 1 shapes on layer 134/0
  check_tm2: failed, TopMetal2 is reserved for the chip

Scan shift
----------

``scripts/scan_shift`` was run on the netlist of the placed database and
on a copy in which the scan input of the second flop of chain 3 was tied
low. Chain 3 lost 146 of its 300 bits and the other seven chains passed::

  chain 3: bit 0 came out as 0 after 977 shifts, 1 expected
  FAIL chain 3: 146 of 300 bits wrong after 977 flops
  SCAN FAIL 1 chains

Netlist names
-------------

The chain stage names the lockup latch's tie cell and the net that it
drives alike (``scan_lockup_tie``). A Verilog module cannot hold both, so
every reader of the final netlist stops: Yosys in the sign-off command
(``ERROR: Cannot add cell `\scan_lockup_tie' because a signal with the
same name was already created``) and Verilator in the scan shift
(``Instance has the same name as variable``). On development copies with
the net renamed, crossings, structure and the scan shift passed. The
fix is a new name for the net in ``flow/scripts/chains.tcl``, which
rebuilds the design from the chain stage. Until then the checks that read
the netlist stand in ``signoff/pending``.

Routed design
-------------

On ``final.odb`` after the flow's second round of route repair the
scripts gave these results.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - ``check_clocks``
     - fail
     - ``core_clk`` skew 0.844 ns, insertion 2.563 ns; ``utp_clk`` 0.179 ns and 1.445 ns
   * - ``check_tm2``
     - pass
     - no shape on 133 or 134
   * - ``scan_shift``
     - fail
     - the netlist does not build (name clash); with the net renamed in a copy, 8 of 8 chains flush

The clock figures are those of the sign-off command's slow-corner
parasitics (maximum RC), as ``make signoff`` reads them. With the flow's
nominal ``final.spef`` ``core_clk`` gave 0.777 ns of skew and 2.429 ns of
insertion. After the tree was built, with placement parasitics, the skew
was 0.349 ns, so routing added the late tail. On the first routed
database 161 of the 6,503 ``core_clk`` sinks arrived after 2.2 ns, against
1.7 to 2.0 ns for most of them, the latest being the read flops of bank 1
and the configuration counters.
