Kakapo-IWU design review
========================

Before design work the plan was worked through with concrete cases:
traffic at full rate, resets and mode changes, and the budgets recomputed
across boundaries and corners. Each row below is a fault that a failing
case showed, with the fix now in the specification or the reason for
none, and the run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The switch drops ``frm_ready`` in the middle of a slot read. A walk
       that waits collides with the cell write started one cycle after
       it. A walk that carries on delivers some ten words that a
       two-entry skid buffer cannot hold.
     - high
     - A 16-word output FIFO follows the gather register. A read walk is
       granted only when the FIFO has room for the slot and for all words
       already in flight, so walks never wait. Only the aligner and the
       output stage stop while ``frm_ready`` is low.
     - ``+test=ready``, ``frm_ready`` toggled inside slots while cells
       arrive at full rate, with every beat checked once
   * - 2
     - A read walk and a write walk start together and meet at every
       bank. Two walks that overlap also want two slot addresses on one
       address bus at once.
     - medium
     - The bank-0 arbiter grants one walk per cycle, the read first.
       Each bank has its own address and enables, carried along with the
       walk.
     - ``+test=walks``, a cell write made ready in the cycle a read walk
       is granted
   * - 3
     - An outbound stream whose ready is only registered refuses a beat
       in one cycle and overwrites it at the next edge. At full rate such
       a stream either drops or duplicates beats.
     - high
     - On ``frm``, ``cfg_out`` and ``lkp_rsp`` the output register and a
       holding register load under the ready pin itself, through a buffer
       tree. ``cfg_in`` and ``lkp_req`` have a ready from a flop and a
       skid buffer for the extra beat. In A0 this path already meets the
       B0 frame budget.
     - ``+test=ready``, random ready on each outbound stream, and the A0
       timing run with the B0 constraints
   * - 4
     - The configuration unit writes a VC's context after the reassembly
       has read it for a cell and before the write-back, which then undoes
       the write. After a close, the context can still point at a chain
       whose slots are back in the free list.
     - medium
     - The reassembly's sequencer makes every configuration access to the
       VC table and the two contexts, and only between cells. It also
       returns a closing VC's open chain. Each writer of a context changes
       only its fields, through ``A_BM``.
     - ``+test=config``, a VC written and closed in mid-frame at full rate
   * - 5
     - When many open VCs share a hash index, a lookup reads an ever
       longer run of entries, takes longer than a cell period, and the
       FIFO overflows.
     - medium
     - A lookup probes four places at most. ``VC_OPEN`` refuses a
       VPI/VCI whose four places are taken (status 3).
     - ``+test=workload`` with four VCs on one index at full rate, and
       ``+test=config`` for the refusal
   * - 6
     - With ``core_rst_n`` falling 2 ns ahead of a clock edge, ready drops
       inside the cycle. The sender samples it still high, and a word that
       it counts as delivered is lost.
     - medium
     - Each reset pin enters every domain that it reaches through a
       synchronizer, and the port handshake flops take its output, so a
       port goes idle on a clock edge. The specification counts the edges from pin to idle
       port and includes them in the minimum reset length.
     - ``+test=core_reset`` and ``+test=utp_reset``, resets at random
       phases during transfers on every port
   * - 7
     - A pulse on ``utp_rst_n`` arrives as the core is reading the tenth
       word of a cell. Nothing tells the read side of the FIFO, which then
       treats the middle of the following cell as its header.
     - medium
     - ``core_rst_n`` has a synchronized copy in each domain, and each
       FIFO side is cleared by the copy in its own clock. ``utp_rst_n``
       touches only the receive state machine and the port, and a cell cut
       by it is never committed. The tables-ready level reaches the UTOPIA
       side through ``iwu_sync``.
     - ``+test=utp_reset`` and ``+test=both_resets``, a reset at every
       word of a cell, each domain alone and both together
   * - 8
     - With two FIFO places the core has only about 20 cycles to start on
       a cell. One configuration access or a long probe sequence stalls
       the UTOPIA port, which then needs more than 27 cycles per cell.
     - medium
     - The worst gap is derived in the specification from the pointer
       crossings and the sequencer's counts. Depths 3 and 4 cover it, and
       depth 2 falls a few cycles short in the worst case.
       ``RX_FIFO_CELLS`` may take only a covering value.
     - ``+test=workload`` with configuration traffic and four-probe VCs,
       ``rx_cycles_per_cell`` at 27
   * - 9
     - The SRAM data, mask and address inputs need up to 1.05 ns of hold
       at the slow corner. A macro clock early enough to cover it would
       arrive 0.73 ns ahead, more than the 0.6 ns skew target, and the delay cells were not in
       the area or the channels.
     - low
     - SRAM clocks stay in the balanced tree. The driven SRAM inputs get
       delay cells (two on data and address, one or two on the enables,
       about 2,200), counted in the channel sizes. ``A_BM`` is tied high
       outside the contexts and needs none.
     - hold at the slow and fast corners after the clock tree and at
       sign-off
   * - 10
     - If no chain may mix the two clock domains, the chain lengths differ
       by 44% at depth 2 and 34% at depth 4, where the target allows
       20%.
     - low
     - The flops are ordered with the UTOPIA domain first and cut into 8
       equal chains. The one chain that holds the boundary passes into
       the core through one lockup latch (``sg13g2_dllrq_1``).
     - chain script in CI, and the scan shift simulation through every
       chain
   * - 11
     - The two clock trees differ by about 2 ns of insertion delay. A
       capture pulse given to both at once from the tester makes the paths
       between the domains race.
     - low
     - A pattern pulses one domain only. The first synchronizer stages
       and the FIFO read register are masked. The shift constraints source
       the crossing constraints, so the functional paths between the
       domains keep their 8.51 ns bounds in ``shift``.
     - the capture procedure in the specification (the scan shift
       simulation covers shift only)
   * - 12
     - The size check reads the locked limit of 64,000 cells and passes a
       design of up to 96,000, three times the planned 32,000.
     - medium
     - None. The locked number is an upper bound, and synthesis settings
       on their own can change the count by half. The project checks its
       count against 32,000 at trial synthesis, where the count also
       selects ``RX_FIFO_CELLS``.
     - trial synthesis count against 32,000
   * - 13
     - No locked file holds the B0 frame and lookup budgets (4.43 ns and
       4.26 ns). An edit of the B0 budget file could loosen them without
       any check failing.
     - medium
     - None. The budgets of a late change belong to that revision's
       configuration. Its budget file comes first in the B0 configuration,
       before the locked base limits, and each review compares it with the
       specification's targets.
     - B0 sign-off run

Further cases in the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - A UTOPIA reset in mid-cell clears FIFO state that the core still
       reads, and the core loses or misreads cells and counts meant to
       survive the reset.
     - high
     - Cells are committed whole. ``utp_rst_n`` resets only the receive
       state machine and the port, and the write pointer and runt count
       are cleared only by the UTOPIA copy of ``core_rst_n``.
     - ``+test=utp_reset``, a reset at every word of a cell with the
       core's frames and counters checked afterwards
   * - B
     - A VC is closed with frames still queued. Its index is opened again,
       and the old frames leave with the new user's headers.
     - high
     - ``VC_CLOSE`` drops the VC's queued frames, waits for a frame that
       has started on ``frm`` to end and flushes the VC's MAC entries
       before it replies.
     - ``+test=config``, a close with frames queued and one leaving,
       then a reopen with new headers, and ``+test=mac`` for the flush
   * - C
     - Cells stop on a VC in mid-frame. The unfinished frames hold their
       slots for ever, and the cell buffer fills.
     - medium
     - The reassembly timeout drops an open frame that has had no cell
       for ``REASM_TIMEOUT`` ticks of ``REASM_TICK`` cycles. The scan
       runs between cells, one VC per step.
     - ``+test=buffer``, open frames left on silent VCs until the buffer
       would fill, and ``+test=long_timeout`` at ``REASM_TIMEOUT`` 0xFFFE
       and 0xFFFF
   * - D
     - Removing one VC table entry leaves an empty place in the probe
       sequence of another live VC, whose cells are then missed.
     - high
     - A lookup goes on past empty places to the fourth. ``VC_OPEN``
       checks all four places for the same VPI/VCI before it takes the
       first empty one. ``VC_CLOSE`` empties only the matching place.
     - ``+test=config``, VCs sharing one index opened, one closed, the
       others still found, and a reopen
   * - E
     - The logic behind a port enters reset while the port still
       handshakes, and a transfer is accepted that nothing will carry
       out.
     - medium
     - ``iwu_reset`` resets the port handshake flops one cycle before the
       logic, and releases them together with it.
     - ``+test=core_reset`` and ``+test=utp_reset``, the port idle a cycle
       before the logic at each reset

Findings on the frozen RTL
--------------------------

These cases were worked through the RTL of the first freeze. The fixes
changed the RTL, so they move the freeze (Kakapo-IWU specification, RTL
freeze).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - PHYs 1 and 3 both hold cells. PHY 3 is selected and keeps the
       port while it reports another cell, so PHY 1 waits until PHY 3 is
       empty, however long that takes.
     - medium
     - The next PHY is chosen round robin among the enabled PHYs that
       reported a cell, and the served PHY goes on back to back only when
       no other waits. With N enabled PHYs a PHY waits for at most N-1
       cells of others. One busy PHY still gets 27 cycles per cell, and
       PHYs that take turns get 28, one selection cycle each.
     - ``+test=fairness``, two and four PHYs always holding cells and
       three of four enabled, with the bound checked at every cell;
       every other run checks the order
   * - F2
     - The segmenter sends a lookup in every cycle while ``VC_CLOSE``
       flushes the MAC table. Lookups win every table cycle, so the flush
       never reads a row and the reply never comes. No bound on
       ``VC_CLOSE`` could be stated.
     - medium
     - While a configuration request waits for the table, an access that
       a lookup holds back drops ``lkp_req_ready`` for one cycle. The
       interface note states 10,100 core cycles for ``VC_CLOSE`` at any
       lookup rate, with ``MAC_AGE`` 0 or at least 1,024.
     - ``+test=mac``, a ``VC_CLOSE`` among 9,000 lookups at one per
       cycle; every run times each ``VC_CLOSE`` against the bound
   * - F3
     - Lookups take every cycle while bridged frames leave. Learning
       requests pile up behind the lookups, and those beyond the queue of
       four are lost without trace.
     - low
     - None to the design. Lookups keep priority over learning, and a
       request that finds the queue full is dropped and counted in
       ``CNT_LEARN_DROP``, as the interface note states. The fix for F2
       gives cycles only to configuration requests, so this stays as
       specified.
     - ``+test=mac``, a full learning queue with the drops counted, and
       learning after the lookups stop

Findings on the first layout
----------------------------

These cases were read off the first signed-off layout (run run4). The
fixes are in the flow, so the RTL does not move for them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The CRC-32 update's gates stood on both sides of bank 3, with
       ``wr_data`` in channel A and ``crc_value`` in channel B. Placement
       timed the loop at +0.34 ns and detailed routing at -4.37 ns, and
       only the repair after routing (184 nets) met setup.
     - high
     - The loop's flops and the gates between them are held by a
       placement region in channel B under the gap between banks 3 and
       4, above the CRC context. The aligner's loop is held at the frame
       gap the same way.
     - ``make correlation`` on the final build, the loop rows of the
       closure record
   * - L2
     - A read flop of ``u_ctx_crc`` stood 280 um from its ``A_DOUT[36]``
       pin, over the pin's capacitance limit.
     - medium
     - Every SRAM read flop is moved to its own pin in the placement
       stage, in a strip beyond the halo.
     - sign-off electrical check; the closure record counts the pins that
       still needed a buffer
   * - L3
     - Placement and global route saw neither the detours round the macro
       rows nor the real Metal5 capacitance (0.086 fF/um in the platform's
       estimate, 0.187 fF/um extracted), so the flow's repair before
       routing missed paths by up to 4 ns.
     - high
     - Layer capacitance fitted to the extraction of run run4
       (``scripts/calibrate_rc``), and the repair of the tree stage timed
       on global routes.
     - ``make correlation``, before and after table in the closure record
   * - L4
     - The scan lockup latch stood by its core flop, 1.3 mm from the
       UTOPIA leaf that clocks it, with a clock-pin slew of 143 ps at
       typical against 150.
     - medium
     - The latch stands by the last UTOPIA flop of its chain.
     - sign-off clocks check (clock-pin slew); goal of 135 ps in the
       closure record
   * - L5
     - The project's own checks had each been seen to fail once by hand,
       but no run showed it again.
     - low
     - A planted fault for each own check in the sign-off configuration.
     - sign-off faults check, run own_check_faults
   * - L6
     - The enable multiplexer of ``wr_data`` stood outside the CRC-32
       region, near the cell words at the west end of channel A. The
       write grant ran from the buffer manager in channel B to it and
       back, across the middle row three times, and missed setup by
       0.012 ns after the repair after routing (run closure).
     - high
     - The multiplexer is a loop of its own (``wr_data`` held while the
       write waits) and now stands in the CRC-32 region with its
       registers.
     - sign-off slack check; ``make correlation`` on the final build
   * - L7
     - One ``utp_clk`` leaf held three synchronizer flops below bank 3
       and three flops above it, so its net ran round the bank and their
       clock pins slewed 405 ps at typical against 150 (run closure).
     - high
     - After the tree is built, a leaf with sinks on both sides of the
       middle row gets a second buffer for its farther group, and a leaf
       buffer that stands across the row from all its sinks moves to
       them (a second leaf in the closure2 trials, 184 ps).
     - sign-off clocks check (clock-pin slew) and the margin of 135 ps
   * - L8
     - The repair after routing buffered 172 nets that slewed over 1 ns
       once extracted; 130 of them had read over 0.9 ns at global route,
       where the repair knew only the Liberty's 2.5 ns limit.
     - medium
     - The tree and global-route stages hold every net to a slew of
       1 ns.
     - the count of nets that the repair after routing buffers, in the
       final build's record
   * - L9
     - The planted clock fault replaced a balance pad with a delay cell
       and added too little delay: ``check_clocks`` read 0.598 ns of skew
       against 0.6 and passed (run closure).
     - medium
     - The fault replaces the leaf buffer and the tree buffer above it,
       passing over pads; on the closure build ``check_clocks`` then read
       1.532 ns of skew and failed.
     - sign-off faults check
   * - L10
     - The balance stage judged the two ``core_clk`` trunks on global
       routes with the platform's layer values and padded the north
       trunk three times. Extracted, the north median ran 0.46 ns after
       the south one, the latest sink reached 3.07 ns against the 3.0 ns
       insertion limit, and padding every leaf towards it lost setup and
       hold (closure2 trials, exp1 and exp2).
     - high
     - Each round of the repair after routing reads the trees' medians
       from the extraction and takes trunk pads out again while they
       differ by more than 0.06 ns.
     - own clock check (``check_clocks``, insertion and skew); the
       closure2 trials record
   * - L11
     - Single inverters drove the write data of MAC way 1 230 um to its
       pins and slewed 0.69 ns against the SRAM's 0.595 ns once
       extracted; the repair after routing buffered only nets over 1 ns
       or over a capacitance limit (closure2 trials, exp3).
     - medium
     - The repair after routing buffers at its driver every net over a
       pin's slew limit.
     - sign-off electrical check
   * - L12
     - Hold ended at +0.018 ns at sign-off against the +0.03 ns margin,
       after the repair had aimed at 0.05 ns in both rounds (closure2
       trials, exp3).
     - medium
     - The repair after routing aims hold at 0.08 ns.
     - sign-off slack check (hold at fast)

Findings on the clock-gating plan
---------------------------------

The clock-gating plan of release 1.1 (see Clock gating in the
specification) changed the clocking, so it was worked through again by a
reviewer who had no part in it, with the gated RTL of both halves of the
work and the tree stage's new leaf level. Rows G1 to G8 are the
reviewer's findings. Rows P1 to P4 are faults that the plan's own
working found before the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM wrappers got a gate with a ``scan_en`` port, but the MAC
       ways and the session context were instantiated without it. Their
       192 read flops would shift only when their gate's latch held the
       shifting ``read_issued`` bit, which corrupts every chain through
       them. The bench, coverage, mutants and equivalence all run with
       ``scan_en`` low and cannot see it.
     - high
     - The three instances connect ``scan_en``. The scan capture
       simulation checks that every gate's test enable is on the
       ``scan_en`` net.
     - scan shift and scan capture simulations on the final netlist
   * - G2
     - The two halves of the gating work both declared and connected
       ``scan_en`` on the configuration, MAC and encapsulation units.
       The merge kept both, which Verilator rejects as a duplicate
       declaration.
     - medium
     - One declaration and one connection each.
     - the bench build
   * - G3
     - A gate's test enable wired to ``test_mode`` in the RTL would be in
       both the final netlist and a reference synthesized from the same
       RTL. Both gates open in capture, the captures agree, and the
       fault escapes shift, the bench, equivalence and mutants.
     - medium
     - The capture reference models a gate as a latch on its enable
       alone, as capture requires, and the check reads every gate's
       test enable net.
     - scan capture simulation and its fault test
   * - G4
     - The leaf level was cut by count alone. Scattered ungated flops in
       channel A could share a leaf across two bank columns 824 um
       apart, about 0.16 pF on a ``sg13g2_buf_4`` and 174 ps of slew at
       typical. The repair of long leaves in the tree stage visits only
       the tree builder's buffers.
     - medium
     - Leaf groups are cut at 80 um of span as well as by count, the
       diameter that the tree builder used for 1.0's leaves.
     - sign-off clock-pin slew; the leaf count and span in the tree
       stage's log
   * - G5
     - The plan gave an enable about 8.1 ns. With the setup uncertainty
       (0.256 ns), the gate's delay at slow (0.30 ns), its enable setup
       (up to 0.16 ns), the 5% derates on the uncommon clock (about
       0.23 ns) and the 0.25 ns margin, it has 7.3 ns. An enable from an
       SRAM output would fail and one from ``frm_ready`` would have
       3.25 ns.
     - low
     - The plan states 7.3 ns. No enable comes from an SRAM output or a
       ready pin.
     - sign-off setup slack, with the ten worst gate enable paths in the
       power record
   * - G6
     - The power estimate treated a closed gate as quiet. Its clock pin
       and latch switch in every cycle, about 2.6 uW a gate, 2.5 mW for
       the 977 or more copies. It also took 2 mW of pads off without a
       reason.
     - low
     - The estimate counts every gate copy and keeps the pads. It comes
       to about 36 mW.
     - sign-off power check on the workload
   * - G7
     - In a two-state simulation a reset held low from the start reaches
       a flop only at a clock edge. Behind a closed gate, a register with
       an asynchronous reset left reset with its start value.
     - low
     - Every gate in front of flops with an asynchronous reset is open
       while the logic reset is asserted.
     - bench reset tests from random starts; sign-off gate simulation
       from random starts
   * - G8
     - The plan said that the balance stage pads the earlier kind of
       leaf and holds each domain to 0.5 ns, but the flow padded only
       ``core_clk`` leaves more than 0.30 ns early, and ``utp_clk`` had
       no balance. A gate with six flops is about 0.06 ns slower than a
       ``sg13g2_buf_4`` leaf with seven.
     - low
     - The balance stage pads early leaf groups of both clocks. The
       0.06 ns between the two kinds stays as skew inside the window.
     - own clock check (``check_clocks``) before and after the repair
       after routing
   * - P1
     - A gate in series with a leaf buffer adds a level, about 0.3 ns at
       slow, and 1.0 already reached 2.753 ns of the 3.0 ns insertion
       limit.
     - high
     - Gates stand at the leaf level in the place of leaf buffers, with
       copies of six flops each, so no level is added.
     - own clock check, insertion per domain
   * - P2
     - A gated port register would arrive a gate delay apart from the
       ungated ones on the same port, and sign-off holds port registers
       within 2% of the period (0.17 ns) of their mean.
     - medium
     - Port registers and the holding registers that load under a ready
       pin stay ungated.
     - sign-off clock check of port registers
   * - P3
     - The timing models are written without the SDC's 5% derates, which
       the chip applies to their arcs. Gating adds no arc at a port, but
       a model that disagreed with flat timing would hide it.
     - medium
     - The models are compared with flat timing of the same database at
       every port and corner, within 20 ps, without derates.
     - own model check on the release build
   * - P4
     - A capture check whose reference is the scanned netlist itself
       agrees with any fault that the netlist carries.
     - medium
     - The reference has no scan: the synthesized netlist before scan,
       with its gates modelled on their enable alone.
     - scan capture simulation and its fault test

Findings on the tapeout base plan
---------------------------------

Release 1.2 puts spare cells into the base layers and holds every pin of
both clock trees to 0.25 ns. The plan was first worked through with
figures from the kit's slow and typical Liberty and the fitted clock wire
capacitance, and these faults were found and fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A gate copy (``sg13g2_slgcp_1``, drive 1) driving five
       ``sg13g2_buf_2`` leaf buffers over up to 120 um has about 47 fF
       on its output, 0.31 ns at slow, and about 0.5 ns at the full span.
       A ``sg13g2_buf_1`` branch buffer is no stronger. Spacing or drive
       on the upper tree does not reach these nets.
     - high
     - Each gate copy and each branch buffer drives one ``sg13g2_buf_4``
       beside it, and that buffer drives the leaf buffers. The tree stage
       reports the slew at slow of every kind of tree net.
     - own clock check at every tree pin, three corners, both modes
   * - S2
     - A spare clock gate has its enable tied, so it has no setup slack.
       The own clock check stops at the first gate enable without slack,
       before its slew section, the enable fault's expected failure never
       prints, and the tree stage moves the spare gate and builds leaves
       for it.
     - high
     - Spares carry one name prefix. The clock check's enable list and
       the tree stage pass over spare gates, which keep their place and
       their clock pin on the clock net. The spare registers' clock pins
       stay in the skew and slew figures, and the balance stage pads a
       spare gate like a leaf group.
     - own clock check and its faults on a build with spares
   * - S3
     - Spare registers placed before the chain stage are scan flops. The
       chain stage stitches them into a chain, or stops on one whose clock
       is stopped, and the capture simulation's reference, the netlist
       without scan, has no spares, so capture fails either way.
     - medium
     - The spare registers stay off the chains. The chain stage and the
       capture simulation find them by the prefix, and the capture check
       holds them to zero as a class of their own. Its planted fault
       still fails it.
     - scan shift and capture simulations on both final netlists
   * - S4
     - Every input is driven by ``sg13g2_buf_4`` outside the block, and
       the ``core_clk`` pin reaches the root buffer in channel B over
       about 800 um (124 to 138 fF with the root's input), about 0.25 ns
       at slow before the wire's resistance.
     - medium
     - A ``sg13g2_buf_16`` on the first row inside each clock pin is the
       tree's first cell. The insertion delay counts it, and the
       integration note states the clock input slew that the block
       assumes.
     - own clock check; sign-off electrical check
   * - S5
     - The balance stage judges the clock nets on its own global routes,
       and the repair after routing leaves clock nets alone, so a detour
       that the route stage's global route makes later reaches sign-off
       unmended. In run release11 one net of the balance stage's first
       route ran 2,606 um against 1,109 um on the same places in run
       gating2, 0.514 ns at slow at the next leaf buffer's input.
     - medium
     - The route stage compares every clock net's global route with its
       bounding box and routes a detour again before detailed routing.
       The repair after routing gives a clock net over 0.24 ns at slow a
       stronger driver, within its 1%. The balance stage's target drops
       with each round's latest sink.
     - own clock check on the final layout; repair count in the release
       record
   * - S6
     - About 1,000 spare cells in the bases of the B0 change count and
       the count of the repair after routing loosen the 4% and 1% limits
       by about 40 and 10 cells.
     - low
     - Both counts take their base without the spares and say so.
     - B0 change check; repair count in the release record
   * - S7
     - With the spare gate's enable tied low the timer carries the tie's
       constant through the gate, so both spare registers have no clock
       arrival. The balance stage then reads them as infinitely early and
       pads their gate in every round, and the spare registers drop out
       of the skew figures (run base12, balance stage).
     - medium
     - The first spare register's output drives the gate's enable. Reset
       holds it at 0, so the gate stays closed, but the timer sees a
       clocked register and times the enable.
     - tree and balance stage reports on a build with spares; own clock
       check

Review of the tapeout base flow
-------------------------------

The plan and the flow that implements it were then read by a reviewer
with no part in either, working concrete cases on the databases of run
base12 (trials of the tree stage and global routes of its result with the
balance stage's fitted clock values) and table-and-wire estimates from
the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the spare gate's enable and test enable tied low, the timer
       holds its output at 0, and the 152 spare registers read an arrival
       of ``-INF``. The own clock check fails skew as infinite, and the
       balance stage pads every spare group in every round (456 pads for
       76 groups), so a spare register put to use would clock about
       0.37 ns after its neighbours.
     - high
     - As row S7: the first spare register drives the gate's enable, and
       reset holds it at 0. The timer then clocks both registers and the
       gate stays closed, so they draw no clock power (a gate tied open
       would cost about 0.4 mW).
     - every sink arrival finite in the balance stage log and the own
       clock check; pads on spare gates in the release record
   * - R2
     - The tree stage judged the tree before its timing repair, whose
       legalization then moved tree cells. A fresh session on run
       base12's tree-stage database read 4 upper nets over 0.25 ns (worst
       0.465 ns) where the stage's last report read none. A cut fed its
       buffer from the old net at the far loads' centre, so the driver
       still drove wire out to them.
     - medium
     - The tree stage reads and repairs the tree again after its last
       legalization. A cut's buffer stands half way from the driver to
       the far loads' centre, so both nets get shorter.
     - tree stage slew report; own clock check at slow
   * - R3
     - An SRAM clock pin joined the nearest ungated leaf after the tree
       was built, and only 136 of 1,638 ``core_clk`` leaves are ungated.
       The hash joined a leaf 802 um away, with two other SRAMs on it
       (0.333 ns at slow), and a further cut would have put it a level
       below the flops, against the SRAM hold figures.
     - medium
     - The SRAM clock pins are ungated sinks of the leaf level, grouped
       by placement with the flops near them before the tree is built,
       each leaf that takes one made ``sg13g2_buf_8``. The tree stage
       prints each SRAM's leaf.
     - tree stage report; own clock check slew and skew at the SRAM
       clock pins; SRAM hold at sign-off
   * - R4
     - The ``utp_clk`` leaf that spans the middle row is split, and the
       new buffer is fed from the leaf's input, an upper net in channel
       B, which then runs round bank 3 (1,577 um for a 638 um box,
       0.310 ns at slow, 0.264 ns with ``sg13g2_buf_16``). It is the only
       clock net that the route stage's detour rule flags on that trial,
       and a second route cannot take it off its way round the bank.
     - medium
     - Not changed in 1.2. The repair after routing cuts the net where it
       stays over 0.23 ns once extracted. Splitting the ``utp_clk``
       sinks by the row before the tree, as the ``core_clk`` trunk does,
       is the lasting fix.
     - own clock check at slow on the final layout
   * - R5
     - Groups take ``utp_clk`` west of bank 3 and ``core_clk`` east of
       it, but 468 of the 1,323 UTOPIA flops stand east of that line, up
       to 560 um from a ``utp_clk`` spare register, and the hash read
       flops are up to 637 um from a ``core_clk`` one.
     - medium
     - Not changed in 1.2. A spare gate's clock pin is a metal
       connection, so a metal-only change can move it to the nearest
       leaf net of the other clock, balanced by a pad on the same metal
       layers only if a spare buffer is at hand. The spare list gives
       each gate's clock.
     - spare list of the release database
   * - R6
     - The 190 um grid missed the configuration gap (76 um between the
       halos of the CRC context and the link list), so its port
       registers stood up to 296 um from a group.
     - low
     - Each gap of the south row that is wide enough gets a group at its
       centre unless one stands within 100 um (81 groups).
     - own floorplan check, spare pitch
   * - R7
     - Mending clock nets over 0.24 ns at slow after routing is looser
       than sign-off's 150 ps at typical at the flops' clock pins (about
       0.231 ns at slow by the kit's ratio).
     - low
     - The repair after routing mends clock nets over 0.23 ns at slow,
       and the own clock check's typical session reads every pin.
     - sign-off clock-pin slew; own clock check at typical
   * - R8
     - The tree stage judged the 826 um ``core_clk`` pin net on the
       placement estimate, which puts it on Metal2 (2.49 ohm/um), read
       0.245 ns and added a ``sg13g2_buf_16`` repeater that the routed
       net does not need, 0.17 ns in front of every sink.
     - low
     - The tree stage passes over the pin buffers' nets, which the
       balance stage judges on global routes.
     - tree and balance stage latency reports; own clock check insertion
   * - R9
     - The balance stage's slew repair acts on one global route at a
       time, and one net read 0.170 ns and then 1.300 ns on two routes
       one resize apart. A change made on the bad route stays.
     - low
     - Not changed in 1.2. A stronger driver on such a net costs little,
       and a cut is balanced by the pads that follow. The route stage's
       detour rule guards the route that is kept.
     - route stage detour report; own clock check skew on the final
       layout
