Hand-off views of the A0
========================

``make views`` wrote the hand-off views of the run4 database, copied with
its GDS and netlists into ``build/kakapo_iwu``. Run4's final netlist is the
one that ``make signoff`` built in the first full pass, so these views
stand for the signed-off A0. The committed ``views/a0`` files come from
this run. B0 is not built yet, and its views were not made.

Commands
--------

::

  make views
  make views-commit
  signoff validate signoff/kakapo_iwu.toml
  signoff run signoff/kakapo_iwu.toml -D build=build/kakapo_iwu --only rebuilt --out build/so_rebuilt

The target ran twice from an empty ``views`` folder, at 4 threads, one
OpenROAD session at a time. It took 6 min 21 s and 6 min 17 s::

  layout session (abstract, netlists, extraction, 3 SPEFs)   19 s
  timing model, slow / typical / fast                         60 s / 62 s / 58 s
  function SDC / shift SDC                                    86 s / 91 s
  GDS copy, derived SDC, read-back check                      2 s

The two SDC sessions take longest, because the port delays count from a
register near the mean clock arrival, which the SDC finds by timing the
whole block at both corners.

Files
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/kakapo_iwu/views``
     - Size
     - Committed
   * - ``kakapo_iwu.gds``
     - 67.3 MB
     - no
   * - ``kakapo_iwu.lef``
     - 44 kB
     - ``views/a0/kakapo_iwu.lef``
   * - ``kakapo_iwu_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 205 kB each
     - ``views/a0``
   * - ``kakapo_iwu.v``
     - 12.0 MB
     - no
   * - ``kakapo_iwu_pg.v``
     - 17.4 MB
     - no
   * - ``kakapo_iwu_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 57.1 MB each
     - no
   * - ``kakapo_iwu_func.sdc``, ``kakapo_iwu_shift.sdc``
     - 437 kB each
     - no

The whole folder takes 257 MB. The three SPEFs equal the sign-off's
parasitics of its run on the run4 build, apart from the date line.

Abstract
--------

The first abstract, written with ``-bloat_occupied_layers`` alone,
blocked every layer only up to x = 4274.88 um::

  LAYER Metal1 ;
   RECT  0 0 4274.88 1073.52 ;

The A0 has no pin on the east edge, so the shapes on each layer end at the
core and the east 19.2 um of the outline were left open to the chip's
router on Metal1 to TopMetal1. The view script now adds the outline as an
obstruction on those six layers in its own session before the abstract is
written, and every layer reads ``RECT 0 0 4294.08 1073.52``. The default
bloat (no option) was tried too. It left gaps between macros open on
every layer (8,203 rectangles on Metal4 alone) and was not used.

Checks
------

``scripts/check_views`` passed on both runs::

  PASS pins         251 pins (249 signal, 2 supply) on Metal2 231 Metal3 18 TopMetal1 92
  PASS pin_layers   supplies on TopMetal1, signals on Metal2 and Metal3
  PASS blockages    Metal1 to TopMetal1 over the outline
  PASS model/slow   248 pins with arcs
  PASS corner_order 131 outputs, slow > typical > fast, fast at 0.38 to 0.43 of slow

It failed, as it must, on a copy of the views with one lookup pin moved to
Metal4, a TopMetal2 blockage added, the typical model's ``frm_ready``
setup arc renamed to hold, and the slow model copied in as the fast one,
the case of several corners in one session::

  FAIL pins         ... lkp_req_mac[0]: shapes {{Metal4 4061660 0 4061860 720}}, database {{Metal2 4061660 0 4061860 720}}
  FAIL pin_layers   ... lkp_req_mac[0] on Metal4
  FAIL blockages    ... TopMetal2 blocked (1 shapes)
  FAIL model/typ    248 pins with arcs frm_ready has {hold}
  FAIL corner_order 131 outputs, ... fast at 1.00 to 1.00 of slow cfg_in_ready 2.52633 1.58760 2.52633 ns
  check_views: 5 failed

``scripts/model_sdc`` failed on an SDC that does not source the
environment and on one with a second ``set_driving_cell``::

  FAIL model_sdc: flow/sdc/crossings.sdc sources flow/sdc/environment.sdc 0 times, not once
  FAIL model_sdc: set_driving_cell is left in /tmp/vx/bad2.sdc

The written mode SDCs were read back in a session of their own, with the
view SPEFs at slow and fast. ``check_setup`` was clean, and the slack
equals that of the flow's own SDC in the same session and the sign-off's
figures of the first full pass:

.. list-table::
   :header-rows: 1

   * - Mode
     - Written SDC, setup / hold
     - Flow SDC, setup / hold
   * - func
     - +0.466 / +0.048 ns
     - +0.466 / +0.048 ns
   * - shift
     - +4.778 / +0.048 ns
     - +4.778 / +0.048 ns

``signoff validate`` accepted the two ``[[rebuilt]]`` entries. The
``rebuilt`` check passed after the second run, on files written afresh::

  PASS  rebuilt      4 of 4 items passed, 0 s
        pass views/a0/kakapo_iwu.lef: equals build/kakapo_iwu/views/kakapo_iwu.lef
        pass views/a0/kakapo_iwu_slow.lib: 0 entries differ from build/kakapo_iwu/views/kakapo_iwu_slow.lib

With one LEF pin moved by 0.96 um and one slow clock-to-output figure
raised by 0.1 ns in the committed copies, it failed::

  FAIL  rebuilt      2 of 4 items passed, 0 s
        fail views/a0/kakapo_iwu.lef: differs from build/kakapo_iwu/views/kakapo_iwu.lef
        fail views/a0/kakapo_iwu_slow.lib: 1 entries differ from build/kakapo_iwu/views/kakapo_iwu_slow.lib: kakapo_iwu/bus/frm_data[0]/timing/cell_rise/values (2.64331 against 2.54331)

Models against flat timing
--------------------------

The slow model was compared with flat timing of the run4 database at the
slow corner, in a session with the slow view SPEF and the derived SDC,
once as written and once after ``unset_timing_derate``. For each port the
session reported the worst path (``report_checks -from`` or ``-to``), and
the figures were set against the model's arcs: the latest and earliest
arrival that each input allows, and the clock-to-output at 20 fF.

.. list-table::
   :header-rows: 1

   * - Model less flat, slow
     - Flat without derates
     - Flat with 5% derates
   * - latest input arrival (setup), 113 inputs
     - -0.1 to +0.1 ps
     - +62 to +285 ps
   * - earliest input arrival (hold), 113 inputs
     - -0.1 to +0.1 ps
     - -61 to -175 ps
   * - clock-to-output, 131 outputs
     - -32 to +87 ps
     - -37 to -168 ps

``write_timing_model`` therefore times the block without the SDC's
derates, and the models are optimistic by the derate's share at every
port. The clock-to-output tables also differ from flat timing without
derates, by 87 ps above it at ``lkp_rsp_vc[2]`` and 32 ps below it at
``cfg_out_data[27]``. We did not trace the cause. The integration note
gives these margins. The comparison was run by hand, and its scripts are
not part of the project.

Not done
--------

- B0 views. The B0 build does not exist, so ``make views-b0`` stops at
  the missing ``eco/b0/func.sdc``. Its LEF and Liberty are to be committed
  under ``views/b0`` with a ``[[rebuilt]]`` entry in the B0 configuration.
- The views of the ``make signoff`` build itself. Its netlist equals
  run4's, and the views were made from the run4 copy.
- The models were compared with flat timing at the slow corner only, and
  not at a chip-level instance. The derates that they leave out are not
  put back into them.
- The models cover function. ``test_mode`` has no arc, ``scan_en`` has
  none to the UTOPIA flops, and no shift-mode model was written.
- The Liberty files list VDD and VSS as plain input pins, as
  ``write_timing_model`` writes them.
- The abstract has no antenna figures (see the integration note).
- The netlists and SPEFs were not read by another tool after writing.
