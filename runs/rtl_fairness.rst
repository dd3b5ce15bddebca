RTL change: PHY fairness and the time of VC_CLOSE
=================================================

Two findings of the design review on the first frozen RTL (commit
``537e5c4``) changed the RTL (Kakapo-IWU design review, rows F1 and F2).
This record covers the change, the bench runs and the synthesis check.

Cause
-----

F1. In ``iwu_rx`` the selected PHY kept the UTOPIA port as long as it
reported another cell (``stay`` needed only the served PHY's own flag).
With two PHYs holding cells the second waited until the first was empty.
The new fairness run on the frozen RTL stops at the bench's error limit:

::

    ERROR 11294.0 ns: PHY 3 kept the port while PHY 1 waited
    ERROR 11294.0 ns: PHY 1 waited for 2 cells of other PHYs, bound 1

F2. In ``iwu_mac`` a lookup wins every table cycle. With a lookup in
every cycle the engine never read a row, so the MAC flush of
``VC_CLOSE`` waited for the lookups to stop and no bound could be
stated. The mac run, which now closes a VC among 9,000 lookups at one
per cycle, fails on the frozen RTL:

::

    ERROR 299335.0 ns: case flushes_while_lookups_take_every_cycle: request not answered within the reply window
    ERROR 346676.0 ns: VC_CLOSE took 11562 cycles, bound 10100

Change
------

- ``iwu_rx``: at the end of a cell the next PHY is the first one in turn
  after the served PHY among the enabled PHYs that reported a cell. The
  served PHY goes on back to back only when no other PHY waits. Polling,
  port timing and the cell FIFO are as before.
- ``iwu_mac``: while ``mac_req`` is high, an engine read or write that a
  lookup holds back clears ``lkp_req_ready`` for one cycle, so the access
  gets the cycle after next. No flop was added. Learning and aging outside
  a configuration request still wait for free cycles, so the learning
  queue still drops and counts in ``CNT_LEARN_DROP``.

The interface note states both bounds: with N enabled PHYs a PHY waits
for at most N-1 cells of others, and ``VC_CLOSE`` replies within 10,100
core cycles at any lookup rate with ``MAC_AGE`` 0 or at least 1,024.

Bench evidence
--------------

The bench now checks the selection order at every cell and the wait of
every PHY against the number of enabled PHYs less one. The new run
``+test=fairness`` opens windows with tighter bounds, and every run times
each ``VC_CLOSE`` against the bound. Lines from the sign-off function run
(``signoff run ... --only lock,design,bench,coverage,mutants``):

::

    fairness two_phys_busy: 32 cells, worst wait 1 cells of other PHYs (bound 1), 27.97 cycles per cell
    fairness four_phys_busy: 48 cells, worst wait 3 cells of other PHYs (bound 3), 27.98 cycles per cell
    fairness three_of_four_enabled: 30 cells, worst wait 2 cells of other PHYs (bound 2), 27.97 cycles per cell
    figures: bench_vc_close_cycles=2618 bench_rx_cycles_per_cell=27 bench_tx_bubbles=0 bench_lkp_latency_cycles=4 bench_phy_wait_cells=3 bench_rx_shared_cycles_per_cell=27.98
    PASS  coverage     3 of 3 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 120 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL ``537e5c4``
     - Changed RTL
   * - ``rx_cycles_per_cell``, one PHY back to back (workload)
     - 27.00
     - 27.00
   * - Worst wait, two PHYs busy (bound 1)
     - 6 cells when the run stopped, fail
     - 1
   * - Worst wait, four PHYs busy (bound 3)
     - not reached
     - 3
   * - Cycles per cell while PHYs take turns
     - no turns taken
     - 27.98
   * - ``errors`` run (PHY hand-over)
     - fail, PHY 2 kept the port while 0, 1 and 3 waited
     - pass
   * - ``VC_CLOSE``, lookup in every cycle (mac)
     - 11,562 cycles, fail
     - 3,607 cycles
   * - ``VC_CLOSE``, workload
     - 2,618 cycles
     - 2,618 cycles
   * - Coverage, lines and branches
     - 98.7%, 98.2% (first_full_pass)
     - 98.73%, 98.16%
   * - Mutants caught, all and control
     - 93.3%, 95% (first_full_pass)
     - 93.3% (28 of 30), 95% (19 of 20)
   * - Cells at synthesis, total
     - 47,056 (run4)
     - 47,065
   * - Logic cells without buffers, delay cells and ties
     - 35,861
     - 35,933
   * - Flops
     - 7,813
     - 7,813
   * - Cell and macro area at synthesis (um2)
     - 2,320,325
     - 2,323,363

The synthesis figures come from ``make synth BUILD=build/synth_check``
(``synth_stat.txt``), with the same settings as run4.

Not done
--------

- The changed RTL has not been through the flow. The signed-off A0
  layout, its sign-off figures and the B0 work rest on the first freeze,
  so A0 has to be built and signed off again from this RTL. The outline
  stays as frozen.
- Gate-level simulation, equivalence and the other sign-off checks of
  the full run were not run here.
- While PHYs take turns the port carries one cell per 28 cycles, since
  each change of PHY costs the selection cycle that UTOPIA Level 2
  requires. The locked 27-cycle goal is measured with one PHY sending,
  as before.
- The ``VC_CLOSE`` bound assumes ``MAC_AGE`` 0 or at least 1,024. Below
  10, aging can keep the table engine busy, and a flush may never end.
