Kakapo-IWU verification
=======================

The block is verified at its ports against a reference model written from
the interface note (Kakapo-IWU interface). The model turns each run's
traffic into expected frames, reply words and lookup answers, which are
written as hex files into ``tests/cases``. The self-checking testbench
``tb/iwu_tb.sv`` plays a run's script against ``kakapo_iwu`` and compares
every beat, word and answer. It never looks inside the design.

Reference model
---------------

``model/iwu_model.py`` is plain Python 3.11 with no packages. It holds the
state that the ports can see:

- cell classification in the order of the interface note's cell table,
  with the counters;
- the 512-entry VC table with its four probe places, which lookups search
  past empty places;
- AAL5 reassembly per VC with the CRC-32 residue check, the length check,
  ``MAX_CELLS``, the 512 slots and the descriptor queue;
- every encapsulation mode and LLC form, header insertion and padding to
  60 bytes;
- the MAC table with its row hash, learning, replacement, aging, flushes
  and lookups;
- every configuration opcode, status, register and counter.

``python3 model/iwu_model.py`` runs its self-test. The CRC is checked
against the CRC-32/BZIP2 check value 0xFC891918 for ``123456789`` and a
good PDU must leave the residue 0xC704DD7B.

Things that depend on timing are given to the model as events by the case
generator: a timeout is applied once the script has waited past it, aging
once more than four sweeps have passed, and output held at ``frm_ready``
low keeps one frame at the output and the rest in the queue.

Case files
----------

``python3 model/gen_cases.py`` writes every run's files into
``tests/cases`` from fixed seeds, so the files only change when the model
or the generator does. Each file starts with a comment line that names the
generator. ``python3 model/gen_cases.py --out DIR`` writes them elsewhere,
and the testbench reads them from there with ``+cases=DIR``.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
   * - ``RUN.script.hex``
     - 64-bit script command: opcode in bits 63:56, arguments below
   * - ``RUN.utp.hex``
     - UTOPIA word: PHY in 21:20, entry start in 18, parity error in 17,
       ``utp_rx_soc`` in 16, data in 15:0
   * - ``RUN.cfgin.hex``
     - request word: ``cfg_in_last`` in 32, data in 31:0
   * - ``RUN.cfgout.hex``
     - expected reply word: flags in 67:64 (last, add optional frames),
       compare mask in 63:32, value in 31:0
   * - ``RUN.frmlen.hex``
     - expected frame: index of its last cell in 31:16, optional in 15,
       bytes in 11:0
   * - ``RUN.frmdat.hex``
     - expected frame beats, first byte in 63:56
   * - ``RUN.lkp.hex``
     - lookup: expected VC in 63:56, hit in 48, address in 47:0

A reply word is compared under its mask. The masks hide the head slot of
``VC_READ`` word 4, which depends on the free list order, the cell count
of a VC that receives cells while it is read, the fields of a MAC entry
that is no longer valid, and the age of a dynamic MAC entry while aging
runs.

Testbench
---------

The testbench drives ``core_clk`` at the ``+period_ns`` plusarg and
``utp_clk`` at 20 ns, started 3.7 ns late so that the edges of the two
clocks drift across each other. It holds ``test_mode`` and ``scan_en`` low
except in the scan run. A script interpreter runs the run's commands, and
these models work alongside it:

- Four UTOPIA Level 2 PHYs at addresses 0 to 3. A PHY answers a poll with
  ``utp_rx_clav`` in the next cycle, drives a word after each cycle with
  ``utp_rx_enb_n`` low and sends back-to-back cells while it is kept
  selected. A PHY that the block pauses inside a cell resumes it when it
  is selected again, and a lead-in (a cut cell or words without a start
  of cell) is driven in front of the next cell as part of it. A PHY fails
  the run when the block polls an address outside
  ``CTRL.phy_mask``, selects a PHY without a cell, pauses inside a cell
  outside a reset other than after a start of cell on the last two words
  of a window, or hands the port to a PHY other than the next one in
  turn that reported a cell (a resume of a paused cell leaves the turn
  where it was). It also fails the run when the selected PHY
  goes on back to back while another enabled PHY has reported a cell, or
  when a PHY that reported a cell waits for more cells of other PHYs than
  the number of enabled PHYs less one (or the bound of an open fairness
  window). A report younger than 8 UTOPIA cycles may not have reached the
  block's choice, so it is not held against the order.
- A poll order checker. Every address on ``utp_rx_addr`` that is not a
  selection must be the next enabled PHY after the one polled last, with
  the selected PHY skipped in the first two cycles of each cell, as the
  interface note's poll order gives it. The order is learned again from
  the first poll after a reset or a change of ``CTRL.phy_mask``.
- A request driver with optional idle gaps between words, which the
  script can also stop before a given word, and a reply checker with a
  random or patterned ``cfg_out_ready``.
- A frame checker with a random or patterned ``frm_ready``. It checks
  ``frm_sop``, ``frm_eop`` and ``frm_bytes`` and every byte of every frame.
  Frames must leave in the order in which their last cells left the PHYs,
  across all four PHYs.
- A lookup driver that can send a request every cycle, and a checker that
  wants each answer exactly 4 cycles after its request. ``lkp_req_ready``
  may be low for one cycle at a time, and only while a configuration
  request is outstanding.
- A ``VC_CLOSE`` timer. It counts from the later of the request's last
  word and the end of the reply before it to the reply's first word,
  leaves out cycles in which ``frm_ready`` holds back a beat, and fails
  the run above 10,100 cycles, the interface note's bound for ``MAC_AGE``
  0 or at least 1,024. The closes at smaller values in the mac run have no
  frames queued ahead and are held to the same figure.
- A reset monitor. From the third edge of a domain's clock after a pin
  falls, ``cfg_in_ready``, ``lkp_req_ready``, ``frm_valid``,
  ``cfg_out_valid`` and ``lkp_rsp_valid`` must be low and
  ``utp_rx_enb_n`` high, and no port may accept a transfer for 500 core
  cycles after a core reset ends, while the tables are cleared.

Every outbound stream is also checked for the valid/ready rule: a beat or
reply word that was not taken must be offered again unchanged.

A run ends after every expected frame, reply and answer has arrived. Every
run ends by reading ``STATUS`` and all sixteen counters, then resets the
core and reads every register and counter again, looks up the addresses
that were in the MAC table and sends a cell of each open VC, which must all
have gone. The last printed line is ``BENCH PASS``, or ``BENCH FAIL`` after
the first error lines. A watchdog ends a run that hangs, and a missing or
short case file fails the run before it starts.

Runs
----

Each run is selected with ``+test=RUN``. The three reset runs start from a
random state (``+verilator+rand+reset+2``). Times are for RTL with the
sign-off simulator.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 12

   * - Run
     - Covers
     - Simulated
     - Wall
   * - ``workload``
     - 456 cells back to back from one PHY over 23 VCs in every mode and
       LLC form, with four VCs on one hash index, VCs opened, closed and
       reopened at full rate, context reads, MAC writes and lookups during
       the traffic (design review rows 5 and 8); prints the figures
     - 280 us
     - 0.07 s
   * - ``ready``
     - random ready on ``frm`` and ``cfg_out`` with replies of up to five
       words (row 3), ``frm_ready`` patterns of 2 to 7 cycles while cells
       arrive at full rate and long frames are read (row 1)
     - 275 us
     - 0.14 s
   * - ``walks``
     - output stalls with periods prime to the cell period, so read walks
       restart at every phase of the cell writes (row 2)
     - 188 us
     - 0.08 s
   * - ``errors``
     - parity errors at every word, idle, OAM and miss cells, runts alone
       and in bursts, words before the first start of cell, a start of
       cell on the 26th or 27th word of a window after a cut cell or after
       words without one (PHY 0 alone and while PHY 1 holds cells, with a
       bad first or second word), CRC and length
       errors, oversize frames and a ``MAX_CELLS`` change in mid-frame,
       encapsulation drops and the size edges, a full descriptor queue,
       polling and hand-over of four PHYs, the PHY mask and ``rx_en``
     - 359 us
     - 0.08 s
   * - ``buffer``
     - every drop returning its slots, 16 VCs holding 31 cells and one
       holding 16 until the buffer is full, drops for a full buffer, the
       reassembly timeout freeing the silent VCs, a second fill, timeout
       off, a core reset before the fill, and a silent frame dropped within
       one tick of its timeout at ``REASM_TICK`` 1536, and sixteen frames
       that fail their CRC taking the last free slot while the output
       returns the slots of a long frame, one cycle later in each, with the
       open frames around them checked whole afterwards
     - 1757 us
     - 0.71 s
   * - ``config``
     - every register, reset value, status and packet format error, VC
       index and VPI/VCI edges, the VC table with four probes, a refused
       fifth, probes past an empty place and across the end of the table,
       two VCs on one index removed and added again, VCs opened and closed
       mid-frame at full rate, closes and opens meeting cells of their own
       VC, context reads back to back (row 4), closes with queued frames
       while a frame of the VC is part way out and with every descriptor
       in use, closes after the output took the head of a queue of that
       VC's frames (twice, one descriptor apart, so every descriptor is
       met), closes among VC indices one bit apart, MAC table
       operations, ``learn_en``, ``GW_MAC`` and ``CNT_CLEAR``
     - 1745 us
     - 0.48 s
   * - ``mac``
     - learning from every bridged form, refresh, replacement, a row of
       static entries, lookups every cycle while learning waits, a full
       learning queue counted in ``CNT_LEARN_DROP``, aging, a
       ``VC_CLOSE`` that must reply within 6,000 cycles while 9,000
       lookups come one per cycle, a ``MAC_FLUSH`` and a ``MAC_WRITE``
       among such lookups, the flush of ``VC_CLOSE``, and every table
       operation and both flushes at ``MAC_AGE`` 1 to 7, without lookups
       and with one in every cycle
     - 1222 us
     - 0.95 s
   * - ``fairness``
     - two of four enabled PHYs always holding cells (bound 1), all four
       (bound 3), and three of four enabled with the disabled PHY's cells
       left waiting (bound 2); prints the worst wait and the cycles per
       cell with PHY changes. Then, with all four enabled, a start of cell
       on the last word of PHY 1's window behind a cut cell, while PHYs 0,
       2 and 3 hold cells and PHY 2 has been chosen: PHY 1 resumes after
       PHY 2's cell, and PHY 3 must come before PHY 2's second cell
     - 123 us
     - 0.2 s
   * - ``core_reset``
     - ``core_rst_n`` alone from a random state, in mid-traffic with
       requests, lookups and frames in flight (row 6), and at every word
       of a cell (row 7), during a flush, with a request, a lookup and a
       cell offered during the reset and taken as soon as the port is
       ready
     - 361 us
     - 0.17 s
   * - ``utp_reset``
     - ``utp_rst_n`` alone at every word of a cell at full rate with
       requests and lookups running (rows 7 and A), falling at four points
       of each of the cycles in which the PHY drives words 25 to 27 of an
       idle cell (``CNT_PARITY`` must stay 0), a long reset with cells
       waiting, and a reset while idle
     - 153 us
     - 0.07 s
   * - ``both_resets``
     - both pins together from a random state and at seven words of a
       cell, and the two pins staggered in both orders
     - 140 us
     - 0.07 s
   * - ``scan``
     - ``test_mode`` and ``scan_en`` high for 16 core cycles while a
       ``REG_WRITE`` waits for its value word, with another request header
       on ``cfg_in_data`` and ``cfg_in_valid`` low, then a core reset and
       frames of two VCs
     - 44 us
     - 0.06 s
   * - ``long_timeout``
     - the first cell of a three-cell frame left on one VC at
       ``REASM_TICK`` 64 and ``REASM_TIMEOUT`` 0xFFFE, then 0xFFFF, read
       100 cycles before each timeout (frame in progress) and 100 cycles
       after one more tick and an idle sweep (frame dropped and counted,
       slot free), then a whole frame on the VC
     - 71,448 us
     - 40 s

The last cases of the mac run set ``MAC_AGE`` to each value from 7 down
to 1, where the next aging visit can be due before the last one has
ended. At each value they send ``MAC_READ``, ``MAC_WRITE``,
``MAC_DELETE``, ``MAC_FLUSH`` and ``VC_CLOSE``, without lookups and with
a lookup in every cycle (the flushes at ``MAC_AGE`` 7 only). The table
operations must be answered within a fixed window and each ``VC_CLOSE``
within the timer's bound. The first case, ``mac_read_at_mac_age_2``, is
a ``MAC_READ`` of an empty entry between writes of 2 and 0 to
``MAC_AGE``. On the RTL of commit ``9cac317``, where a due aging visit
always went before a table operation, it failed with

.. code-block:: text

   ERROR 379159.0 ns: case mac_read_at_mac_age_2: request not answered within the reply window

and the port stayed stuck until the watchdog ended the run at 2,500 us.
On the present RTL the run passes, and each ``VC_CLOSE`` without lookups
takes about 5,140 cycles at every one of these values.

The scan run is not one of the runs in ``design.json``. It is an extra
bench of the sign-off configuration, the same testbench with
``+test=scan``, because the netlist simulations repeat the runs of
``design.json`` and on the scanned netlist ``scan_en`` shifts every chain.
It counts for coverage and mutants, but not at a release.

The long timeout run is in neither ``design.json`` nor the sign-off
configuration, because each of its timeouts takes about 4.2 million core
cycles. ``make long-timeout`` (``scripts/long_timeout.sh``) builds the
testbench in Verilator at ``-O2`` with the kit's SRAM models and the clock
gate model of ``tb/scan_cells.v``, runs it and fails unless the bench's
last line is ``BENCH PASS``. The build takes about 9 s on four threads,
and the wall time above is that of this build. A file given as an
argument takes the place of the design file of the same name. Both
``make test`` and ``make signoff`` run it. We saw the run fail on the RTL
with a 16-bit tick count and stamp. At 0xFFFE the frame was still in progress,
with ``CNT_TIMEOUT`` at 0, 1,722 cycles after its timeout, and at 0xFFFF
the frame was never dropped. It passes with the 17-bit count (Kakapo-IWU
specification, Reassembly sequencer).

All resets are 160 ns long, the interface note's minimum, except the
staggered and long ones. Reset phases are spread over the clock period.

The workload prints the sign-off figures:

- ``FIGURE rx_cycles_per_cell`` is the number of UTOPIA cycles from the
  first word of the first measured cell to the last word of the last,
  over the number of cells (27.00 on the RTL).
- ``FIGURE tx_bubbles`` counts cycles inside a frame with ``frm_ready``
  high and ``frm_valid`` low (0).
- ``FIGURE lkp_latency_cycles`` is the longest time from a lookup request
  to its answer (4).

The run fails if a measured stream takes more than 27 cycles per cell or
the workload has a bubble.

Every run with a ``VC_CLOSE`` prints ``FIGURE vc_close_cycles``, the
longest one it timed (2,618 in the workload, 7,195 in ``mac`` at
``MAC_AGE`` 7 with a lookup in every cycle).

The fairness run prints two more figures:

- ``FIGURE phy_wait_cells`` is the largest number of cells of other PHYs
  that a PHY with a reported cell waited for (3 with four PHYs busy).
- ``FIGURE rx_shared_cycles_per_cell`` is the cycles per cell while PHYs
  take turns (27.98, one selection cycle per cell). A fairness window
  fails above 28.

Timing assumptions
------------------

The interface note leaves some latencies open, so the bench assumes these
and fails with a clear message when the block is slower:

- A request made during a full-rate stream is answered within 20 cells,
  and ``VC_CLOSE`` or ``MAC_FLUSH`` within 60 cells, because they visit
  every MAC row (about 2600 cycles with lookups running). That is tighter
  than the interface note's bound, which allows for a full queue of long
  frames ahead and a lookup in every cycle. The generator
  keeps cells of the affected VCs out of that window and the six cells
  before it, so the outcome does not depend on which cell gap the change
  takes.
- The core has finished with every cell 400 core cycles after the PHYs
  have sent their last word.
- A UTOPIA reset that falls at word 21 or later of a cell may leave the
  cell whole. That cell and the one after it are optional frames, and
  ``CNT_CELLS`` and ``CNT_FRAMES`` are compared with the number of
  optional frames that arrived added.
- In the config run one VC is closed and opened again while its own cells
  arrive at full rate, so which of its frames survive is open. Its frames
  are optional, the counters are read before that part and cleared after
  it, and ``STATUS`` must then show all 512 slots free.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and the numbers below are those of the default draw for the
RTL at this commit. A survivor gets a test when some input sequence makes a
port differ and the behaviour is specified.

The bench catches 28 of 30 mutants over all modules and 20 of 20 in
control logic, and coverage is 98.85% of lines and 98.68% of branches
(checks lock, design, bench, coverage and mutants on commit ``365a57e``).
A release counts the runs of ``design.json`` alone, which give 27 of 30,
98.9% and 98.4%. The logic that resumes a cell after a late start of cell
is in the draw: mutant 16 (all), a constant of the state choice that
resumes, and 95 (control), the end of ``resume_due`` taken on every cycle
of a window, are both caught, and the mutant table names the fairness
run, whose only late start of cell is in case
``late_start_behind_other_phy``. The turn register is not in the draw.

The scan run catches mutant 5 (all), the test enable of the gate
``u_cfg.u_gate_request`` stuck at 0. With ``scan_en`` high every gate is
open (Kakapo-IWU specification, Reset, scan and capture), so in the RTL
each gated register group loads in every cycle:

- the request header register (opcode, tag and address) from the head of
  the request buffer;
- the buffer words from the input register, which takes ``cfg_in_data``
  in every cycle;
- the argument words from the buffer head, and the register fields from
  ``GW_MAC_HI`` to ``MAC_AGE`` from the first argument word.

The run sends the header of a ``REG_WRITE`` to ``MAX_CELLS`` (tag 5) and
holds back its value word. With ``cfg_in_valid`` low it puts the header
of a ``REG_WRITE`` to ``REASM_TIMEOUT`` (tag 6) on ``cfg_in_data``, holds
``test_mode`` and ``scan_en`` high for 16 core cycles, and then sends the
value word. The block must write the value to ``REASM_TIMEOUT`` and reply
with tag 6 and address 7, and every register field must hold the word
that stood on the pins. Mutant 5 leaves the header of the held request in
place, so the reply carries tag 5 and address 5 and the value goes to
``MAX_CELLS``, which the run's reply checker reports. The run then resets
the core, since the open gates have also loaded groups that the
reference model does not follow (the buffer manager's next free slot and
free-list tail, for two), and checks frames and every register as the
other runs do. The scan shift and scan capture simulations cover the
gates on the netlists.

Two mutants stay, with the reason why no port-level test is sensible or
possible:

- 14 (all), the case of the idle state inverted in the logic of
  ``config_used``. The flag then holds in the idle state, where the
  sequencer chooses between a waiting cell and a configuration operation,
  and follows the idle state's rule in every other cycle. The mutant
  check names the case after the branch on ``probe_busy`` that it holds.
  That branch is never taken in the idle state, because a probe ends 8
  cycles after its start and the sequencer returns to the idle state 9
  cycles after a probe start at the earliest, so the mutant needs no
  probe reads in flight. An RTL copy with the flag changed in this way gives the same
  trace as the mutant in the config run. The choice then goes the other
  way in some cases: a request that arrives while a cell is handled can
  wait behind the next cell and a timeout step, and another can go ahead
  of a waiting cell. With the reply times printed, three replies of the
  workload come about 20 cycles later (43 to 48 cycles in place of 23 to
  33), and one ``VC_CLOSE`` of the config run replies after 2,619 cycles
  in place of 2,599 (commit ``a04f142``). Every run still passes, no frame
  changes, and the workload still takes 27 cycles per cell. What the
  mutant changes is the latency of a reply by about one cell and the cell
  gap that an operation takes. The interface note fixes
  neither (Kakapo-IWU interface, Requests that meet), and its one latency
  bound, 10,100 cycles for ``VC_CLOSE``, is far above the change, so only
  a cycle-exact latency would catch it.
- 20 (all), ``cnt_oversize`` without its reset. The flop then loads its
  next state at every ``core_clk`` edge of a reset, and that is 0 while
  the sequencer is held in its first state. A pulse that is high when the
  reset falls is cleared at the first edge inside the reset, while the
  counter stage that reads it is still in reset. The mutant shows only
  when a core reset holds no ``core_clk`` edge. In function the logic
  reset comes from the third flop of ``iwu_reset`` and spans at least one
  edge. With ``test_mode`` high it follows the pin, which would then have
  to be low for less than one core period (8.51 ns). The specification
  requires 160 ns, and its own derivation needs 63 ns (Kakapo-IWU
  specification, Minimum reset length), so no test within the
  specification can show it.

Four-state check
----------------

``scripts/xcheck.sh`` compiles ``tb/iwu_xcheck_tb.v`` with the design
files of ``design.json`` and the kit's cell and SRAM models under
``-DFUNCTIONAL`` in Icarus Verilog, holds both resets low for 320 ns and
runs 6 us past the release. It fails if ``utp_rx_enb_n``,
``utp_rx_addr``, a ready, a valid, ``frm_sop``, ``frm_eop``,
``cfg_out_last``, ``lkp_rsp_hit`` or ``scan_out`` is X or Z on any falling
core edge from 120 ns on. A file given as an argument takes the place of
the design file with the same name. We saw it fail on a copy of the top
that drives ``frm_valid`` to X, which it reported on every checked cycle.

Scan shift
----------

``scripts/scan_shift`` flushes a pattern through every chain of a netlist
(``build/kakapo_iwu/final.v`` by default) in Verilator. The cells are
modelled from the kit's Liberty functions, except the clock gate, whose
model is ``tb/scan_cells.v``, and the SRAMs use the kit's models. The
bench ``tb/scan_shift_tb.v`` holds ``test_mode`` and ``scan_en`` high and
both resets released, drives ``core_clk`` and ``utp_clk`` from one 40 ns
clock, and shifts 300 bits of a separate pseudo-random sequence into each
``scan_in`` pin. Each bit must come out of the chain's ``scan_out`` pin
exactly one chain length later, with the lengths taken from the chain
stage's log. One chain passes through the lockup latch. We saw the
script fail on a copy of the placed netlist in which one scan input of
chain 3 was tied low. That chain then lost 146 of its 300 bits, and the
other seven passed.

The spare registers (every instance named ``spare_``) are on no chain.
Before the simulation the script counts the scan flops of the netlist
apart from the spare registers and fails unless the chain lengths of the
log add up to that count. On the placed netlist of run base12 (written from
its ``3_3_place.odb``) the chains held 7,825 flops with 152 spare
registers off them, and every chain passed. On a copy in which
``spare_40_1`` was renamed ``extra_40_1`` the script stopped with
``SCAN FAIL the chains hold 7825 flops, the netlist 7826 scan flops
besides 151 spare registers``. The final netlist of release 1.1 (run
release11b), which has no spares, passed as before.

Scan capture
------------

``scripts/scan_capture`` checks what the chains capture, which the scan
shift simulation cannot see. The expected capture comes from the
synthesized netlist without scan (``synth.v``) and not from the scanned
netlist itself, so a fault in what scan insertion and layout added shows
as a difference. In the reference every clock gate follows its enable
alone, as it must in capture with ``scan_en`` low, so a gate whose test
enable is wired to ``test_mode`` shows too, even where the RTL itself
carries the fault and the synthesized netlist has it as well.

The script traces every chain of the scanned netlist from ``scan_in`` to
``scan_out`` through buffers and the lockup latch. The chains must agree
with the chain stage's log, and every flop must be on a chain and in the
synthesized netlist under the same name. The bench
``tb/scan_capture_tb.v`` holds both netlists in one Verilator model, with
the cell models of the scan shift simulation, and follows the capture
procedure (Kakapo-IWU specification, Capture procedure) with
``test_mode`` high and both resets released:

- 64 random patterns are shifted into all 8 chains with both clocks
  pulsed together.
- With ``scan_en`` low, random primary inputs are applied and one clock
  is pulsed, ``core_clk`` for even patterns and ``utp_clk`` for odd ones,
  while the other stays low.
- The synthesized netlist gets the loaded state, set in its flops by
  name, the same inputs and one edge of the same clock. Its flops are
  then read back by name.
- The next shift unloads the chains, and every bit is compared with the
  synthesized netlist. The primary outputs of both are compared before
  the pulse.

In the pulsed domain the bits that the procedure lists are masked. The script finds them in the synthesized netlist:

- the first stages of ``iwu_sync`` (flops named ``stage1``);
- the FIFO read register, which is every core flop whose data or clock
  enable depends on a UTOPIA flop (``hdr``, ``hdr_last``, ``hdr_perr``,
  ``wr_data`` and ``frame_length`` in ``u_reasm``);
- the wrapper flops at ``A_DOUT``, which is every flop whose data depends
  on an SRAM output.

Any other flop that captures from the other domain fails the check. The
flops of the domain that is not pulsed must hold their loaded values and
are compared as well.

The spare registers form a class of their own, found by their ``spare_``
prefix. The synthesized netlist has no spares, so they are not compared
with it, and they must be on no chain. Each must be clocked from a clock
pin through its spare gate alone. Their clear (``RESET_B``), data and scan
inputs are tied low, so every spare register must read 0 with
``RESET_B`` low after every capture. Verilator sees no edge on a constant
net, so the bench applies the clear once before the first shift where
``RESET_B`` reads low, as a four-state simulator does at time zero. A
spare register whose clear is not tied low then fails even where its
random starting state happens to be 0.

.. list-table:: Bits of one pattern on the final netlist of release 1.0
   :header-rows: 1

   * - Pulsed clock
     - Captured and compared
     - Held and compared
     - Masked
   * - ``core_clk``
     - 5,652
     - 1,323
     - 838 (7 first stages, 107 FIFO read register, 724 SRAM read data)
   * - ``utp_clk``
     - 1,312
     - 6,490
     - 11 (first stages)

Over the 64 patterns 472,864 bits were compared and 27,168 masked, and
the 123 primary outputs agreed in every pattern. A run takes about
3.5 minutes on four threads, nearly all of it in the Verilator build.

We saw the script fail on a copy of the final netlist in which the test
enable (``SCE``) of the first clock gate, ``u_rx.g_place[0].u_gate.u_cell``,
was tied to ``test_mode`` in place of ``scan_en``. In 27 of the 32
``utp_clk`` patterns flops of FIFO place 0 loaded while the synthesized
netlist held them, 189 bits in all, and the ``core_clk`` patterns passed.
The scan shift simulation passed on the same copy. With the same gate
tied to ``test_mode`` in both the final and the synthesized netlist, as a
fault in the RTL would leave it, the script failed on the same 189 bits.
``tests/faults/gate_test_enable.py`` makes the copy for the script's
``[[fault]]`` entry in ``signoff/kakapo_iwu.toml``. In release 1.1 it
ties the gate above ``u_cfg.g_skid_word[0]``, whose flops are not masked,
since the first gate of the netlist may drive SRAM read flops. The gate
of a statistics counter would not do: with its enable low the counter's
next value equals its present one, so the open gate loads the same bits
and capture cannot tell (seen on the gate above ``u_cfg.g_counter[0]``,
where the check passed). Capture therefore cannot find a wrong test
enable on the gate of a counter that steps only when enabled. On the
detailed-routed netlist of run gating2 the check passed (473,632 bits
compared, 27,168 masked) and failed on the skid-word fault with 122
bits.

On the placed netlist of run base12, with 76 spare groups, the check passed
with 473,632 bits compared and 27,168 masked, and the 152 spare registers
(116 on ``core_clk``, 36 on ``utp_clk``) read 0 after each of the 64
captures. The skid-word fault there tied the SCE of
``u_cfg.g_skid_word[0].u_gate.u_cell`` to ``test_mode`` and the check
failed with 494 bits. On a copy in which the ``RESET_B`` of
``spare_40_1`` was joined to ``core_rst_n``, which the bench holds high,
the check failed with ``SCAN CAPTURE FAIL 64 spare register states out of
reset or not 0``, once for each capture, while every compared bit
agreed. On the netlist of the tree database of run base12, in which each
spare gate's GATE is driven by the first register of its group, the
check passed on the same figures and the skid-word fault, again on
``u_cfg.g_skid_word[0].u_gate.u_cell`` above its drive and leaf buffers,
failed with 208 bits.

Sign-off
--------

``make signoff`` builds the block from a clean checkout to GDS in a folder
of its own and judges it with ``signoff run signoff/kakapo_iwu.toml``, in
both modes (``func`` and ``shift``) at the slow, typical and fast corners,
with DRC and LVS. The project's own checks then run on the same build,
each as a make target that takes ``BUILD=`` and builds nothing. Every
check runs even when another has failed. Each, except the long timeout
run and the GDS antenna check, has a ``[[fault]]`` entry in
``signoff/kakapo_iwu.toml``, in which a script under ``tests/faults``
damages a copy of the build and the target must fail. ``make signoff``
runs the command with make's command-line variables and ``MAKEFLAGS``
cleared, so that each fault's ``make`` target reads the files of the
fault's build and not those that the sign-off chain gave:

- ``make xcheck`` (``scripts/xcheck.sh``), the four-state reset check
  above. Its fault removes the reset of the configuration skid count, so
  ``cfg_in_ready`` is unknown once the tables are clear.
- ``make long-timeout`` (``scripts/long_timeout.sh``), the long timeout
  run of the testbench on the RTL. It stays out of the sign-off
  configuration and has no fault entry. Its failure on the RTL with a
  16-bit stamp is given under Runs.
- ``make check-floorplan`` (``scripts/check_floorplan``) on the placed
  database: utilization at the floorplan, outline, macro rows, gaps,
  halos, pin sides, layers and the scan chains (8 chains within 20% of
  each other, one lockup latch). Its fault moves bank 4 by 42 sites to the
  east, out of its column under bank 1. Utilization at the floorplan must
  be at most 52.5%, the sizing of the frozen outline; that item failed at
  53.38% on a copy of the floorplan with 3,000 more ``sg13g2_buf_16``
  cells, and reads 50.29% for the gated RTL.

  The spare groups are reported apart from the design's cells: their
  count, cells and area, each group's mix of 13 cells (two
  ``sg13g2_sdfrbpq_1``, one ``sg13g2_slgcp_1``, seven logic cells and
  three ``sg13g2_tielo``), the distance from each group to its nearest
  neighbour group (at most 200 um, centre to centre), and no spare cell in
  a macro halo or in an SRAM read-flop strip (20 um deep beyond the 10 um
  halo along the macro's ``A_DOUT`` edge, the strip of the placement
  stage). The floorplan's utilization with the spare area added must be
  at most 52%, and no spare register may be on a chain. On the placed
  database of run base12 it reported 76 groups, 988 cells and 20,684 um2,
  50.76% at the floorplan with spares and 54.81% placed without them, and
  it failed on the pitch: ``spare_51`` at the south edge stands 257.6 um
  from its nearest group, since the spare stage dropped the sites around
  it. A copy of that database with ``spare_10_5`` moved into the strip
  above bank 3, the tie ``spare_20_12`` removed and 2,500
  ``sg13g2_buf_16`` named ``spare_900_*`` added failed the utilization at
  53.33%, the mix (``spare_20``, ``spare_900``) and the keep-out
  (``spare_10_5 inside the read-flop strip of
  u_buf.u_buf_bank3.u_macro``). A copy with ``spare_40_1`` stitched into
  chain 0 failed with ``1 of 152 spare registers on a chain``. The
  moved-bank fault still fails ``columns`` on run base12. A build without
  spares, such as release 1.1, fails the spare items.
- ``make check-clocks`` (``scripts/check_clocks``) on the final database.
  Each corner reads the parasitics that ``CLOCK_SPEFS`` names: by default
  the flow's ``final_slow.spef``, the nominal ``final.spef`` for typical
  and ``final_fast.spef``, and in ``make signoff`` (target
  ``check-clocks-signoff``, and ``make signoff-b0``) the command's own
  files of each corner, for A0 and for B0. A named file that is missing fails
  the check. Without ``CLOCK_SPEFS`` the script extracts the routing
  itself. It measures:

  - skew and insertion delay of each domain at slow in func, with flops,
    spare registers and SRAM clock pins together, and skew held to 0.5 ns
    (0.1 ns under the limit). It prints the spare registers' spread and
    the earliest other sink on a line of their own;
  - the ten worst clock gate enables against the 0.25 ns setup margin.
    The spare gates are passed over and counted, since a spare gate never
    opens. Each must have SCE tied low and GATE tied low or driven by a
    spare register whose clear is tied low, or the check fails;
  - the slew at every pin of both trees, walked from each clock pin
    through buffers, gates (the spare gates too) and muxes to every flop,
    spare register and SRAM clock pin, against the smallest
    ``set_max_transition -clock_path`` of the SDC (0.25 ns). Slow, typical
    and fast are judged in both modes, one session each, and each line
    gives the mode, the corner, the pin count (and how many belong to
    spare cells), the count over the limit and the worst pin.

  The enable part's fault puts ten delay cells in front of a gate of
  ``u_cfg.g_counter[0]``, found by following each gate's clock through
  its leaf buffers to the counter's flops. The first version looked for
  the flops on the gate's own output net, which since release 1.1 drives
  leaf buffers: on run gating2 the fault's script found no gate, which the
  command counts as an error, not a catch. The corrected script delays
  ``core_clk_gate_178`` on the gating2 database and the check fails with
  -2.697 ns at that enable. The skew part's fault puts delay cells in
  place of the first two clock buffers above ``u_mac.lkp_rsp_valid``
  that are not ``sg13g2_buf_2``, passing over the balance pads (on the
  closure build its leaf buffer and the tree buffer above it, since
  release 1.2 its drive buffer and branch buffer); on the closure build
  the check then read 1.532 ns of skew. An earlier version that
  replaced a pad added too little delay and passed (run closure). The
  slew part's fault (``tests/faults/weak_clock_buffer.tcl``) makes the
  ``sg13g2_buf_4`` drive buffer of a gate copy or branch buffer with the
  most leaf buffers on the longest net a ``sg13g2_buf_1``.

  On the final database of release 1.1 (run release11b, with the
  command's parasitics of each corner) skew and insertion read as
  before (``core_clk`` 0.398 ns, ``utp_clk`` 0.397 ns), and the slew part
  failed at every corner in both modes: 873 of 21,192 tree pins over
  0.25 ns at slow, 31 at typical and one at fast, the worst 0.466 ns at
  ``core_clk_gate_13/CLK`` on a ``sg13g2_buf_8`` net of 0.34 pF of wire.

  On the tree database of run base12 (``4_1_cts.odb``, placement estimate,
  before the balance stage) the walk covered 15,697 tree pins, 304 of
  them on spare cells, and found 10 over the limit at slow (worst
  0.381 ns at ``clock_slew_20/A``). The 76 spare gates were passed over
  and the worst of 715 enables read 1.500 ns. The spare registers arrived
  from 2.202 to 2.856 ns on ``core_clk``, ahead of every other sink
  (2.383 ns), and from 1.439 to 1.582 ns on ``utp_clk`` (others from
  1.638 ns), so they widen both domains' skew until the balance stage
  pads them. These are not sign-off figures. Every fault found its
  target in the new tree and no spare cell: the enable fault delayed
  ``core_clk_gate_196`` and the check failed with -3.089 ns at that
  enable, the skew fault replaced ``core_clk_branch_drive_55`` and
  ``core_clk_branch_55`` and ``core_clk`` skew rose from 0.978 to
  1.440 ns, and the slew fault weakened ``core_clk_gate_drive_109`` (5
  leaf buffers over 199.9 um of half perimeter), whose output then slewed
  0.290 ns at slow, so the count over rose from 10 to 16 at slow in both
  modes while typical and fast stayed at 10.
- ``make check-tm2`` (``scripts/check_tm2``) on the GDS: no shape on
  TopMetal2. Its fault adds a 10 by 60 um TopMetal2 rectangle to the top
  cell.
- ``make check-antennas`` (``scripts/check_antennas``) on the GDS, the
  SRAMs' own metal and gates included. It writes a copy of the kit's
  antenna deck at each run with three changes: no gate is exempt from
  the cumulative limits for having a diode, every layer's ratio sees the
  diffusion on the net, and a layer's area counts zero where a driver or
  diode already joins the gate through that layer and those below. A
  driver or diode so counts only from the metal that joins it, which
  neither the kit's deck nor the flow's ``check_antennas`` holds to.
  Every marker fails the check, and so do a missing deck, a change that
  does not apply, an error of the deck and a report that cannot be read.
  It does not name the net of a marker, only the gate's polygon. A run
  on the block takes over half an hour, so it has no ``[[fault]]``
  entry; its cases (``tests/antenna``, run by ``make test``) are three small
  layouts built at run time on the kit's ``sg13g2_inv_1``: a 20 um
  Metal2 wire on the input passes, a 200 um wire (ratio 248) fails on
  ``Ant.b_Metal2`` and every layer above, and the same wire with an
  ``sg13g2_antennanp`` joined through Via1 passes. KLayout can end with
  status 0 after an error of the deck, so the check also fails on any
  ``ERROR`` line of the deck's log.
- ``make scan-shift`` (``scripts/scan_shift``) on the final netlist. Its
  fault ties the scan input of the first flop of chain 3 low.
- ``make scan-capture`` (``scripts/scan_capture``) on the final netlist,
  with the synthesized netlist as the reference (see Scan capture). Its
  fault ties the test enable of the gate above ``u_cfg.g_skid_word[0]``
  to ``test_mode``.
- ``make check-models`` (``scripts/check_models``) on the hand-off views:
  each corner's timing model against flat timing of the same database
  without derates, within 20 ps at every port. Its fault makes one
  clock-to-output table of the slow model 30 ps late.
- ``make b0-budgets`` (``flow/scripts/b0_budgets.tcl``), which times the
  port paths of the routed A0 with the B0 budgets of 4.43 ns and 4.26 ns
  and fails where a setup or hold slack is negative. Its fault puts delay
  cells in place of the buffers between the ``lkp_req_ready`` flop and its
  pin.

The run record Own sign-off checks on planted faults gives the line that
each check printed on its fault.

``make signoff`` then builds B0 on that A0 with ``make b0``, writes B0's
hand-off views with ``make views-b0``, and runs ``make signoff-b0``
beside the A0 checks. The B0 configuration compares the committed
``views/b0`` abstract and timing models with those views (``rebuilt``). ``make signoff-b0`` judges the
B0 build with ``signoff run
signoff/kakapo_iwu_b0.toml``, whose frozen table compares the B0 layout
with the A0 database that it started from (netlist, ports, logic, clock
tree, outline, pins and pin order, the lookup pins excepted). The gate
simulation of the B0 netlist measures the lookup latency again. Then
``scripts/check_eco`` compares the two databases for what the frozen
table does not name: no flop, latch or SRAM moved, resized or removed,
every clock-tree cell (each cell between a clock port and the register
and SRAM clock pins) of the same cell type, place and orientation, and
at most 4% of the A0 standard cells added, resized or moved. The base
of that share leaves out fill, antenna diodes and the spare cells, and
the script prints it with the spare count. Every spare cell of A0 must
stand in B0 with the same master, place, orientation, placement status
and pin connections, every net named ``spare_`` (the ties, the gate
enables and the gated clocks) must join the same pins, and B0 may add no spare cell. It prints
the figures. We saw it fail on a copy of the B0 database in which one
lookup input flop was moved by one site. With the placed database of
run base12 as both A0 and B0 it passed with a base of 42,903 cells and 988
spare cells aside. A copy with ``spare_12_4`` moved by one site and pin
A of ``spare_30_5`` moved to the tie net of group 31 failed with ``FAIL
spare cells 988 in A0, 988 in B0, 304 spare nets, 4 changed``. On
release 1.1 (run release11b and its B0) it passed as before, 94 of
51,182 cells moved (0.18%). ``scripts/check_clocks``,
``scripts/check_tm2`` and ``scripts/scan_shift`` then run on the B0 build
as on A0, the last with A0's chain log, since B0 keeps the chains, and
so does ``scripts/check_antennas`` on the B0 GDS.

The block is one flat level with no hardened partition inside it, so
there is no block-level timing view to hold against flat timing, and the
command's check of levels has nothing to judge.

How to run
----------

.. code-block:: sh

   python3 model/gen_cases.py
   signoff run signoff/kakapo_iwu.toml --only design,bench --out build/bench
   scripts/xcheck.sh
   scripts/long_timeout.sh
   scripts/scan_shift
   scripts/scan_capture
   signoff run signoff/kakapo_iwu.toml --only faults --out build/so_faults

Not covered
-----------

- Cells cut off by a change of PHY, which the PHY models never produce.
- The poll order in an enable window that holds a runt or words before
  the first start of cell, or that resumes a paused cell, since the block's cell boundaries move with the
  new start of cell, and while a new ``CTRL.phy_mask`` crosses.
- ``REG_WRITE`` to ``CNT_CLEAR`` in the same cycle as a counted event, and
  a lookup in the same cycle as a write to its row, which cannot be
  placed from the ports.
- The exact timing of aging visits and of the timeout scan. The bench
  checks only that dynamic entries are still found at 2.4 sweeps and gone
  at 6.9 sweeps (``MAC_AGE`` 4), and that a silent frame is kept until
  its timeout and dropped after one more tick and one scan, within 100
  cycles of each in the long timeout run.
- With ``scan_en`` high in the RTL, the gated groups outside the
  configuration unit's request path and register fields. The scan run
  resets the core after its window, and the scan shift and capture
  simulations cover those gates on the netlists.
- The pattern set. ``scripts/scan_capture`` simulates random patterns.
- In capture, the SRAM inputs and contents and the masked flops. Both
  resets stay released and ``test_mode`` stays high, so the flops'
  asynchronous resets and the functional reset path through the reset
  synchronizers are not captured either.
