Flow faults seen in CI
======================

Each fault below was put into a copy of the inputs of the bring-up run
(see Flow bring-up before the RTL compiled), and the stage that should
stop did stop, with exit code 1. The overlapping macros were made by odb on
a placed database and met the same ``check_macros`` that the macro and
placement stages run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage
     - Message
   * - output delays of the frame port removed
     - chains (``check_setup`` after stitching)
     - ``[ERROR FLW-0002] check_setup is not clean``, listing ``frm_valid``, ``frm_data[*]`` and the rest
   * - a synchronizer pattern misspelt (``*.u_pin_synch.stage1*``)
     - floorplan, and every stage that reads the SDC
     - ``[ERROR FLW-0001] ... instance '*.u_pin_synch.stage1*' not found``
   * - bank 4 moved over bank 3
     - macros and place (``check_macros``)
     - ``u_buf.u_buf_bank3.u_macro overlaps u_buf.u_buf_bank4.u_macro``, ``[ERROR FLW-0004] 1 macro placement faults``
   * - the SRAM array supply left unconnected
     - grid (``check_supplies``)
     - ``u_buf.u_buf_bank1.u_macro/VDDARRAY! is on no net``, ``[ERROR FLW-0003] 13 supply pins are on no net``

``check_placement`` passed the overlapping macros, which is why the flow
has a macro check of its own. ``check_power_grid`` alone would not see a
pin that is on no net at all.
