Flow bring-up before the RTL compiled
=====================================

While the units were still being written we brought the stages up on a
temporary netlist: the final top, the thirteen SRAM wrappers under their
final instance paths, the common synchronizer, reset and clock gate
modules, and about 10,900 cells of registered logic. The floorplan took the
planned cell area (0.5 mm2) so that the macro rows stood where they will.
The netlist was never part of the repository. Four faults were found and
fixed there.

Core Metal5 straps
------------------

The first grid had Metal5 straps across the rows as well as over the SRAMs.
pdngen could not close them east of the MAC ways::

  [WARNING PDN-0178] Remaining channel (3910.5600, 857.8400) - (4055.0400, 873.4000) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

In the rows Metal5 runs beside the Metal1 rails and meets only TopMetal1,
so it carries nothing the TopMetal1 straps do not. We keep Metal5 for the
stripes over the SRAMs and join the rails straight to TopMetal1 by via
stacks. The grid then built in about a second.

Macro spacing
-------------

``place_macro`` snaps a macro so that its pins sit on tracks. Four gaps
came out at 39.68 um, which the floorplan check reported::

  u_buf.u_buf_bank1.u_macro and u_buf.u_buf_bank2.u_macro 39.68 um apart
  FAIL macros       13 macros, closest pair 39.68 um apart

The macro stage now rounds each position to a whole site, away from the
neighbour it was measured from, and places with ``-exact``. The closest
pair is 40.16 um apart.

Scan pins before stitching
--------------------------

``scan_replace`` leaves every SCD and SCE pin open until the chains are
stitched, so ``check_setup`` after global placement listed them as
unconstrained. The check moved to the chain stage, right after stitching.

Scan port clocks
----------------

When the UTOPIA flops fill more than one chain, a chain starts and ends in
that domain. The scan ports therefore take the clock of the flop at their
end of the chain, found by walking from the port through buffers
(``flow/sdc/scan_ports.sdc``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast, ideal clocks)
   * - placed, temporary netlist
     - -0.11 ns
     - -0.60 ns

Not run: global routing, so no overflow or DRC figure.
