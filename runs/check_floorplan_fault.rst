Floorplan check on a faulty database
====================================

``scripts/check_floorplan`` was run on a copy of the placed database of
trial 3 in which bank 3 was turned from MX to R0 in place and
``frm_valid`` was moved to the north edge, both by odb. It failed as it
should, with exit code 1::

  FAIL row middle   u_buf_bank3 is R0, u_buf_bank3 off the site and row grid
  FAIL regions      west 260.16 and 310.08 um, configuration gap 100.16, frame gap 110.24, channel A -38.70
       u_buf.u_buf_bank0.u_macro and u_buf.u_buf_bank3.u_macro -38.70 um apart
  FAIL macros       13 macros, closest pair -38.70 um apart
  FAIL halos        1815 cells within 10 um of a macro
       frm_valid at (2000.10, 1073.16) on Metal2 is outside the frame gap
  FAIL pins         frame: 72 on the bottom edge
  check_floorplan: 5 failed

Turning the macro about its origin moved its outline up by its height, into
channel A and over bank 0, so the spacing, halo and channel items fail as
well as the orientation. The same check on the unchanged database passes
every item.
