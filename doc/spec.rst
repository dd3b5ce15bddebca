Kakapo-IWU specification
========================

Kakapo-IWU is the downstream ATM-to-Ethernet (RFC 2684) interworking unit
of the DSL gateway SoC, built in IHP SG13G2 at 117.5 MHz with 13 kit SRAMs.
What is seen at its ports and registers is in the interface note
(Kakapo-IWU interface). This note describes how the block is built and
derives its main sizes and margins.

Units
-----

The block is one flat level, ``kakapo_iwu``. Six units share it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Job
   * - Receive
     - ``iwu_rx``
     - none, cell FIFO in flops
     - UTOPIA Level 2 polling and transfer, parity, asynchronous cell FIFO of
       ``RX_FIFO_CELLS`` cells
   * - Lookup and reassembly
     - ``iwu_reasm``
     - ``u_vcc_hash`` 512x32, ``u_ctx_reasm`` 256x64, ``u_ctx_crc`` 256x64
     - VPI/VCI probe, per-VC AAL5 state, CRC-32 and length check, the
       sequencer for configuration and timeout work between cells
   * - Buffer manager
     - ``iwu_buf``
     - ``u_buf_bank0`` to ``u_buf_bank5`` 512x64, ``u_link`` 512x16
     - 512 slots of 48 bytes, free list, slot chains, bank walks, output
       FIFO, descriptor queue
   * - Encapsulation and rewrite
     - ``iwu_encap``
     - ``u_ctx_session`` 256x64
     - header detection, FCS and pad strip, Ethernet and PPPoE headers,
       aligner, frame output port
   * - MAC learning
     - ``iwu_mac``
     - ``u_mac_way0``, ``u_mac_way1`` 512x64
     - two-way table, learning, aging, flushes, lookup port
   * - Configuration
     - ``iwu_cfg``
     - none
     - request and reply packets, registers, counters, table operations

Each SRAM sits behind a wrapper (``iwu_sram_512x64``, ``iwu_sram_256x64``,
``iwu_sram_512x32``, ``iwu_sram_512x16``) that ties the BIST pins low and
``A_DLY`` high and registers ``A_DOUT`` in flops at the macro's pins. Read
data is therefore valid two cycles after the request. Only the 256x64
wrapper has a write mask, because the context SRAMs are written field by
field. Clock gates are ``sg13g2_slgcp_1`` behind ``iwu_clock_gate``, with
the test enable on ``scan_en``. Synchronizers are ``iwu_sync``, and
``iwu_reset`` sequences each reset in each domain.

Unit boundaries
---------------

All signals between units are in the ``core_clk`` domain except the FIFO
words and the configuration levels that enter ``iwu_rx``. A pulse lasts one
cycle. The names below are the port names of the unit modules.

Receive to reassembly (the read side of the cell FIFO)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cell_valid``
     - rx
     - a whole cell is at the head of the FIFO
   * - ``cell_hdr[31:0]``
     - rx
     - its two header words (GFC, VPI, VCI, PTI, CLP)
   * - ``cell_perr``
     - rx
     - a word of the cell had bad parity
   * - ``cell_word_sel[2:0]``
     - reasm
     - payload word 0 to 5 to show
   * - ``cell_word[63:0]``
     - rx
     - that payload word, combinational from the FIFO
   * - ``cell_pop``
     - reasm
     - pulse: the head cell is finished and its place is free
   * - ``runt_count[2:0]``
     - rx
     - partial cells cut by a start of cell, counted in the core domain;
       the core adds the change to ``CNT_RUNT``

Reassembly to buffer manager

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``slot_avail``, ``slot_free[8:0]``
     - buf
     - the next free slot, fetched ahead
   * - ``free_count[9:0]``
     - buf
     - free slots, ``slot_free`` included; the reassembly treats the buffer
       as full only when the count is 0 and waits while a slot is fetched
   * - ``slot_take``
     - reasm
     - pulse: that slot is taken; ``slot_avail`` falls until the next is fetched
   * - ``wr_req``, ``wr_slot[8:0]``
     - reasm
     - a cell write walk is wanted
   * - ``wr_go``
     - buf
     - pulse in cycle g: the walk is granted, and bank 0 is written in cycle g+1
   * - ``wr_data[63:0]``
     - reasm
     - payload word k, driven from a flop in cycle g+1+k
   * - ``link_req``, ``link_from[8:0]``, ``link_to[8:0]``
     - reasm
     - set the link of slot ``link_from`` to ``link_to``
   * - ``link_ack``
     - buf
     - pulse: the link is written
   * - ``chain_req``, ``chain_head[8:0]``, ``chain_tail[8:0]``, ``chain_cells[5:0]``
     - reasm
     - return a dropped frame's chain to the free list
   * - ``chain_ack``
     - buf
     - pulse: the chain is taken
   * - ``desc_push``, ``desc_vc[7:0]``, ``desc_head[8:0]``, ``desc_tail[8:0]``, ``desc_cells[5:0]``, ``desc_len[10:0]``, ``desc_mode[2:0]``
     - reasm
     - queue a good frame; ``desc_len`` is the CPCS-SDU length
   * - ``desc_full``
     - buf
     - the descriptor queue has no room
   * - ``close_req``, ``close_vc[7:0]``
     - reasm
     - pulse: drop the queued frames of this VC

Buffer manager to encapsulation

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``fr_valid``, ``fr_vc[7:0]``, ``fr_len[10:0]``, ``fr_mode[2:0]``
     - buf
     - the next frame to send, at the head of the descriptor queue
   * - ``fr_take``
     - encap
     - pulse: the frame is taken; its words follow in the output FIFO
   * - ``of_valid``, ``of_data[63:0]``
     - buf
     - head word of the output FIFO: the frame's SDU words in order,
       ``(fr_len + 7) / 8`` of them, the last padded with whatever the slot holds
   * - ``of_pop``
     - encap
     - pulse: the head word is used
   * - ``out_busy``, ``out_vc[7:0]``
     - encap
     - a frame of VC ``out_vc`` is being sent on ``frm``
   * - ``close_pending``
     - buf
     - a frame of ``close_vc`` is queued or being sent

Encapsulation to MAC learning

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``learn_valid``, ``learn_mac[47:0]``, ``learn_vc[7:0]``
     - encap
     - pulse: learn this source address against this VC

Configuration to the units

.. list-table::
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``seq_req``, ``seq_op[1:0]``, ``seq_vc[7:0]``, ``seq_vpi[7:0]``, ``seq_vci[15:0]``, ``seq_mode[2:0]``
     - reasm
     - a VC operation between cells: 0 open, 1 close, 2 read; held until ``seq_done``
   * - ``seq_done``, ``seq_status[3:0]``, ``seq_rdata[63:0]``
     - from reasm
     - pulse with the interface status code; for a read, word 1 in bits
       63:32 and word 4 in bits 31:0
   * - ``sess_req``, ``sess_we``, ``sess_vc[7:0]``, ``sess_wdata[63:0]``
     - encap
     - session context access, held until ``sess_done``; bits 63:48
       session ID, 47:0 peer MAC
   * - ``sess_done``, ``sess_rdata[63:0]``
     - from encap
     - pulse, with read data
   * - ``mac_req``, ``mac_op[2:0]``, ``mac_addr[9:0]``, ``mac_wmac[47:0]``, ``mac_wvc[7:0]``, ``mac_wstatic``
     - mac
     - a table operation: 0 read, 1 write, 2 delete, 3 flush dynamic,
       4 flush the dynamic entries of ``mac_wvc``; held until ``mac_done``
   * - ``mac_done``, ``mac_status[3:0]``, ``mac_rdata[63:0]``
     - from mac
     - pulse with the interface status code and MAC words 1 and 2
   * - ``rx_en``, ``phy_mask[3:0]``, ``learn_en``, ``gw_mac[47:0]``, ``max_cells[5:0]``, ``reasm_tick[15:0]``, ``reasm_timeout[15:0]``, ``mac_age[23:0]``
     - units
     - register fields
   * - ``*_ready``
     - from each unit
     - its SRAMs are cleared after reset
   * - ``cnt_*``
     - from each unit
     - pulse: count one event; each counter has one source

Clocks and modes
----------------

The block has two clocks. ``core_clk`` runs every unit except the UTOPIA
side of the receive unit. ``utp_clk`` runs the UTOPIA port, the receive
state machine and the write side of the cell FIFO, which includes the cell
places themselves. The core reads a place through the head cell mux only
while the place holds a committed cell, and a committed place does not
change (see Cell FIFO).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Sinks (estimate before synthesis)
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - about 5,700 flops, the clock gates and the clock pins of the 13 SRAMs
   * - ``utp_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - 417 flops per FIFO place and about 90 more (1,350 at depth 3)

There are two modes.

- ``func``. The clocks are asynchronous. Every signal between them goes
  through ``iwu_sync``, except the place contents, which the pointer
  protocol keeps stable while they are read. The SDC declares no clock
  groups. It bounds each crossing to one core period with
  ``set_max_delay -ignore_clock_latency`` and removes its hold check: the
  first synchronizer stages, the place contents into the core's flops, the
  reset pins into their synchronizers and the scan lockup latch. A
  crossing outside these groups is timed as synchronous and fails.
- ``shift``. The tester drives both clock pins from one source at 25 MHz
  and the SDC times the two clocks together. The only path between the
  domains that is used in this mode is the scan path through the lockup
  latch. Capture runs at the shift period on the functional paths, which
  ``func`` already bounds at 8.51 ns.

``test_mode`` is static. It is high for a whole test session and low in
functional use. ``scan_en`` is low in ``func``.

PHY selection
-------------

The receive unit keeps one flag per PHY, set by a poll answered with
``utp_rx_clav`` high and cleared by one answered low or by the PHY's own
selection. A poll's answer is registered and counts from the second
cycle after its address leaves the pin. In the last enable cycle of a cell the unit
chooses the next PHY from the flags of the enabled PHYs, round robin from
the one that was just served:

- another PHY has its flag set, so the first such PHY after the served
  one is selected, with one cycle of ``utp_rx_enb_n`` high;
- only the served PHY has its flag set, so ``utp_rx_enb_n`` stays low and
  its next cell follows at once;
- no flag is set, or the FIFO has no room, so the unit waits and selects
  the first flagged PHY in the same order when it can.

A start of cell reaches the input register two cycles after its enable,
so one on the last two words of a window is seen only after the window has
ended. Its PHY is then selected again at once, even over a selection that
is already on ``utp_rx_addr``, and the window takes the 25 or 26 words that
remain. If another PHY was enabled in the cycle before, the late cell's
first word waits in a hold register, with its parity, while that PHY's
cell is taken whole. Once its last words have landed and the FIFO has
room, the paused PHY is selected again and the held word is written as the
cell's first. No other PHY is selected while a word is held. A partial
cell survives a gap in the words only in these two cases.

The turn is a register of its own (``turn``), which takes the PHY of each
new selection once its selection cycle has passed. A selection that
resumes a paused cell, and one that such a selection overrides, leave it
where it was, so the next choice after a resumed cell starts after the
PHY that was served during the pause, and that PHY is not served twice
before the others.

The fairness bound follows from the order. Take N enabled PHYs and a PHY
P that answers a poll with a cell. If its flag is set when the next
choice is made, P is reached before any PHY is served twice, after at
most N-2 cells of others. If the answer comes too late for that choice,
one cell of another PHY is started without P, and P is reached within the
turn that follows. Either way, at most N-1 cells of other PHYs start between P's answer and
its own cell. When all N PHYs always hold cells, each PHY is served every
N-th cell.

The rate is 27 cycles per cell while one PHY sends back to back, which
is the full rate of the port. Each change of PHY costs the selection
cycle that UTOPIA Level 2 requires, so PHYs that take turns get one cell
every 28 cycles between them. The FIFO depth below is derived for the
27-cycle rate and covers the slower one too.

Cell FIFO
---------

The FIFO holds ``RX_FIFO_CELLS`` whole cells in flops. The UTOPIA side
writes each word of a cell straight into its place and advances the write
pointer only when the cell is whole and good or bad parity is recorded, so
the core only ever sees whole cells and the data of a cell never changes
while the core reads it. The pointers cross in a code that changes one bit
per step. A partial cell is never committed. The write pointer is cleared
only by ``core_rst_n`` (through its copy in the UTOPIA domain), so a
UTOPIA reset discards only the partial cell and leaves committed cells and
the core untouched.

The runt count crosses the same way, as a 3-bit Gray count, and it is also
cleared only by the core reset's copy in the UTOPIA domain. A UTOPIA reset
therefore never shows the core a false change of ``CNT_RUNT``.

Reassembly sequencer
--------------------

The reassembly takes one cell, one configuration operation or one timeout
step at a time. When a cell waits at the head of the FIFO, at most one
configuration operation and one timeout step go ahead of it, in that
order. With no cell waiting, timeout steps follow each other and a pending
configuration operation goes first. The lengths below are in core cycles
from the cycle that chooses the work to the cycle that is free to choose
again, with every buffer handshake answered at once.

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
     - Notes
   * - cell dropped on its header (parity, idle, OAM)
     - 3
     -
   * - cell of no open VC
     - 10
     - all four probes read
   * - cell taken, match at the fourth probe
     - 24
     - ``cell_pop`` 19 cycles after the choice, plus any wait for ``wr_go``
   * - timeout step
     - 6
     - 7 with a chain return, plus the wait for ``chain_ack``
   * - ``VC_READ``
     - 5
     -
   * - ``VC_OPEN``
     - 10
     -
   * - ``VC_CLOSE``
     - 15
     - plus the chain return of an open frame

The probe reads four places whatever it finds, one per cycle, and a cell
stops waiting at the first match. The CRC-32 residue takes one 64-bit word
per cycle as the write walk drives it, so the walk adds no cycles of its
own.

A cell therefore waits at most about 44 cycles between ``cell_valid`` and
``cell_pop`` (a timeout step already started, a ``VC_CLOSE`` and its own
19 cycles), and two pops are at most about 50 cycles apart while cells
wait. Both are below the 63.4 core cycles of one cell at the port's full
rate, so the rate is sustained even with a VC operation between every two
cells.

Each VC has one word in the reassembly context. A cell or a timeout step
writes bits 62:20 under a mask, and ``VC_OPEN``, ``VC_CLOSE`` and the table
clear write the whole word.

.. list-table:: Reassembly context word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - VC open
   * - 62
     - frame in progress
   * - 61
     - discard, cells ignored up to the end of the frame
   * - 60:52
     - head slot
   * - 51:43
     - tail slot
   * - 42:37
     - cells in the frame
   * - 36:20
     - stamp, the tick count at the last cell or timeout step
   * - 19:0
     - unused, 0

The tick count is 17 bits and steps every ``REASM_TICK`` cycles. A timeout
step drops the frame when the tick count less the stamp, taken modulo
2^17, is above ``REASM_TIMEOUT``. That holds from one tick past the
timeout for at least 65,536 ticks (4.2 million cycles at the smallest
``REASM_TICK`` of 64), far longer than a sweep, so the scan always finds
it, at 0xFFFF too.

Cell FIFO depth
---------------

At full rate a cell arrives every 27 ``utp_clk`` cycles, which is 540 ns or
63.45 core cycles. A FIFO place is taken from the edge that commits its
cell until the UTOPIA side sees the core's pop. The UTOPIA side needs a
free place when it decides, in the last enable cycle of a cell, to go on
with the next one. We write T_u = 20 ns and T_c = 8.51 ns, and count from
the first enable cycle S of a cell.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Count
   * - ``utp_rx_enb_n`` low
     - cycles S to S+26
     - 27 T_u
   * - last word reaches the input register, then the write pointer moves
     - d_w = 2 edges after the window
     - 2 T_u
   * - ``cell_valid`` seen by the reassembly (two synchronizer flops, plus
       one edge when the first sample is metastable)
     - s_c = 3
     - 3 T_c
   * - the core's work until its pop edge
     - G
     - G T_c
   * - pop seen by the room logic (one or two edges to be caught, the second
       flop, and the room decision one cycle before the enable flop loads)
     - s_u = 4
     - 4 T_u

With cells back to back, the place of cell j-N must be seen free when the
enable for cell j is loaded, 27 N T_u after the start of cell j-N. Depth N
covers a core gap of G cycles when

``(27 + d_w + s_u) T_u + (s_c + G) T_c <= 27 N T_u``

so the longest gap that depth N covers is

``G_N = (27 N - 33) T_u / T_c - 3``

.. list-table::
   :header-rows: 1

   * - ``RX_FIFO_CELLS``
     - G_N (core cycles)
   * - 2
     - 46
   * - 3
     - 109
   * - 4
     - 173

The reassembly takes cells one at a time. Before a waiting cell it may
finish or start at most one configuration operation and one timeout step,
which together take B cycles. The cell then takes W_pop cycles from its
first cycle to its pop edge, and W cycles until the sequencer can take the
next cell. Two conditions follow.

- Throughput. ``B + W <= 62``. Cells are seen 62 to 65 core cycles apart
  (63.45 on average, each moved by up to one cycle by the sampling). When
  this holds, no cell ever waits for the cell before it, and a cell waits
  at most B cycles for its start.
- Depth. ``B + W_pop <= G_N``.

The lengths come from the Reassembly sequencer table, in core cycles from
the cycle that chooses the work. The waits for the buffer manager's
handshakes are kept apart, because their bounds depend on what the buffer
manager is doing at the time.

.. list-table::
   :header-rows: 1

   * - Term
     - Worst case
     - Cycles
   * - B
     - a timeout step with a chain return (7), then ``VC_CLOSE`` of a VC
       with a frame in progress (15)
     - 22, plus two waits for ``chain_ack``
   * - W_pop
     - a cell matched at the fourth probe, ``cell_pop`` 19 cycles after
       the choice, one cycle lost to a read walk at the bank-0 arbiter,
       and the pop edge at the end of the pulse
     - 21
   * - W
     - the same cell until the sequencer is free (24), with the lost cycle
     - 25, plus the waits for ``link_ack`` and ``chain_ack``
   * - B + W_pop
     -
     - 43, plus two chain waits
   * - B + W
     -
     - 47, plus the waits

The throughput condition holds with 15 cycles to spare for the waits.
Whatever the exact waits, depth 3 and depth 4 cover the gap whenever the
throughput condition holds, since B + W_pop is at most B + W and
G_3 = 109 is larger than 62. Depth 2 covers it only if the two chain waits
before one cell take 3 cycles or fewer together. The buffer manager does
not bound them that tightly, since a chain return waits behind the free
of a frame just read and behind the drop of a closed VC's queued frame, so
depth 2 does not cover the worst case. It is still safe. A PHY is selected
only when a whole cell has room, so a depth that is too small loses no
cell, and the port inserts idle cycles instead and misses the 27-cycle
rate.

``RX_FIFO_CELLS`` is chosen among the covering depths after the first
synthesis. Each place costs 417 flops and its share of the head cell mux,
about 1,000 cells, so the depth moves the count more than any other
parameter. We synthesize the design at each covering depth and keep the
depth whose cell count is nearest 32,000.

.. list-table::
   :header-rows: 1

   * - ``RX_FIFO_CELLS``
     - Covers the gap
     - Cells at trial synthesis
   * - 2
     - no (worst case above)
     - 33,581
   * - 3
     - yes
     - 35,861
   * - 4
     - yes
     - 37,404

The counts are logic cells (ABC's buffers, delay cells and ties aside)
from the FIFO depth runs. Depth 3 is the covering depth nearest 32,000,
so ``RX_FIFO_CELLS`` is 3. The design is 12% over the planned count at
that depth, and the corrected planned size is 36,000 logic cells. The
locked sign-off limit of 64,000 cells is a ceiling and is kept.

The workload run (``+test=workload``) measures ``rx_cycles_per_cell`` with
back-to-back cells at mixed VCs, four-probe VCs and configuration traffic,
so a depth that fails to cover the gap shows there.

Reset sequencing
----------------

Each ``iwu_reset`` takes one pin into one domain through two flops and a
third one. The port handshake flops are reset by the second flop, and the
logic by the third, so the ports go idle one cycle before the logic enters
reset and leave reset together with it. Ports still wait for the tables
to be clear. In ``test_mode`` both outputs follow the pin, so that the
tester controls every flop's reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Domain
     - Resets
   * - ``u_core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - the whole core and the FIFO read side
   * - ``u_utp_reset``
     - ``utp_rst_n``
     - ``utp_clk``
     - the UTOPIA receive state machine and port
   * - ``u_core_reset_utp``
     - ``core_rst_n``
     - ``utp_clk``
     - the FIFO write pointer, the receive state machine and port

The UTOPIA logic is held in reset while either of its two copies is low,
and leaves reset when both are high.

Each reset alone
~~~~~~~~~~~~~~~~

- ``core_rst_n``. Every core unit enters reset, and so do the receive
  state machine, the UTOPIA port, the write pointer and the runt count in
  the UTOPIA domain. The FIFO is empty on both sides afterwards, and a
  frame being sent is cut off. After release each unit clears its SRAMs
  (512 core cycles) and raises ``init_done``. The top's ``tables_ready``
  then reaches the UTOPIA side through ``iwu_sync`` two or three
  ``utp_clk`` cycles later, and polling starts.
- ``utp_rst_n``. Only the receive state machine and the UTOPIA port enter
  reset, with the UTOPIA copies of ``rx_en``, ``phy_mask`` and tables
  ready. The cell being received is not committed, unless its last word
  is in the input register at the edge where the port goes idle. The
  input register's flags take the logic reset, so that word is judged
  with its own parity and start-of-cell flag. A cell not committed leaves
  its words beyond the write pointer and the next cell overwrites them.
  The write pointer,
  the runt count, the committed cells and the whole core are untouched,
  and the core goes on reading committed cells. After release the copies
  are sampled again and polling starts two cycles later.
- Both together. Overlapping pulses act as ``core_rst_n``. The UTOPIA side
  leaves reset when the later of its two copies is released.

A pin reaches its ports and its logic in this many edges of the domain's
clock after it falls. Release takes the same number of edges, and the
ports then wait for ``tables_ready``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Ports idle
     - Logic in reset
   * - ``core_rst_n``
     - ``core_clk``
     - 2nd or 3rd edge (9 to 26 ns)
     - 3rd or 4th edge (17 to 34 ns)
   * - ``core_rst_n``
     - ``utp_clk``
     - 2nd or 3rd edge (20 to 60 ns)
     - 3rd or 4th edge (40 to 80 ns)
   * - ``utp_rst_n``
     - ``utp_clk``
     - 2nd or 3rd edge (20 to 60 ns)
     - 3rd or 4th edge (40 to 80 ns)

The later edge applies when the first sample of the pin is metastable and
resolves to the old value.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pulse must be long enough for four things.

- Every synchronizer that the pin reaches must catch it. ``core_rst_n``
  reaches both domains, so the slowest clock governs. Two ``utp_clk``
  edges inside the pulse give one clean sample, which needs 2 T_u = 40 ns.
- The FIFO pointers. The core's copy of the write pointer is held at zero
  while the core is in reset and is sampled again when it leaves. The
  write pointer itself is cleared in the UTOPIA domain at most 4 T_u
  (80 ns) after the pin falls, and the core leaves reset at the earliest
  2 T_c (17 ns) after the pin rises. The pointer must be clear first, so
  ``L + 2 T_c >= 4 T_u``, which gives L >= 63 ns. In the other direction
  the read pointer is clear 4 T_c (34 ns) after the fall and the UTOPIA
  side leaves reset 2 T_u (40 ns) after the rise at the earliest, which
  holds for any length. The runt count and tables ready cross like the
  pointers and need nothing more.
- Handshakes. A port goes idle at the edge where its synchronizer output
  falls, and stays idle until the logic behind it is out of reset and the
  tables are clear. It needs no length beyond the first item.
- Pipelines. The control flops of every pipeline are reset asynchronously
  as soon as the logic reset is asserted, and the data flops without reset
  are qualified by them. Nothing needs a clock edge during reset. The SRAM
  clear runs after release and is not part of the pulse.

The binding term is 4 T_u - 2 T_c = 63 ns. The interface's minimum of 8
``utp_clk`` cycles (160 ns) is 2.5 times that. A shorter pulse can fail in
two ways. Between 40 and 63 ns the core can leave reset while the old
write pointer is still visible to it. Under 40 ns one domain can miss the
pulse while the other resets, which leaves the two pointers apart.
``utp_rst_n`` reaches only the UTOPIA domain and needs 40 ns.

The testbench applies each reset at 160 ns, alone (``+test=core_reset``,
``+test=utp_reset``) and together (``+test=both_resets``), in mid-traffic,
from a random start state and at every word of a cell.

Unit module conventions
-----------------------

Every unit module has ``clk`` and ``rst_n`` (its domain's logic reset), and
``scan_en`` where it holds clock gates. ``iwu_rx`` spans both domains: its
read side uses ``clk`` and ``rst_n``, and its UTOPIA side ``utp_clk`` with
``utp_rst_n`` and ``utp_port_rst_n`` from ``u_utp_reset`` and
``utp_core_rst_n`` and ``utp_core_port_rst_n`` from ``u_core_reset_utp``. A unit with pins of the block has
``port_rst_n`` for its handshake flops, and its pins keep their top-level
names. A unit with SRAMs clears them after reset and raises ``init_done``.
The top ANDs every ``init_done`` into ``tables_ready``. Counter pulses are
named after their registers (``cnt_cells`` for ``CNT_CELLS``), with these
sources:

.. list-table::
   :header-rows: 1

   * - Unit
     - Counter pulses and status
   * - ``iwu_reasm``
     - ``cnt_cells``, ``cnt_parity``, ``cnt_idle``, ``cnt_oam``, ``cnt_miss``,
       ``cnt_crc``, ``cnt_length``, ``cnt_oversize``, ``cnt_buf_full``,
       ``cnt_desc_full``, ``cnt_timeout``
   * - ``iwu_rx``
     - ``runt_count[2:0]``
   * - ``iwu_buf``
     - ``cnt_closed``, ``free_count[9:0]``, ``desc_count[4:0]``
   * - ``iwu_encap``
     - ``cnt_frames``, ``cnt_encap``
   * - ``iwu_mac``
     - ``cnt_learn_drop``

``VC_CLOSE`` runs in this order. The configuration unit sends
``seq_op`` 1. The reassembly, between cells, removes the VC table entry,
returns the open chain, clears the context, pulses ``close_req`` with
``close_vc`` and then ``seq_done``. The buffer manager latches ``close_vc``
and drives ``close_pending`` from the next cycle, until no queued frame of
that VC is left and ``out_busy`` is low or ``out_vc`` differs. The
configuration unit waits for ``close_pending`` to fall, runs ``mac_op`` 4
for the VC and then replies. The encapsulation unit sends a frame's
``learn_valid`` before the frame's last beat leaves, so the flush always
comes after that frame's learning.

Bank walks and the output FIFO
------------------------------

Slot s holds its word k in bank k at address s. A walk granted in cycle g
visits bank k in cycle g+1+k, with its own address and enables travelling
in a pipeline along channel A. The arbiter at bank 0 grants at most one
walk per cycle. A read walk wins, and a write walk that is ready in the
same cycle is granted one cycle later. A walk never pauses, so two walks
are always at different banks. A write walk covers all six banks. A read
walk reads only the words of the frame that its slot holds, and the next
read walk starts no sooner than one cycle per word later. One bank at most
therefore returns a word in any cycle, and the gather is an AND-OR of the
wrapper flops into one register. The walk reads the next slot's link from
``u_link`` while it runs, so the next walk of the frame can start 6 cycles
later.

.. list-table:: Read pipeline of a walk granted in cycle g
   :header-rows: 1

   * - Cycle
     - Step
   * - g
     - grant at bank 0, if the registered room count covers the walk's words
   * - g+1+k
     - bank k read
   * - g+3+k
     - word k in the wrapper flops
   * - g+4+k
     - word k in the gather register
   * - g+5+k
     - word k at the head of the output FIFO, ready to pop

The room count is the number of free FIFO places less the words in
flight. It is decreased by a walk's words at its grant and increased by
each pop one cycle later. The FIFO therefore never overflows at any depth,
and ``frm_ready`` stalls only the aligner and the output stage while the
walks in flight finish into their reserved places.

The depth sets whether the output keeps up. The worst case follows a long
stall. The FIFO is full (D words, none in flight) and pops start in cycle
s at one per cycle. After the sixth pop (cycle s+5) the count shows room
for a slot, the next walk is granted in s+6, and its first word is ready
in s+11. The FIFO's own words last until cycle s+D-1, so a frame has no
bubble when

``D >= 6 + 5 = 11``

The same bound holds at a steady pop rate, where walks start every 6 cycles
and 5 words are in flight at each grant. We take 16 words. The 5 spare
places cover extra pipeline stages (a repeater register in channel A or a
registered FIFO output) without a change of depth, and 16 keeps the
pointers plain binary. After a frame's first beat the aligner takes at most
one word per beat, so the FIFO alone decides whether the beats of a frame
follow each other. The first walk of a frame waits for its descriptor, so
beats between frames can have gaps, which ``tx_bubbles`` does not count.

Encapsulation and the aligner
-----------------------------

The encapsulation unit takes one frame at a time, so ``out_busy`` and
``out_vc`` cover every frame that has left the descriptor queue. At
``fr_take`` in cycle t it latches the descriptor and reads the VC's session
word in cycle t+1. The first SDU word reaches the head of the output FIFO
in t+6, and the unit pops words into a two-word input buffer whenever that
buffer has a free place, so ``of_pop`` depends on flops only. When the first
two words and the session word are in, the header is classified in one
cycle and the frame is sized in the next. The first beat is on ``frm`` 11
cycles after ``fr_take`` for the routed and PPP forms, 12 for VC-mux bridged
and 13 for LLC bridged, which consume words before their first beat, and
10 for a one-word SDU. The next frame is taken two cycles after the last
beat has left.

The output frame is the inserted header (H bytes), then the SDU from byte S
to byte Length-T-1, then zero pad up to 60 bytes. The SDU words are
contiguous in the FIFO, so the shift from SDU to frame, D = H - S, is fixed
for the frame. With D = 8a + b and 0 <= b < 8, beat j is SDU word j-a
rotated by b bytes, with the last b bytes of word j-a-1 in front.

.. list-table:: Forms
   :header-rows: 1

   * - Form
     - S
     - T
     - H
     - a
     - b
   * - LLC bridged, without and with FCS
     - 10
     - 0, 4
     - 0
     - -2
     - 6
   * - LLC routed IPv4
     - 8
     - 0
     - 14
     - 0
     - 6
   * - LLC PPP
     - 4
     - 0
     - 20
     - 2
     - 0
   * - VC-mux bridged, without and with FCS (modes 1, 2)
     - 2
     - 0, 4
     - 0
     - -1
     - 6
   * - VC-mux routed IPv4 (mode 3)
     - 0
     - 0
     - 14
     - 1
     - 6
   * - VC-mux PPPoA (mode 4)
     - 0
     - 0
     - 20
     - 2
     - 4

A negative a means that the first -a words are consumed before the first
beat, only to load the residue. A positive a gives that many header beats
before the first word is consumed. The residue register holds the last
consumed word. Each cycle the aligner rotates the input buffer's head word
against the residue, masks the bytes and loads the result into the output
stage, while the residue takes the head word. Three down counters, loaded
when the frame is sized, give the byte masks and the byte count: header
bytes left, header and payload bytes left (bytes past them are zero), and
frame bytes left including the pad (``frm_eop`` and ``frm_bytes``). The
loop from the residue and the counters through one rotation and one AND-OR
into their own flops closes in one cycle.

The aligner advances while the holding register is empty, which is a
flop. ``frm_ready`` only enables the output register and the holding
register. A beat made in a cycle in which the output register keeps its
beat goes into the holding register, and the aligner waits until the
holding register is empty again. After the first beat each beat takes at
most one word, so a frame has no bubble while the output FIFO has a word
ready. A frame's learning request is sent after its second beat. The last
beat leaves at least six beats later, because a bridged frame is at least
60 bytes long.

MAC table
---------

An entry is 64 bits and is stored as MAC word 1 over MAC word 2 (valid,
static, age, VC index and the MAC address). Way 0 and way 1 hold the two
entries of a row at the same address.

.. list-table:: Lookup taken in cycle t
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - ``lkp_req_valid`` and ``lkp_req_mac`` into the input register
   * - t+1
     - row hash, both ways read at the row
   * - t+2
     - entries into the wrapper flops
   * - t+3
     - compare of both ways into the response register
   * - t+4
     - ``lkp_rsp_valid``, ``lkp_rsp_hit`` and ``lkp_rsp_vc`` at the pins

The pipeline never stalls. ``lkp_req_ready`` is a flop that follows
``tables_ready``, and a request is taken in every cycle in which it is
high, so the input register needs no skid buffer. A lookup in cycle t+1
takes both ways, and every other access waits for a cycle without one.

With a lookup in every cycle that wait has no end, and a ``VC_CLOSE``
would never reply. So while ``mac_req`` is high, an engine read or write
held back by a lookup clears ``lkp_req_ready`` for one cycle. The
request refused at that edge leaves a cycle without a lookup two cycles
later, and the access takes it. The ready is set again in the next cycle
whatever happens, so the segmenter loses at most one cycle in three, and
a taken request is still answered in four. Learning and aging outside a
configuration request get no such cycle, so a full learning queue still
drops and counts its requests while lookups take every cycle. The bound
on ``VC_CLOSE`` rests on this rule (Kakapo-IWU interface, Time of
``VC_CLOSE``).

The table engine does one row at a time, as a read-modify-write. It reads
both ways, catches the entries from the wrapper flops two cycles later
(before a lookup read can replace them), decides, and writes the ways that
change. Its requests are chosen in this order: the head of the learning
queue, a due aging visit, then the row of the configuration operation.
After an aging visit, though, a waiting configuration row goes before the
next visit (``cfg_turn``). A ``MAC_AGE`` no longer than a visit (5
cycles, 7 with a lookup in every cycle) makes the next one due before the
engine is idle again, and without that exception no configuration row
would ever be chosen. A flush takes the rows in turn
and lets waiting learning requests and at most one aging visit in between
rows. A learning request leaves its queue of four when its row is read.


Floorplan
---------

Outline
~~~~~~~

The die is a 4:1 rectangle. The core is the die less a margin of 18.9 um
(5 rows) above and below and 19.2 um (40 sites, the whole sites nearest
18.9 um) at the sides, and its area is set by 52% starting utilization,
counted as the flow's floorplan and the sign-off figure count it

``A_core = (A_cells + A_taps + A_macros) / 0.52``

where A_cells is the cell area at synthesis and A_taps is 0, since IHP
needs no tap cells. The macros come from the kit LEFs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 8
     - 1.2008
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 3
     - 0.2795
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 1
     - 0.0797
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.34
     - 1
     - 0.0453
   * - total
     -
     - 13
     - 1.6054

With the die W wide and W/4 high, the core is about (W - 37.8) by
(W/4 - 37.8). For the planned 0.50 mm2 of cells the core area is
4.049 mm2. The cell area is counted with ABC's buffers removed and with a
tie cell for each tied pin, as the floorplan stage has them.

.. list-table::
   :header-rows: 1

   * - Cells at synthesis
     - Core area
     - Die
     - Core
   * - 0.45 mm2
     - 3.953 mm2
     - 4071.2 x 1017.8 um
     - 4033.4 x 980.0 um
   * - 0.50 mm2
     - 4.049 mm2
     - 4119.2 x 1029.8 um
     - 4081.4 x 992.0 um
   * - 0.55 mm2
     - 4.145 mm2
     - 4166.7 x 1041.7 um
     - 4128.9 x 1003.9 um

The outline is frozen at RTL freeze from the frozen netlist's cell area.
The core height is then rounded to whole rows (3.78 um) and its width to
whole sites (0.48 um), and the die follows at 4:1. The figures below are
for 0.50 mm2 and move with the core width.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``1de6bc5``, which bounds ``VC_CLOSE`` after
``e3b8dff`` changed the UTOPIA PHY selection, with ``RX_FIFO_CELLS`` = 3. It was first frozen at commit ``537e5c4`` and
then changed for two review findings on that RTL (Kakapo-IWU design
review, rows F1 and F2):

- The selected PHY kept the UTOPIA port while it reported cells, so one
  busy PHY held off the others. PHYs are now served round robin.
- With a lookup in every cycle the MAC flush of ``VC_CLOSE`` never got a
  table cycle, so no bound on ``VC_CLOSE`` could be stated. A waiting
  configuration request now takes one cycle from the lookups at a time.

Release 1.1 moves the freeze to commit ``f8e9c8c``, for the power report
of run release: 63.0 mW at typical on the workload against the 50.0 mW
goal, 56 mW of it in the clock network and the flops, with no
``core_clk`` flop behind a gate. That RTL writes about 90% of the
``core_clk`` flops through clock gates (see Clock gating) and changes no
behaviour at the ports. ``RX_FIFO_CELLS`` stays 3, and at the floorplan
the gated netlist fills 50.29% of the same core, since the gates took the
place of the hold multiplexers.

Release 1.2 moves the freeze to commit ``75291b3`` for four faults seen
at the ports, each with a bench case that fails on the RTL before it:

- A ``MAC_AGE`` no longer than an aging visit kept the table engine on
  aging, so table requests were never answered. A waiting table
  operation now goes before the next visit.
- ``REASM_TIMEOUT`` 0xFFFF never dropped an abandoned frame, and values
  near it could miss the drop, because the 16-bit tick and stamp wrapped.
  Both are now 17 bits.
- A UTOPIA reset on a cell's last word committed a good cell as a parity
  error, because the input register's flags took the port reset. They
  now take the logic reset.
- A start of cell on the last two words of a window lost the new cell.
  The PHY is now selected again and resumes the cell (see PHY
  selection).

Release 1.3 moves the freeze to commit ``365a57e`` for one more fault at
the ports: when a late start of cell held its first word behind another
PHY's cell, the resume moved the round-robin turn back to the paused PHY,
so the PHY served during the pause came next again and a waiting PHY
could see N cells of others start before its own. The turn is now a
register of its own (see PHY selection), and the fairness run's case
``late_start_behind_other_phy`` fails on the RTL before it.

The testbench passes every run on the frozen RTL and reaches the
coverage goal of 90% of lines and branches, which CI checks on every
landing. From freeze on, an RTL change needs a reason from a report, a
review or a failing test, stated in its commit and in a run record. The
outline below was fixed at the first freeze and stays.

The netlist of the first freeze has 680,612 um2 of cells (43,570 cells with ties and
ABC's buffers removed) and 1,605,390 um2 of macros. The even row count
whose core comes nearest 52% is 274, which fixes the outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 4294.08
     - 1073.52
     - 4.6098
   * - Core
     - 4255.68
     - 1035.72
     - 4.4077

The core holds 51.86% at floorplan. The floorplan stage now takes 274
rows as given instead of searching, so a later netlist keeps this outline
and only its utilization moves.

Macro rows
~~~~~~~~~~

The macros have all their signal pins on one long edge (the bottom edge
in the LEF) and block Metal1 to Metal4, so they stand in three rows with
their pins facing the two channels.

- North row, ``R0``, pins facing south into channel A: ``u_vcc_hash``,
  ``u_buf_bank0`` to ``u_buf_bank2`` and ``u_mac_way1``.
- Middle row, ``MX``, pins facing north into channel A: ``u_buf_bank3``
  to ``u_buf_bank5``, each under the bank with the same slot words three
  places earlier (bank 3 under bank 0).
- South row, ``MX``, pins facing north into channel B: ``u_ctx_reasm``,
  ``u_ctx_crc``, ``u_link``, ``u_ctx_session`` and ``u_mac_way0``. Every
  macro of the row stands on the core's bottom edge, so channel B reaches
  down 72 um over the shorter 256x64 contexts. With the contexts' pin
  edge level with the others (run trial3), the rows left under them took
  flops that were reached only round the contexts, and their clock
  branches came 0.3 ns late.
- ``u_mac_way0`` is under ``u_mac_way1``, so the two ways face each other
  across the east region.

Gaps between macros are at least 40 um, and every macro has a 10 um
placement halo on each side. A 40 um gap thus holds a 20 um column of
cells (delay cells, the wrapper flops of the neighbours) and the
north-south routes that cross a row. Routes cross a row only through
these gaps and round its ends.

.. list-table:: Positions at 0.50 mm2 (x from the core's west edge, um)
   :header-rows: 1

   * - Row
     - West to east
   * - north (y 800.66 to 992.0)
     - west region 0 to 260, hash 260 to 676.64, bank 0 716.64 to
       1501.12, bank 1 1541.12 to 2325.60, bank 2 2365.60 to 3150.08,
       way 1 3190.08 to 3974.56, east strip 3974.56 to 4081.4
   * - middle (y 459.32 to 650.66)
     - banks 3 to 5 under banks 0 to 2
   * - south (y 0 to 191.34)
     - reassembly context 309.84 to 1094.32, CRC context 1134.32 to
       1918.80, configuration gap 1918.80 to 2018.80, link 2018.80 to
       2255.60, session context 2295.60 to 3080.08, frame gap 3080.08 to
       3190.08, way 0 3190.08 to 3974.56, lookup gap 3974.56 to 4081.4

The rows against the core width:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Least gaps and regions
     - Needed
     - Margin at 4081.4 um
   * - north
     - 3554.56
     - west 260, four gaps of 40, east strip 40
     - 4014.56
     - 66.8 um
   * - middle
     - 2353.44
     - two gaps of 40, aligned under banks 0 to 2
     - 3150.08 from the west edge
     - 931.3 um (the east region)
   * - south
     - 3374.72
     - west 260, gaps 40, 100, 40 and 110, lookup gap 106.84 (way 0
       aligned under way 1)
     - 4031.56
     - 49.8 um, left in the west region

The north row is the one that binds. It fits while the core is at least
4014.56 um wide, which holds for cell areas from 0.43 mm2 (about 27,600
cells at the planned average of 15.6 um2). Below that the west region
narrows first. At 200 um it still holds the UTOPIA pins and the receive
unit's input registers and covers cell areas down to 0.37 mm2.

Channels
~~~~~~~~

The core height less the three rows (3 x 191.34 = 574.02 um) is 418 um,
shared by the two channels.

Channel A lies between the north and middle rows and carries the bank
address and enables, the write data bus and the read gather. We size it
for the wires that cross a north-south cut near its east end and for the
cells at the bank pins.

- Wires. The write bus (64), the gather bus (64, with each bank's AND-OR
  stage at its pins) and the walk pipeline's address and enables (11 per
  bank, 66), with the clock branches, make about 200. Metal3 and Metal5
  give 4.17 horizontal tracks per um, of which we plan to use half in a
  channel that also holds cells and pin escapes, so the wires need 96 um.
- Cells. A bank pair (bank k and bank k+3) has 128 wrapper flops, 128
  gather gates, about 300 hold delay cells and 22 pipeline flops, about
  13,700 um2 along 824 um. That is 17 um of rows, or 33 um at 50% density.
- Two halos of 10 um.

Channel A is therefore 150 um high (y 650.66 to 800.66). If synthesis
builds the gather as a tree at the east end, up to 384 read data wires run
the length of the channel, and Metal5 over the two bank rows adds about
550 tracks for them.

Channel B lies between the middle and south rows and takes the rest,
268 um (y 191.34 to 459.32). It carries the reassembly's context and link
traffic, the descriptor queue and the configuration unit, and it holds the
trunk of the core clock tree.

Regions and pins
~~~~~~~~~~~~~~~~

- West region. Full height from x 0 to 260, and under the hash between the
  north row and the south row as far as bank 3 (x 716.64). It holds the
  receive unit with the cell FIFO, the hash probe, the reassembly
  sequencer and the entry of the write bus into channel A. The UTOPIA pins
  are on the north edge in x 0 to 260, the test pins on the west edge.
- East region. From the end of the middle row (x 3150.08) to the east edge,
  between the two MAC ways (y 191.34 to 800.66), with the east strip beside
  the ways. It holds the output FIFO at the exit of channel A, the rewrite
  and aligner, the frame output stage, the MAC compare between the ways,
  learning and aging, and the lookup port registers at its south-east
  corner.
- South edge. The configuration pins, ``core_clk`` and ``core_rst_n`` are
  in the configuration gap (near the middle, x 1918.80 to 2018.80), the
  frame output pins in the frame gap east of the middle with their
  registers at the pins below the exit of channel A, and the A0 lookup
  pins in the lookup gap at the east end.
- East edge. The B0 lookup pins, in bus order, a few hundred microns
  from the same registers.

Macro placement, pin placement, halos and the grid are scripts that find
macros and ports by name and derive every position from the outline, with
the rules above. The first trial placement decides the final split of the
418 um between the channels.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a late fix
can be made in the metal layers alone. A group holds what a metal-only
change usually needs, a term of logic, a multiplexer, an inversion, a
buffer and a register with its clock gate.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_2``
     - 2
     - terms of logic
   * - ``sg13g2_nor2_2``
     - 1
     - term of logic
   * - ``sg13g2_a21oi_2``
     - 1
     - and-or term
   * - ``sg13g2_mux2_2``
     - 1
     - multiplexer
   * - ``sg13g2_inv_4``
     - 1
     - inversion
   * - ``sg13g2_buf_4``
     - 1
     - buffering, or a longer net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - registers
   * - ``sg13g2_slgcp_1``
     - 1
     - the registers' clock gate
   * - ``sg13g2_tielo``
     - 3
     - ties, eight inputs each at most (the fanout limit)

Every spare instance is named ``spare_<group>_<index>``, the index
counting the group's cells in the order of the table from the registers
(0 and 1), the tie (2) and the gate (3), and no other instance name
begins with ``spare_``. Every stage and every check of our
own finds the spares by that prefix alone.

- Sites. A grid of 190 um in x and 175 um in y over the whole core, so
  that neighbouring groups stand at most 200 um apart. A site that falls
  on a macro, its 10 um halo or its read-flop strip moves up or down by
  up to 60 um, or is dropped. A loop region may hold a group, which the
  placer works round as it does a macro. Each gap of the south row wide
  enough for a group gets one at its centre unless a site stands within
  100 um, which puts a group in the configuration gap. Channels A and B, the west
  region and the east end all get groups. A group takes two rows, about
  37 um wide, and is fixed (``FIRM``) before global placement, so the
  placer and every legalization work round it.
- Ties. Every input is tied low but the gate's enable. The registers sit
  in reset with their scan enable low, and the first register's output
  drives the gate's enable, so reset holds the gate closed in every mode.
  The gate's test enable is tied low. Every other output is left open.
- Clock. The gate's clock pin is on the group's domain, ``utp_clk`` for
  groups west of the middle row's banks and ``core_clk`` elsewhere, and
  its output clocks the group's two registers. With its enable tied low
  the timer would carry the tie's constant through the gate and leave
  both registers without a clock (run base12's balance stage read no
  arrival at them), whereas a register's output is not a constant to the
  timer, so the registers are clocked and the enable has a setup check
  of its own. Since the gate stays closed the registers draw no clock
  power. The gate's own clock pin switches in every cycle, about
  2.6 uW for each group at typical. The tree builder sees a spare gate's
  clock pin as it sees a working gate's, and the balance stage pads it
  like any leaf group, so a spare register that a change puts to use is
  already on a balanced clock. The spare registers' clock pins are in
  the skew and slew figures.
- Scan. The spare registers are scan flops but stay off the chains, since
  they hold no state of the design. A change that puts one to use can
  stitch it into a chain by metal. The chain stage skips them, the scan
  shift simulation does not see them, and the capture simulation checks
  that they hold zero and compares them with nothing, because the
  reference netlist has no spares.
- Repairs. The logic spares and their ties are ``dont_touch``, so no
  repair resizes, buffers or removes them. The registers and the gate are
  left free because the tree stages connect their clock pins, and no
  timing path reaches them.
- Equivalence and LVS. The spares reach no port and no register of the
  design, so equivalence with the synthesized netlist and the RTL is not
  affected. LVS sees them in both the layout and the netlist.
- B0. The B0 change leaves every spare cell as it stands, and its change
  count and the count of the repair after routing both take their base
  without the spares.
- List. Every routed database gets a list of the spare instances, with
  cell, place, orientation, tied inputs and open outputs, beside it
  (``<database>_spares.txt``), for the metal-only changes of a later
  release.

In run base12b the spare stage places 81 groups of 13 cells, 1,053
cells and 22,045 um2, 2.0% of the standard cells, with every group within
195 um of its nearest neighbour. They are not logic added to
reach a size and are reported apart from the design's cell figures. At
the floorplan they add 0.50 points of utilization to the 50.29% of
release 1.1.

SRAM hold
---------

The SRAM inputs have negative setup but long hold. A macro clock early
enough to cover the hold would arrive ahead of the flops by more than the
0.6 ns skew target. SRAM clocks therefore stay in the balanced tree, and
the hold is met with delay cells on the inputs. The figures are read from the kit Liberty with a clock slew of
0.19 ns at the macro and a data slew of 0.06 ns, the slews that the tree
and a delay cell give.

.. list-table:: Hold requirement (ns)
   :header-rows: 1

   * - Pins
     - 512x64, 256x64 slow
     - 512x32 slow
     - 512x16 slow
     - all, fast
   * - ``A_DIN``, ``A_BM``
     - 1.054
     - 0.915
     - 0.744
     - 0.29 to 0.41
   * - ``A_ADDR``
     - 0.970
     - 0.970
     - 0.970
     - 0.40
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.497 to 0.532
     - 0.497 to 0.532
     - 0.497 to 0.532
     - 0.24 to 0.25

At clock and data slews of 0.11 ns the slow figures fall to 0.99 ns on
``A_DIN`` and 0.85 ns on ``A_ADDR``. A pin that is tied (``A_BM`` outside
the contexts, ``A_DLY`` and the BIST pins) has no hold check.

A path from a flop to an SRAM pin needs a delay of at least

``t_hold + 0.05 (hold uncertainty) + 0.15 (local skew) + 0.10 (5% OCV on
about 1 ns of uncommon clock) - 0.30 (flop clock to output)``

which is 1.05 ns on ``A_DIN`` and ``A_BM``, 0.97 ns on ``A_ADDR`` and
0.53 ns on the enables at the slow corner. At the fast corner, with skew,
OCV and clock to output scaled to 0.08, 0.05 and 0.13 ns, the same sum is
0.46, 0.45 and 0.30 ns. One ``sg13g2_dlygate4sd3_1`` gives 0.60 ns at the
slow corner and 0.27 ns at the fast corner, driving one SRAM pin from a
0.1 ns input slew. Data and address pins therefore need two cells (1.18 ns
slow, 0.54 ns fast). The enables need one cell at slow and may need a
second at fast, which is the binding corner for them.

.. list-table:: Delay cells
   :header-rows: 1

   * - Macros
     - Pins with two cells
     - Pins with one or two
     - Cells
   * - 8 x 512x64 (``A_DIN`` 64, ``A_ADDR`` 9)
     - 584
     - 24
     - 1,192 to 1,216
   * - 3 x 256x64 (``A_DIN`` 64, ``A_BM`` 64, ``A_ADDR`` 8)
     - 408
     - 9
     - 825 to 834
   * - 512x32 (``A_DIN`` 32, ``A_ADDR`` 9)
     - 41
     - 3
     - 85 to 88
   * - 512x16 (``A_DIN`` 16, ``A_ADDR`` 9)
     - 25
     - 3
     - 53 to 56
   * - total
     - 1,058
     - 39
     - 2,155 to 2,194

At 16.33 um2 each the cells take 0.036 mm2. The plan's allowance of about
3,000 cells (0.049 mm2) covers them, with room for hold repair elsewhere.
The count is per pin. The repair may share cells on the write bus before
it branches to the six banks, which saves up to 640 cells. The delay adds
about 1.2 ns to paths into the SRAMs, whose setup is negative, so these
paths keep about 5 ns of setup slack.

Most of the cells sit at the bank pins in channel A (about 900), at the
context and link pins in channel B (about 880), at the MAC ways in the
east region (about 300) and at the hash in the west region (about 85).
Hold is checked at both corners after the clock tree and at sign-off.

Power grid
----------

Power estimate
~~~~~~~~~~~~~~

We size the grid from an estimate at the typical corner (1.2 V, 25 C),
with the SRAMs at the highest access rates that the ports allow. SRAM
energies are the kit Liberty's internal power on ``A_CLK`` per access.
The full UTOPIA rate is 1.852 million cells per second.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - buffer banks
     - 6 banks, one write (80.0 pJ) and one read (68.9 pJ) per cell each
     - 1.66
   * - VC table
     - four probes per cell (36.0 pJ)
     - 0.27
   * - reassembly and CRC contexts
     - two reads and two writes per cell, one timeout read (49.6 and 63.4 pJ)
     - 0.51
   * - session context and link list
     - one read per cell, and two reads and a write per cell (19.6 and 23.5 pJ)
     - 0.21
   * - MAC ways, lookup
     - both ways read on a lookup in every core cycle (2 x 68.9 pJ at
       117.5 MHz)
     - 16.19
   * - MAC ways, learning
     - two reads and a write per cell
     - 0.40
   * - flop clock pins
     - 7,000 flops, half of them clocked in a cycle behind clock gates,
       36 fJ per cycle (Liberty internal power and pin load)
     - 14.65
   * - clock tree
     - about 900 buffers and 18 pF of wire and buffer input
     - 7.13
   * - flop outputs
     - 7,000 flops at an activity of 0.1 toggles per cycle, 83 fJ per toggle
     - 6.81
   * - combinational cells
     - 25,000 cells at 0.1 toggles per cycle, 7.8 fJ per toggle
     - 2.28
   * - leakage
     - typical corner
     - under 0.1
   * - total
     -
     - 50.1

Without lookups the SRAMs take 3.0 mW, so the lookup rate dominates the
estimate. We size for 60 mW (50 mA), which is 20% above it. The workload
run's power replaces this estimate at sign-off.

Structure
~~~~~~~~~

- Metal1 rails along the rows (0.44 um, from the cells).
- TopMetal1 vertical straps, 2.2 um wide, VDD and VSS alternating every
  54.72 um (one strap of each net per 109.44 um, 48 TopMetal1 tracks).
  A stacked via joins each strap to every Metal1 rail of its net that it
  crosses. The straps are the block's supply pins over their full length.
- Metal5 horizontal stripes over every SRAM, 2.0 um wide, VDD and VSS
  alternating every 7.56 um (one of each net per 15.12 um). They cross the
  macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, 2.81 um
  wide at 5.62 um) with a Via4 at each crossing of its net and meet every
  TopMetal1 strap above with a TopVia1 array. At 15.12 um at least two VDD
  stripes cross the 38.8 um band of ``VDD!`` pins at the pin edge of each
  macro. ``VDD!`` and ``VDDARRAY!`` connect to VDD, and ``VSS!`` to VSS.
- A row piece that the regular straps miss, such as the 20 um column of
  rows in a 40 um gap, gets a TopMetal1 strap of the missing net on a
  track inside it. pdngen adds these between macros, and the grid stage
  adds any that are still missing.
- No Metal5 supply in the channels and regions, where Metal5 carries
  signals, and nothing on TopMetal2.

Drop
~~~~

The limit is 2% per rail, 24 mV on VDD and 24 mV on VSS. We keep the
estimate under half of it, because the power figure is an estimate. The
resistances are the technology LEF's (Metal1 0.135, Metal2 to Metal5
0.103, TopMetal1 0.021 ohm per square, 20 ohm per cut of Via1 to Via4,
4 ohm per TopVia1 cut), which the sign-off analysis also uses. The kit's
typical values are 15% to 20% lower.

For the cells we take the logic's 31 mW over its 0.5 mm2, at a local
density of 80% and twice the average as a hot spot, which gives 0.083 uA
per um2. One VDD rail serves 7.56 um of rows (two half rows), so it draws
I' = 0.62 uA per um and has R' = 0.135 / 0.44 = 0.31 ohm per um.

.. list-table::
   :header-rows: 1

   * - Path
     - Formula
     - Drop
   * - Metal1 rail between two straps, P = 109.44 um
     - I' R' P^2 / 8
     - 0.29 mV
   * - stacked via at a strap (about 18 ohm with 5 cuts per via level)
     - 18 ohm x I' P
     - 1.23 mV
   * - TopMetal1 strap fed only at its two ends by the chip (1.34 mA per
       strap at 60 mW, 992 um)
     - I R' H / 8, R' = 0.021 / 2.2 ohm per um
     - 1.59 mV
   * - SRAM, Metal5 stripe between straps (a MAC way at 6.75 mA over 12
       VDD stripes)
     - I' R' P^2 / 8
     - 0.06 mV
   * - worst path, cells
     -
     - 3.1 mV (0.26%)

The sign-off analysis feeds each net at its TopMetal1 pins, so its figure
leaves out the third row. The drop alone would allow straps 500 um apart
at 12 mV. The pitch is instead set so that every macro, the 236.8 um link
list included, has at least two straps of each net over it. The straps
stay narrow, so that the stacked vias under them take about 5% of the
vertical Metal2 and Metal4 tracks. TopMetal1 density (4%) is
below the kit's 25% minimum, which the chip's fill provides.

Placement grid and routing
--------------------------

- Rows use ``CoreSite`` (0.48 x 3.78 um). Macro origins are placed on the
  site grid, x a multiple of 0.48 um and y a multiple of 3.78 um from the
  core origin, so that macro and halo edges fall on row and site
  boundaries. Every shape is on the 0.005 um manufacturing grid.
- TopMetal1 straps lie on TopMetal1 tracks (offset 1.46 um, pitch 2.28
  um). Metal5 stripes over a macro are placed from the macro's own origin,
  so they meet its pins the same way in ``R0`` and ``MX``.
- Signals and clocks route on Metal1 to Metal5, with Metal1 only for pin
  access inside the rows. Pins are on Metal2 on the north and south edges
  and on Metal3 on the east and west edges.
- TopMetal1 carries supply only. TopMetal2 holds no shape of the block and
  is left empty for the chip. ``scripts/check_tm2`` holds the GDS to this,
  so the kit's TopMetal2 spacing rule for wide lines (TM2.bR) has nothing
  to apply to.

Placement of the loops and read flops
-------------------------------------

Two one-cycle loops would run round a macro row if their cells were
spread over both channels, so each is placed in a region for global
placement, and the region is removed before legalization.

- The CRC-32 feedback (``crc_value``, its data register ``wr_data`` and
  the gates between them) takes a 360 x 150 um box at the top of channel
  B, centred under the gap between banks 3 and 4, above the CRC context.
  ``wr_data`` reaches the banks through that gap. The box also holds the
  enable multiplexer of ``wr_data``, which is a loop of its own: it holds
  the word while the write waits for the buffer's grant. Left outside
  (run closure), it stood near the cell words at the west end of
  channel A, and the grant ran from channel B to it and back, across the
  middle row three times.
- The aligner (input buffer, residue, counts, header and output stage)
  takes a 360 x 260 um box at the frame gap, between the session context
  and way 0, next to the frame pins.
- A loop's gates are those in both the fan-out of its flops and the
  fan-in of its flops, so logic that only feeds a loop, such as the
  output FIFO's read multiplexer, stays outside. Each box is about twice
  its cells' area, because the placer keeps other cells out of a region.

Each SRAM wrapper registers its read data, and every read flop is placed
at its own output pin in a strip 20 um deep beyond the macro's halo.

Antenna diodes at the SRAMs
---------------------------

The flow's ``check_antennas`` and ``repair_antennas`` do not see the metal
inside an SRAM. An address pin's own Metal2 inside the macro is 12.4 um2
on 0.2 um2 of gate, a ratio of 62 against the kit's Metal2 limit of 200,
before any route reaches it, and the repair's margin of 20% leaves the
route up to 160. On the GDS a driver also protects a gate only from the
metal that joins it. So every signal input of an SRAM, and every
standard-cell input on a net that an SRAM output drives, gets an
``sg13g2_antennanp`` of its own beside it on the same net
(``flow/scripts/diodes.tcl``):

- at placement, after the port buffers and the long-wire repair, so that
  each diode stands on the net that reaches its pin: for an SRAM input
  just beyond the halo on the macro edge nearest the pin, for a cell
  input on its cell, both then legalized;
- again after the repair at global route, after each round of repair
  after routing, and in the B0 ECO, where a pin whose diode a new buffer
  took to another net, or that a diode no longer stands near, gets a new
  one. An SRAM pin counts as guarded by a diode on its net within 50 um,
  a cell input within 15 um.

The tied test inputs of the SRAMs (``A_BIST_*``) get their diodes too.
``scripts/check_antennas`` holds the GDS to the kit's antenna limits with
every SRAM's metal and gates and with drivers and diodes counted only
from the metal that joins them.

Timing repair
-------------

The resizer repairs at four points: after placement on the placement
estimate, in the tree stage and in the global-route stage on global
routes, and after detailed routing on extracted parasitics. The Liberty
allows a slew of 2.5 ns, but a net between the channels that slews over
1 ns costs the path behind it far more than its driver's delay, so the
tree and global-route stages hold every net to a flow goal of 1 ns,
while the routes are still global. The repair after routing runs twice.
Each round buffers at its driver any net that still slews over 1 ns or
over a pin's limit, mends hold with an aim of +0.08 ns, balances the
clock (below), and repairs setup up to the margin of +0.25 ns that the
final layout must keep. Legalization then places only the cells that the
round added or resized: every other cell is locked, so routed neighbours
keep their place and their wires. The repair's change is counted as the
cells that it adds, resizes or moves, against at most 1% of the standard
cells.

Clock tree
----------

``core_clk`` enters at the south edge in the configuration gap, near the
middle of the block. The pin drives a pin buffer on the first row (from
release 1.2), which drives a root buffer in channel B below the gap
between banks 4 and 5, and the root buffer drives two trunk buffers.
The sinks in channel A, above the middle macro row, form the north tree
and all others the south tree, since the gaps and ends of the middle row
open onto channel B. The south trunk buffer stands beside the root
buffer, and the north trunk buffer stands in channel A at the mouth of the
same gap. All four stand fixed on their rows. Only the 240 um net
between the root and the north trunk buffer crosses the middle row, and
it does so inside the gap. Without the root (run base12b) the pin
buffer's net ran on through the gap, slewed over 0.22 ns on global
routes, and the balance stage's repeater on it, 180 um west of the gap,
reached the north trunk buffer round a bank at 0.718 ns. The long net from the pin is common
to both trees. With the root buffer at the pin (release 1.0), the net to
the north trunk buffer ran 2.9 mm round a bank for 1.1 mm of distance,
and its global route, and with it the north tree's delay, changed by up
to 0.6 ns from one route to the next (run gating1).

Below each trunk buffer the tree builder makes its own tree down to the
gates and branch buffers, with clusters of 7 at most and a buffer every
300 um.

We split the tree because the middle row blocks Metal1 to Metal4 and its
Metal5 runs along the row, so a net from channel B to channel A goes round
a bank, up to 800 um further than the straight distance that the tree
builder balances on. Built as one tree (run trial3), branches in channel B
fed leaves in channel A, and routed skew reached 0.93 ns.

A balance stage after the tree times the clock on global routes, with
layer capacitance fitted to the extracted clock nets of run
release_rebuild, and routes the whole design again in every round. The
platform's Metal5 value is half the extracted one, and the incremental
routes of the pads read the 1.0 tree 0.2 ns narrower than a full route of
the same database did. The stage first pads the earlier trunk until the
median arrivals of the two trees lie within 0.05 ns, then gives every
leaf group, in both clocks, whose earliest sink runs more than 0.25 ns
ahead of the latest sink of its clock a buffer (``sg13g2_buf_2``) ahead
of its leaf buffer. A sink's estimated arrival misses the extracted one
by about 0.05 ns (one sigma), so the 0.25 ns window leaves the extracted
tree within the 0.5 ns that we hold.

Each repair round after detailed routing reads the two trees' median
arrivals from the extraction, and while one runs more than 0.06 ns after
the other, it takes out that trunk's pad next to the trunk buffer, the
first pad on the root's net excepted. It then pads only leaf groups more
than 0.40 ns ahead of the latest extracted sink. In release 1.0 the
repair padded 828 of 934 leaf groups with a window of 0.30 ns.

- Fanout is 8 at most, the Liberty default.
- The SRAM clock pins are leaves of the same tree, at the same depth as
  the flops. The hold figures above assume this.
- The two levels next to the flops are built before the tree, with the
  clock gates one level above the leaves (see Clock gating). The tree
  builder makes the levels above them.
- About 7,000 sinks need about 7 levels of tree below the trunk buffers,
  and the pin buffer, root and trunk add 3 more. A level at the slow corner takes
  about 0.25 ns (``sg13g2_buf_8`` at fanout 8 with its wire, or a 300 um
  hop), so the insertion delay is about 2.3 ns against the 3.0 ns limit.
- Skew is at most 0.6 ns at the slow corner. The tree is built for a slew
  of about 0.2 ns at the clock pins.
- The tree builder clusters sinks by straight distance, so a leaf can
  hold sinks on both sides of the middle row, and its net then runs round
  a bank. After the tree is built, every leaf with sinks both above and
  below the middle row, within the row's length, gets a second buffer of
  the same size for its farther group, at that group's centre and fed
  from the leaf's input. A leaf buffer that stands across the row from
  all its sinks moves to their centre. In run closure one ``utp_clk``
  leaf fed three synchronizer flops below bank 3 from above it, and their
  clock pins slewed 405 ps at typical.

``utp_clk`` enters at the north edge among the UTOPIA pins and has a small
local tree in the west region (about 1,350 sinks, 1.796 ns of insertion
at slow in release 1.1 with the gates and their leaves). Its skew is at most 0.6 ns. The two trees are not balanced
against each other. In ``func`` the clocks are asynchronous, and in
``shift`` the lockup latch and the capture procedure below absorb the
difference in insertion delay.

The project's own scripts measure skew and insertion delay of each domain
on the final layout, because the sign-off command's figures count one
level's registers only. ``scripts/check_clocks`` reads the latest rising
arrival at every flop and SRAM clock pin from the timer at the slow
corner in ``func``, with extracted parasitics, and the slew at every pin
of both trees at each corner and mode (see Clock transition limit).

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the SDC holds every pin of both clock trees to 0.25 ns
(``set_max_transition -clock_path`` in both modes), from the first cell
at each clock pin through buffers, gates and pads to the flop, latch and
SRAM clock pins, at every corner. In release 1.1 only the sinks had a
limit (150 ps at typical, from sign-off), and 1,115 of 21,192 tree pins
were over 135 ps at typical, the worst 354 ps at a gate's clock pin
driven over 700 um of wire.

- Why 0.25 ns. The kit's transitions at slow are 1.54 times those at
  typical for every buffer and gate of the tree, so sign-off's 150 ps at
  the sinks is about 0.23 ns at slow. 0.25 ns at slow, about 0.16 ns at
  typical, holds the inner pins close to what the sinks already meet. At
  slow each 0.1 ns of input slew adds about 0.045 ns to the next stage's
  delay, so at 0.25 ns a stage is at most about 0.1 ns slower than from a
  sharp input, against 0.2 ns and more behind 1.1's slowest pins. The 5%
  derates and the balance stage's wire estimate then act on smaller
  delays, and a net that detours shows as a slew miss rather than as
  skew alone.
- Build at slow. The tables give the load that each cell drives to
  0.25 ns at slow: ``sg13g2_slgcp_1`` and ``sg13g2_buf_1`` about 38 fF,
  ``sg13g2_buf_2`` about 76 fF, ``sg13g2_buf_4`` about 150 fF,
  ``sg13g2_buf_8`` about 300 fF and ``sg13g2_buf_16`` about 600 fF,
  before the wire's resistance. The tree is built level by level to stay
  under about 0.20 ns on the placement estimate.

.. list-table:: Tree levels at slow
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Design slew
   * - clock pin
     - ``sg13g2_buf_16`` on the first row inside the pin
     - for ``core_clk`` the net to the root buffer, about 840 um,
       160 fF with the root's input
     - 0.15 ns
   * - root and trunks
     - ``sg13g2_buf_16``
     - two trunk buffers, then the tree builder's top level
     - under 0.15 ns
   * - upper tree
     - ``sg13g2_buf_8`` and ``sg13g2_buf_4`` from the tree builder,
       clusters of seven, a buffer every 300 um
     - up to 300 um of wire and seven inputs
     - repaired to 0.20 ns
   * - gate or branch
     - ``sg13g2_slgcp_1`` or ``sg13g2_buf_1``
     - one ``sg13g2_buf_4`` beside it, about 6 fF
     - 0.05 ns
   * - gate drive
     - ``sg13g2_buf_4``
     - five leaf buffers within 120 um, up to 75 fF
     - 0.14 ns
   * - leaf
     - ``sg13g2_buf_2``, ``sg13g2_buf_8`` where an SRAM clock pin joins
     - seven flops within 80 um, about 50 fF
     - 0.17 ns

- The kit's clock gates have drive 1 only, so a gate drives nothing but
  its ``sg13g2_buf_4``. A gate copy that drove five leaf buffers over up
  to 120 um reached 0.3 to 0.5 ns at slow (the 0.33 ns on five flops
  recorded under Gates in the tree is the same effect). The branch buffer
  of the ungated flops gets the same buffer behind it, so gated and free
  branches keep the same two cells.
- The tree stage walks the tree after it is built, and again after its
  last legalization, and gives any net over 0.20 ns at slow on the
  placement estimate a stronger driver, one step a round. Where the
  driver is a gate, a branch buffer or already ``sg13g2_buf_16``, the net
  is cut instead: a buffer of the driver's size (``sg13g2_buf_4`` behind
  a gate) takes the farther half of the loads, or the only one, and
  stands half way from the driver to them. The pin buffers' nets are
  left to global routes, because the estimate puts them on Metal2. The
  balance stage does the same on global routes at 0.22 ns, the repair
  after routing on the extraction at 0.23 ns.
- Insertion delay. The gate and its buffer (about 0.17 and 0.22 ns at
  slow) take the time of the 1.1 gate with its five leaf buffers (about
  0.39 ns), and the sharper input speeds up the leaf buffer by about
  0.05 ns. The pin buffer is a new level in both trees, about 0.13 ns
  at slow, while the net behind it, which the outside drove in 1.1, gets
  faster. In run base12b, with a repeater in the pin buffer's net in
  place of the root, the balance stage ended at 2.874 ns for
  ``core_clk`` on global routes (1.1: 2.784 ns, 2.767 ns at sign-off)
  and 1.852 ns for ``utp_clk``, against the 3.0 ns limit.
- Clock input. The block assumes the limits' ``sg13g2_buf_4`` at each
  clock pin, driving the pin buffer's 16 fF input with about 0.05 ns of
  transition at slow. The integration note gives the slew at which the
  chip must deliver each clock.

The route stage checks every clock net's global route against its
bounding box. A net that runs over one and a half times its box and
300 um beyond it is routed again before detailed routing. In run
release11 one net of the balance stage's first route went round a bank,
2,606 um against 1,109 um on the same places in run gating2.

Clock gating
------------

Release 1.0 drew 63.0 mW at typical on the workload (run release), 26.9 mW
of it in the clock network and 29.1 mW in the flops, against the 50.1 mW
estimate below. The estimate assumed half the flops behind clock gates,
but only the three UTOPIA cell places were gated. Nearly every data
register of the core holds its value in most cycles: in the workload run
the data registers toggle at 0.0001 to 0.045 per bit and cycle, and only
the state machines, the timers and the UTOPIA input register change in
most cycles. We therefore gate every register group that has a load
condition of its own.

Register groups
~~~~~~~~~~~~~~~

Each group is written through one ``iwu_clock_gate`` whose enable is the
group's load condition, and its flops load unconditionally on the gated
clock, so that the hold multiplexer goes. The gate's test enable is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups gated (one gate each)
     - Enable
   * - ``iwu_buf``
     - output FIFO entries, descriptor queue entries, gather register,
       bank write data and stage address
     - the entry's write, the bank read in flight, the walk step
   * - SRAM wrappers (all 13)
     - read data register at ``A_DOUT``
     - a read issued in the cycle before, from one ungated flop
   * - ``iwu_reasm``
     - context read and write data, header, VC and length registers
     - the sequencer's state decode
   * - ``iwu_cfg``
     - statistics counters, argument and reply words, skid word
     - the counter's event or clear, the command decode
   * - ``iwu_mac``
     - lookup queue entries, learning and table entry registers
     - the queue write, the engine's state decode
   * - ``iwu_encap``
     - header, lead bytes, second queue word, peer MAC and residue
     - the frame state decode

These stay free of gates:

- port registers, which capture an input pin or drive an output pin, and
  the holding registers that load under a ready pin. Their clock arrival
  must stay within the port-register spread that sign-off allows, and a
  ready pin through its buffer tree would be a late enable,
- the synchronizers and reset logic,
- state machines, timers and pointers that change in most cycles,
- the registers whose enable would come from an SRAM output or the
  CRC-32 next state.

We aim at 70% or more of the ``core_clk`` flops behind gates. The gated
RTL puts 5,844 of the 6,502 ``core_clk`` flops (89.9%) behind 148 gates,
and 1,233 of the 1,323 ``utp_clk`` flops behind the three cell-place
gates. The tree stage copies them to 625 and 71 gates (run gating2).

Gates in the tree
~~~~~~~~~~~~~~~~~

A gate stands one level above the leaves, in the place of a branch
buffer, so that it adds no level to its flops' clock path. 1.0 already
reached 2.753 ns of the 3.0 ns insertion limit, and a gate in series with
the tree's levels would add about 0.3 ns at the slow corner.

- Before the tree is built, the flops of each gate are cut by placement
  into leaf groups of seven at most within 80 um, each on a
  ``sg13g2_buf_2`` leaf buffer at the group's centre. The leaf buffers
  are cut into groups of five at most within 120 um, and each group gets
  its own copy of the gate, with the same enable and test enable. With
  eight within 200 um the gates ran 0.09 ns (``core_clk``) and 0.38 ns
  (``utp_clk``) behind the branch buffers at the median.
- A gate drives no flop and no leaf buffer. A ``sg13g2_slgcp_1`` driving
  five scan flops and their wire slewed 0.16 ns at slow at the median and
  up to 0.33 ns in a trial of the tree stage. From release 1.2 each gate
  copy drives one ``sg13g2_buf_4`` beside it, which drives the leaf
  buffers (see Clock transition limit).
- The ungated flops get the same levels, with a ``sg13g2_buf_1`` branch
  buffer, whose output stage is the gate's, and its ``sg13g2_buf_4`` in
  the gate's place. The SRAM clock pins are ungated sinks of this level,
  grouped with the flops near them, and a leaf that takes one becomes
  ``sg13g2_buf_8``: as ``sg13g2_buf_2`` such a leaf slewed 179 ps at
  typical at its flops in run gating2.
- Spare gates keep their place and their clock pin on the clock net, and
  drive their two registers straight (see Spare cells).
- No group spans the middle macro row, for the reason given above for
  the trunk.
- The tree builder then builds the levels above from the gate clock pins
  and the branch buffer inputs alone. The two levels below are not
  rebuilt.

The gate and the branch buffer differ in delay. The balance stage pads
every leaf group, gated or free, in both clocks, that runs more than
0.30 ns ahead of the latest sink of its clock, so that the difference
stays inside that window. We hold each domain to 0.5 ns of skew (0.1 ns under the limit)
on the extracted layout before the repair after routing.

The gate's latch closes on the rising edge at the gate's clock pin, which
arrives a gate delay and a leaf delay before the flops' clock. An enable
path has the period (8.51 ns) less the setup uncertainty (0.256 ns), those
two delays (about 0.55 ns at slow), the latch's setup (up to 0.16 ns),
the 5% derates on the uncommon part of the clock (about 0.23 ns) and the
0.25 ns margin, which leaves about 7.1 ns. Enables are decodes of registered state for that
reason. None comes from an SRAM output, which would leave it no time, or
from a ready pin, which would leave it about 3 ns. The timer checks the
enables as clock gating checks in every mode and corner.

Reset, scan and capture
~~~~~~~~~~~~~~~~~~~~~~~

- Registers that the reset clears keep their asynchronous reset. Their
  gate is also open while the logic reset is asserted, because in a
  two-state simulation a reset held from the start reaches a flop only
  at a clock edge. A synchronous clear, such as the counter clear, is
  part of the enable.
- During shift ``scan_en`` opens every gate, so the chains shift through
  gated and free flops alike.
- During capture ``scan_en`` is low and ``test_mode`` high, so each gate
  follows its functional enable, and capture observes the enable logic.
  A gate whose test enable were wired to ``test_mode`` would pass every
  shift and load its flops in every capture. The scan capture simulation
  compares a capture on the final netlist with the same state and inputs
  applied to the synthesized netlist without scan, whose gates are
  modelled on their enable alone, so that it shows such a fault whether
  it lies in the RTL or in the layout.

Power estimate after gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We scale the 1.0 figures. The core flops take nearly all of the 29.1 mW of
sequential power, since 1,230 of the 1,350 UTOPIA flops were already
gated and run at 50 MHz, so a core flop takes about 4.5 mW per thousand
at 117.5 MHz. About three fifths of the clock network's power is at the
leaf level (flop clock pins, leaf wires and leaf buffers). A gate's own
clock pin and latch switch in every cycle, open or closed, which the
typical Liberty puts at about 22 fJ a cycle, 2.6 uW at 117.5 MHz.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - flops
     - 1,600 free core flops, 4,800 gated ones open in one cycle of ten
     - 9.4
   * - clock network
     - 26.9 mW less 90% of the gated share of the leaf level
     - 17.0
   * - gate copies
     - about 1,000 copies at 2.6 uW
     - 2.6
   * - SRAMs
     - as in 1.0
     - 5.5
   * - combinational cells
     - as in 1.0
     - 1.5
   * - total
     -
     - 36.0

The 50.0 mW goal leaves 14 mW for the error of this scaling. The workload
run's power replaces it at sign-off.

Test
----

Scan chains
~~~~~~~~~~~

The block has full scan with 8 chains (``scan_in[7:0]`` to
``scan_out[7:0]``), stitched after global placement. The scan ports stand
in the RTL with ``scan_out`` tied low until insertion. Every flop is on a
chain, the wrapper flops and the FIFO places included. Clock gates open
during shift through ``scan_en``.

We order the flops with the UTOPIA domain first and cut the list into 8
chains of equal length, the last chain one flop shorter at most. Within
each domain the order follows placement. At most one chain then holds the
boundary between the domains, and that chain passes from the UTOPIA
domain into the core through one lockup latch (``sg13g2_dllrq_1``). The
latch has ``GATE_N`` on ``utp_clk`` and ``RESET_B`` tied high, so it is
open while ``utp_clk`` is low and holds the bit for the core flop's next
edge.

.. list-table:: Chain lengths (estimate, about 5,650 core flops)
   :header-rows: 1

   * - ``RX_FIFO_CELLS``
     - UTOPIA flops
     - Chain length
     - Chains holding UTOPIA flops
   * - 2
     - 927
     - 823
     - 2, one with the latch
   * - 3
     - 1,348
     - 875
     - 2, one with the latch
   * - 4
     - 1,769
     - 928
     - 2, one with the latch

The chains differ by one flop at any depth, well within the 20% target.
A shift takes about 35 us per pattern at 25 MHz. The chain script in
CI checks the count, the lengths and the single latch, and the scan shift
simulation shifts a pattern through every chain.

Capture procedure
~~~~~~~~~~~~~~~~~

The two clock trees differ by about 1 ns in insertion delay, so a capture
that pulsed both from one source would race across the crossings. Each
pattern therefore pulses one domain only. The functional paths between
the domains keep their ``func`` bounds in ``shift``, without a hold check,
because no pattern launches on one domain and captures on the other with
both clocks running, and the flops at their ends are masked. Only the
scan path through the lockup latch is timed across the domains there.

1. Set ``test_mode`` high and keep it high for the session. Both resets
   then follow their pins. Hold ``core_rst_n`` and ``utp_rst_n`` high,
   except in patterns that test the reset paths.
2. Drive ``core_clk`` and ``utp_clk`` from one tester clock at 25 MHz
   (40 ns), both low at rest.
3. Set ``scan_en`` high and give one clock pulse per bit of the longest
   chain, on both clocks together. Each pulse shifts in ``scan_in[7:0]``
   and shifts out the previous pattern's response on ``scan_out[7:0]``.
4. Set ``scan_en`` low and wait one period with both clocks low.
5. Apply the pattern's primary inputs and measure its primary outputs.
6. Give one capture pulse on the clock of the pattern's domain, either
   ``core_clk`` or ``utp_clk``. The other clock stays low.
7. Set ``scan_en`` high and go back to step 3 for the next pattern,
   unloading this one's response.

When the response is compared, these bits are masked:

- the first stage of every ``iwu_sync`` in both domains (the pointer,
  level, runt count and reset synchronizers),
- the FIFO read register, which is the core flops loaded from the cell
  places through the head cell mux (in the reassembly, the header, write
  data and length registers fed by ``cell_hdr`` and ``cell_word``),
- the wrapper flops at ``A_DOUT``, because the macros are black boxes in
  the pattern set.

B0 revision
-----------

B0 is a script on the routed A0 database, ``eco/b0/eco.tcl``, built by
``make b0`` from the A0 folder (``B0_START``, by default the A0 build)
into ``build/kakapo_iwu_b0``. The RTL, the A0 scripts and the synthesized
netlist stay as they are, so ``make`` still builds A0 exactly as before.
B0 changes the lookup port and nothing else.

- The 60 ``lkp_*`` pins move from the lookup gap on the south edge to the
  east short edge. They stand in bus order from south to north:
  ``lkp_req_valid``, ``lkp_req_mac[0]`` to ``[47]``, ``lkp_req_ready``,
  ``lkp_rsp_valid``, ``lkp_rsp_hit``, ``lkp_rsp_vc[0]`` to ``[7]``.
- They are on Metal3 with the size and the two-track pitch (0.84 um) of
  the west edge's pins. The stack is centred on the mean height of the
  60 lookup registers and kept inside the gap between the two MAC ways,
  10 um clear of each. In the A0 of run 4 this puts it at y 220.5 to
  270.1 um, just above ``u_mac_way0``.
- Each pin's own buffer and hold cells move with it, with the diodes on
  their nets. A cell of the buffer chain from a pin moves while it lies
  nearer the old pin than the register at the chain's far end, so a
  repeater that stands near the register stays.
- Buffers and resized cells are allowed on the lookup nets only, where
  slew, capacitance or timing ask for them. The script holds every other
  net and cell with ``dont_touch`` during its repair.
- Only the moved, added and resized cells are legalized, with every
  other cell locked, and only their nets and the pin nets are routed
  again, incrementally.

Everything else stays as in A0: the clock tree cells, every flop and
latch, the SRAM placement, the outline and every other pin. No flop is
added and the logic is unchanged, so the lookup response still follows an
uncontended request by four cycles, inside the 5-cycle bound. B0 is proved
equivalent to the A0 synthesis and to the RTL, and signed off with its own
configuration (``signoff/kakapo_iwu_b0.toml``).

Budgets
~~~~~~~

Only the lookup port's budget differs from A0. The frame port is held to
its B0 budget in A0 already, because B0 may not touch its pins or
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - A0 in and out
     - B0 in and out
   * - ``lkp_*``
     - 3.40 ns
     - 4.26 ns
   * - ``frm_*``
     - 4.43 ns (3.40 ns in the limits)
     - 4.43 ns
   * - all others
     - as in A0
     - as in A0

``flow/sdc/func.sdc`` takes the lookup budget from ``lkp_budget``, which
is 3.40 ns unless it is set before the file is read.
``eco/b0/func.sdc`` sets it to 4.26 ns and reads ``func.sdc``. The shift
constraints are the same in both revisions. The B0 limits file
(``signoff/kakapo_iwu_b0.limits.toml``) holds the lookup and frame
budgets in ``func`` and is included ahead of the locked base limits, so
its entries bind. Pin to flop the B0 budgets leave 4.0 ns for the lookup
inputs and 3.8 ns for ``frm_ready``.

Change count
~~~~~~~~~~~~

At most 4% of the standard cells may be added, resized or moved. The base
is every standard-cell instance of the A0 database except filler cells
(``sg13g2_fill_*``) and antenna diodes (``sg13g2_antennanp``), which are
placed and removed by the flow around any change. SRAMs are not standard
cells. Ties, delay cells, clock-tree cells and flops are in the base. A
cell counts once, whether it is added, resized or moved. Diodes that
move with their nets, or that the antenna repair adds, are not counted,
and the ECO log gives their number. In the A0 of run 4 the base is
55,568 cells, so the limit is 2,222. ``scripts/check_eco`` counts the
change against it and checks that no register or SRAM moved or was
resized and that the clock tree is the same cell for cell.
