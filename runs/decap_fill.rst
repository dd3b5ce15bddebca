Decap cells as fill after routing
=================================

The repair after routing ends by filling the rows with plain fill cells
(``sg13g2_fill_8`` to ``sg13g2_fill_1``), which carry only the rails and the
substrate and well ties. The kit also has two decap cells, ``sg13g2_decap_8``
(7 sites, 3.36 um) and ``sg13g2_decap_4`` (4 sites, 1.92 um). Each holds MOS
capacitors between the rails, and its Metal1 runs from each rail into the
cell as fingers, which come within 0.13 um of the cell edge. The comment
at the fill step said that these fingers break Metal1 spacing (M1.b) once
the block is routed, but no run showed it. We filled the routed release 1.1 database with decap cells
and ran the kit's DRC rules on it.

Runs
----

Every run starts from ``final.odb`` of run release11d (the A0 of
``make signoff`` at ``7fdda17``), whose fill was taken out again. In a
session at 4 threads, with the flow's libraries::

  read_db final.odb
  remove_fillers
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supplies
  write_def final.def

``flow/scripts/gds.py`` then streamed each DEF with the kit's cell and SRAM
layouts, and the kit's ``run_drc.py`` ran the Metal1, Activ, GatPoly and
Cont tables of its main deck on the whole die (``--table=metal1
--table=activ --table=gatpoly --table=cont --mp=1``, deep mode).

- Run decap_fill uses the list above. ``filler_placement`` takes the
  widest cell first, so ``sg13g2_fill_8`` (8 sites) goes ahead of
  ``sg13g2_decap_8`` (7 sites), and decap cells land only where a gap
  leaves 4 to 7 sites over.
- Run decap_fill_max uses the platform's own fill list
  (``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``), which
  puts a decap cell in nearly every gap. The NWell and pSD tables were also
  run on it.
- The plain fill of run release11d (its ``final.gds``) was checked with the
  same tables for comparison.

Results
-------

No rule was broken in any run. Run decap_fill was checked alone at 4
threads, the other two side by side at 2 threads each.

.. list-table:: Kit DRC on the whole die, release 1.1 A0
   :header-rows: 1

   * - Run
     - ``decap_8``
     - ``decap_4``
     - Plain fill cells
     - Markers
     - DRC time
   * - release11d (plain fill)
     - 0
     - 0
     - 146,929
     - 0
     - 663 s
   * - decap_fill
     - 2,583
     - 9,423
     - 129,757
     - 0
     - 892 s
   * - decap_fill_max
     - 121,006
     - 10,532
     - 27,383
     - 0
     - 917 s

The tables ran these rules, each with 0 markers in every run: Act.a,
Act.b, Gat.a, Gat.a1, Gat.a2, Gat.b, Gat.d, Gat.g, Cnt.a, Cnt.b, Cnt.c,
Cnt.c.digibnd, Cnt.c.SRAM, Cnt.d, Cnt.e, Cnt.g1, Cnt.g2, M1.a, M1.b, M1.e,
M1.f, M1.g and M1.i. The NWell and pSD tables (NW.b, NW.b1, NW.f1,
NW.f1.digibnd and pSD.c1) gave 0 markers on decap_fill_max and on the plain
fill, in 2,115 s each. The deck's own summary line was the same in every
run::

  KLayout DRC Check Passed: No DRC violations detected in the layout.

Why nothing comes close
-----------------------

Signals route on Metal2 to Metal5, so the router's only Metal1 is the
landing of each Via1 on a pin, inside the cell that owns the pin. Apart
from those landings, the top cell holds no Metal1 but the 926 VDD and VSS
rails. A decap finger can therefore meet routing only where a landing
reaches towards the edge of its own cell.

A finger that overlaps a landing would be a short, and M1.b does not flag
it, because the two merge into one shape. We measured every decap finger
(the decap Metal1 without the rails, which plain fill has too) against
every Via1 landing in KLayout:

.. list-table:: Decap fingers against the 153,886 Via1 landings
   :header-rows: 1

   * - Run
     - Overlaps
     - Under 0.18 um
     - Under 0.30 um
     - Under 0.50 um
     - Closest
   * - decap_fill
     - 0
     - 0
     - 0
     - 1,717
     - 0.440 um
   * - decap_fill_max
     - 0
     - 0
     - 0
     - 1,811
     - 0.440 um

The closest pair in decap_fill_max is at (3457.8, 330.9) um. There the
right-hand VDD finger of ``FILLER_82_7157`` (``sg13g2_decap_8``, R0 at
3454.56, 328.86) ends 0.155 um inside the cell, and the landing on the
input of ``place15461`` (``sg13g2_buf_1``, abutting on the right) starts
0.285 um inside that cell. The next ones are 0.465 um, for example a
``sg13g2_tielo`` beside a ``sg13g2_decap_4`` at (3833.4, 849.6) um. The
same measurement on the B0 database (its ``final.odb`` of run release11d,
filled as decap_fill_max, 121,006 and 10,530 decap cells) gave the same
result, with no overlap and the closest landing at 0.440 um.

Both checks were also run on a small layout holding one cell of each
decap with a landing 0.15 um from a finger and another on top of one. The
deck gave two M1.b markers at the first, both on the same edge pair
``(2.305,2.4;2.305,2.6)|(2.155,2.699;2.155,2.301)``, and none at the
overlap. The measurement counted one pair under 0.18 um and one overlap.

LVS
---

Sign-off's LVS check (``signoff run --only lvs``, run decap_lvs) on the
final database and GDS of decap_fill_max, with the synthesized netlist of
release11d, passed 13 of 13 items in 1,672 s, with the SRAMs as the kit's
black boxes as in every release run. The decap cells' capacitors do not
upset the comparison.

Decision
--------

The decap cells do not break M1.b, or any other rule of these tables,
when they are placed after routing on this database, and LVS passes with
them, so M1.b is no reason to keep them out. Release 1.2 fills with the
platform's list (``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2
sg13g2_fill_1``) in the repair after routing and in the B0 ECO. No target
of the block needs their charge, since only static IR drop is specified,
but they hold the rails of every row against the clock tree's switching
current at no cost in area. They add about 0.10 mW of leakage at typical
as decap_fill_max (Liberty figures, against 20.90 mW in run release11b).
The release's own sign-off run checks the new GDS with the main and extra
rules.

Not checked
-----------

- The other tables of the main deck (Via1 and the upper metals, which the
  decap cells do not draw, among others), the extra rules (which hold M1.c,
  M1.c1 and M1.d), density and antennas.
- The NWell and pSD tables on decap_fill.
- DRC of the B0 database with decap cells (only the landing measurement).
- Power and IR drop with decap cells, which the release's sign-off run
  measures.
