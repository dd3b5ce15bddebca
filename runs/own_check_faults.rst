Own sign-off checks on planted faults
=====================================

Each of the project's own checks that ``make signoff`` runs has a
``[[fault]]`` entry in ``signoff/kakapo_iwu.toml``. A script under
``tests/faults`` damages a copy of the build (or of the RTL), and the
check's make target must then fail and print the expected line, after it
has passed on an undamaged copy. We ran the entries on a copy of the run 4
build, which holds the databases, GDS, netlist and corner SPEFs that make
signoff leaves::

  signoff run signoff/kakapo_iwu.toml -D build=build/signoff/kakapo_iwu --only faults --out build/so_faults -j 1
  PASS  faults       6 of 6 items passed, 469 s

Results
-------

Every target passed on the clean copy and exited with 2 (make's code for
a script that exited 1) on the damaged one.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Fault
     - Target
     - Planted
     - Printed
   * - ``x_after_reset``
     - ``xcheck``
     - reset of the configuration skid count removed from
       ``rtl/iwu_cfg.v``
     - ``188 of 728 cycles with X or Z on a control output``,
       ``XCHECK FAIL`` (``cfg_in_ready`` unknown from 4723 ns on)
   * - ``moved_macro``
     - ``check-floorplan``
     - ``u_buf.u_buf_bank4.u_macro`` moved 20.16 um east in
       ``3_3_place.odb``
     - ``FAIL columns      banks 3 to 5 under banks 0 to 2, way 1 over way 0``
   * - ``slow_clock_branch``
     - ``check-clocks``
     - ``sg13g2_dlygate4sd3_1`` in place of the ``sg13g2_buf_8`` above the
       leaf of ``u_mac.lkp_rsp_valid`` (``clkbuf_7_94__f_core_clk_south_net``)
     - ``FAIL skew       core_clk 1.182 ns (limit 0.6)``
   * - ``tm2_shape``
     - ``check-tm2``
     - a 10 by 60 um rectangle on 134/0 in the top cell of ``final.gds``
     - ``FAIL 1 shapes on layer 134/0``
   * - ``broken_chain``
     - ``scan-shift``
     - ``SCD`` of ``u_reasm.probe_vci[9]``, the first flop of chain 3,
       tied to ``1'b0`` in ``final.v``
     - ``FAIL chain 3: 146 of 300 bits wrong after 977 flops``
   * - ``slow_lookup_port``
     - ``b0-budgets``
     - the 8 buffers between the ``u_mac.lkp_req_ready`` flop and its pin
       made ``sg13g2_dlygate4sd3_1`` in ``final.odb``
     - ``FAIL lookup outputs (4.26 ns)``, setup slack -4.390 ns at slow

The moved bank also came within 20.00 um of bank 5 and over 107 cells, so
``macros`` and ``halos`` failed beside ``columns``. The slower clock
branch pushed the ``core_clk`` insertion delay to 3.068 ns, over its
3.0 ns limit as well.

B0 budgets
----------

``flow/scripts/b0_budgets.tcl`` printed its slack table and exited 0
whatever the slack, so it could not fail ``make signoff``. On the damaged
database the old script printed the -4.390 ns and still exited 0. It now
prints a ``FAIL`` line for each port group with a negative setup or hold
slack and exits 1.

It also took the frame budget from ``flow/sdc/func.sdc``. On a copy of the
constraints with the frame budget set back to A0's 3.40 ns, the old script
reported the frame inputs at +1.496 ns under the 4.43 ns heading. The
script now sets both B0 budgets itself, and reads +0.466 ns there.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - run 4 database
     - all slack positive, exit 0
     - ``b0_budgets: all met``, exit 0
   * - lookup buffers made delay cells
     - lookup outputs -4.390 ns, exit 0
     - ``FAIL lookup outputs (4.26 ns)``, exit 1
   * - frame budget 3.40 ns in the SDC
     - frame inputs +1.496 ns
     - frame inputs +0.466 ns

Not covered
-----------

- The clock-path slew part of ``check_clocks`` has no limit in the SDC
  and reports not applicable, so the clock fault does not reach it.
- The lookup fault breaks A0's own 3.40 ns budget too, so it does not
  show a path that only the B0 budget catches.
- The copied build was 543 MB, so every file was copied and the
  ``needs`` lists, which matter only past 3 GB, were not exercised.
  A whole ``make signoff`` has not been run with these entries.
