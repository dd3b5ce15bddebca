Kakapo-IWU interface
====================

Kakapo-IWU is the downstream ATM-to-Ethernet interworking unit of the DSL
gateway. It receives ATM cells on a 16-bit UTOPIA Level 2 port, reassembles
AAL5 frames per virtual circuit (VC), rewrites their RFC 2684 encapsulation
and sends Ethernet frames to the switch on a 64-bit valid/ready stream. It
learns the source MAC addresses of bridged frames and answers MAC lookups
from the upstream segmenter. Software configures it with in-band request
packets and receives reply packets. This note gives what is seen at the
ports and in the registers and tables, enough to verify the block from.

Byte order is big-endian everywhere. The first byte of a cell payload, a
frame or a MAC address is the most significant byte of the word that
carries it (bits 15:8 of a UTOPIA word, bits 63:56 of a frame beat, bits
47:40 of a MAC address).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``utp_clk``
     - in
     - 1
     -
     - UTOPIA clock, 50 MHz, asynchronous to ``core_clk``
   * - ``utp_rst_n``
     - in
     - 1
     - async
     - UTOPIA reset, active low
   * - ``utp_rx_data``
     - in
     - 16
     - ``utp_clk``
     - receive data from the PHY
   * - ``utp_rx_prty``
     - in
     - 1
     - ``utp_clk``
     - odd parity over ``utp_rx_data``
   * - ``utp_rx_soc``
     - in
     - 1
     - ``utp_clk``
     - start of cell, high with the first word
   * - ``utp_rx_clav``
     - in
     - 1
     - ``utp_clk``
     - cell available, from the PHY polled in the previous cycle
   * - ``utp_rx_enb_n``
     - out
     - 1
     - ``utp_clk``
     - receive enable, active low
   * - ``utp_rx_addr``
     - out
     - 5
     - ``utp_clk``
     - PHY address for polling and selection
   * - ``cfg_in_valid``
     - in
     - 1
     - ``core_clk``
     - request word valid
   * - ``cfg_in_data``
     - in
     - 32
     - ``core_clk``
     - request word
   * - ``cfg_in_last``
     - in
     - 1
     - ``core_clk``
     - last word of a request packet
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - request word accepted when high with ``cfg_in_valid``
   * - ``cfg_out_valid``
     - out
     - 1
     - ``core_clk``
     - reply word valid
   * - ``cfg_out_data``
     - out
     - 32
     - ``core_clk``
     - reply word
   * - ``cfg_out_last``
     - out
     - 1
     - ``core_clk``
     - last word of a reply packet
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - reply word taken when high with ``cfg_out_valid``
   * - ``frm_valid``
     - out
     - 1
     - ``core_clk``
     - frame beat valid
   * - ``frm_data``
     - out
     - 64
     - ``core_clk``
     - frame beat, first byte in bits 63:56
   * - ``frm_sop``
     - out
     - 1
     - ``core_clk``
     - first beat of a frame
   * - ``frm_eop``
     - out
     - 1
     - ``core_clk``
     - last beat of a frame
   * - ``frm_bytes``
     - out
     - 4
     - ``core_clk``
     - valid bytes in the beat, 1 to 8, from bit 63 down; 8 except on the last beat
   * - ``frm_ready``
     - in
     - 1
     - ``core_clk``
     - beat taken when high with ``frm_valid``
   * - ``lkp_req_valid``
     - in
     - 1
     - ``core_clk``
     - lookup request valid
   * - ``lkp_req_mac``
     - in
     - 48
     - ``core_clk``
     - MAC address to look up
   * - ``lkp_req_ready``
     - out
     - 1
     - ``core_clk``
     - request accepted when high with ``lkp_req_valid``
   * - ``lkp_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - response valid, for one cycle
   * - ``lkp_rsp_hit``
     - out
     - 1
     - ``core_clk``
     - the address is in the MAC table
   * - ``lkp_rsp_vc``
     - out
     - 8
     - ``core_clk``
     - VC index of the entry, 0 on a miss
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: resets come straight from the pins
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - scan chain outputs

Every data, valid and last input is registered at its pin, and every output
comes from a flop. In functional mode ``test_mode`` and ``scan_en`` are low.

Streams
~~~~~~~

``cfg_in``, ``cfg_out``, ``frm`` and ``lkp_req`` follow the usual valid/ready
rule. A word moves in a cycle in which valid and ready are both high at the
rising edge of ``core_clk``. Once valid is high, the sender holds valid and
the word until it moves. The block's valid and data outputs obey this rule
as senders. A receiver may change ready in any cycle. On the outbound
streams the block acts on ready in the same cycle.

The lookup response has no ready. ``lkp_rsp_valid`` is high for exactly one
cycle per accepted request, and the segmenter must take it in that cycle.

UTOPIA receive
~~~~~~~~~~~~~~

The block is the ATM-layer master of a UTOPIA Level 2 receive interface in
16-bit, cell-level handshake mode. A cell is 27 words: two header words
(GFC, VPI, VCI, PTI and CLP), one word with HEC and UDF, which is ignored,
and 24 payload words. ``utp_rx_soc`` is high with the first header word.
Parity is odd over the 16 data bits of each word.

- Polling. In a cycle in which the block drives address ``a`` on
  ``utp_rx_addr``, the PHY at ``a`` drives ``utp_rx_clav`` in the next cycle.
  ``utp_rx_clav`` high means that the PHY holds a whole cell for the block.
  Address 31 is the null address and is driven when nothing is polled.
- Selection. The PHY whose address is on ``utp_rx_addr`` in the last cycle
  with ``utp_rx_enb_n`` high is selected, and stays selected while
  ``utp_rx_enb_n`` is low.
- Transfer. The selected PHY drives one word in the cycle after each cycle
  with ``utp_rx_enb_n`` low. The block keeps ``utp_rx_enb_n`` low for 27
  cycles for each cell. It pauses inside a cell only when ``utp_rx_soc``
  comes on one of the last two words of a window, which it sees after the
  window has ended. It then selects the same PHY again, at once or after
  one whole cell of a PHY that it had already enabled, and the PHY resumes
  the cell where it stopped, as UTOPIA Level 2 allows. While its cell is
  paused, a PHY's ``utp_rx_clav`` tells whether it holds a further cell.
- Back to back. If the selected PHY, polled during a transfer, reported
  another cell, no other enabled PHY reported one and the FIFO has room,
  ``utp_rx_enb_n`` stays low, and the next cell's first word follows the
  last word of the current one. The port then carries one cell every 27
  cycles. A change of PHY costs one cycle with ``utp_rx_enb_n`` high, so
  with two or more PHYs taking turns a cell takes 28 cycles.
- The block selects a PHY only when the cell FIFO has room for a whole cell,
  so the FIFO never overflows and never stalls a transfer.
- PHYs are polled in turn among those enabled in ``CTRL.phy_mask``
  (addresses 0 to 3). The PHYs share one VPI/VCI space.
- Poll order. Every cycle but a selection carries one poll, of the next
  enabled PHY after the one polled last in rising address order, wrapping
  from 3 to 0. A selection cycle carries the selected address and leaves
  the order where it was. The selected PHY is skipped in the first two
  cycles with ``utp_rx_enb_n`` low for each of its cells, because its
  ``utp_rx_clav`` there still belongs to the cell being started. A window
  that resumes a paused cell skips it only where the cell's second word is
  enabled. Address 31 is driven when it is the only PHY enabled.
- Selection order. At the end of each cell the next PHY is chosen round
  robin among the enabled PHYs that reported a cell, starting after the
  PHY that was selected last, which comes last in the turn. A selection
  that resumes a paused cell, and one that such a selection overrides,
  leave the turn where it was. With N enabled PHYs, a PHY that reports a
  cell is selected before N cells of other PHYs have started from the poll
  that it answered. With every one of N PHYs always holding a cell, each
  PHY gets exactly every N-th cell, so it waits for N-1 cells of others
  between two of its own.
- A word with bad parity marks its cell, which is dropped and counted in
  ``CNT_PARITY``.
- ``utp_rx_soc`` inside a cell discards the partial cell, which is counted in
  ``CNT_RUNT`` alone, whatever its parity, and starts a new one.
  ``utp_rx_enb_n`` then stays low until the new cell is whole. Words before
  the first ``utp_rx_soc`` after selection are ignored. That ``utp_rx_soc``
  starts a cell, which is not counted as a runt, and ``utp_rx_enb_n`` stays
  low until the cell is whole. The rest of a cell that a change of PHY cut
  off is ignored too. In both cases a start of cell on one of the last two
  words of a window pauses the cell as given under Transfer.

Cells
-----

Each cell that reaches the core is handled in this order, and counted once.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
     - Counter
   * - any word with bad parity
     - dropped
     - ``CNT_PARITY``
   * - VPI 0 and VCI 0 (idle or unassigned)
     - dropped
     - ``CNT_IDLE``
   * - VCI 3 or 4 (F4 OAM), or PTI 4 to 7 (F5 OAM, resource management)
     - dropped
     - ``CNT_OAM``
   * - VPI and VCI not in the VC table
     - dropped
     - ``CNT_MISS``
   * - otherwise
     - taken into its VC's frame
     - ``CNT_CELLS``

GFC and CLP are ignored. A user cell with PTI bit 0 set ends its AAL5 frame.
A cell of an open VC is counted in ``CNT_CELLS`` even when its frame is
dropped later or the cell is ignored after such a drop.

Frames
------

A frame is reassembled from the cells of one VC in the 512-slot cell
buffer, one 48-byte slot per cell. When its last cell arrives it is checked,
and a good frame is queued for output. Frames leave in the order in which
their last cells arrived. Every check is made before output, so a frame that
starts on ``frm`` is complete and good.

The AAL5 trailer is the last 8 bytes of the last cell: CPCS-UU, CPI, Length
(16 bits) and CRC-32. The CRC is the AAL5 CRC-32 (polynomial 0x04C11DB7,
initial value all ones, most significant bit first, complemented). It is
checked over the whole CPCS-PDU, which leaves the residue 0xC704DD7B.

.. list-table::
   :header-rows: 1

   * - Check, in order
     - Result
     - Counter
   * - a cell arrives with no free slot
     - the frame in progress on that VC is dropped
     - ``CNT_BUF_FULL``
   * - the frame reaches more cells than ``MAX_CELLS``
     - dropped
     - ``CNT_OVERSIZE``
   * - CRC residue not 0xC704DD7B
     - dropped
     - ``CNT_CRC``
   * - Length 0, or ``(Length + 8 + 47) / 48`` not the cell count
     - dropped
     - ``CNT_LENGTH``
   * - descriptor queue full (16 frames)
     - dropped
     - ``CNT_DESC_FULL``
   * - no cell on an open frame for ``REASM_TIMEOUT`` ticks
     - dropped
     - ``CNT_TIMEOUT``
   * - otherwise
     - queued for output
     -

The descriptor queue holds 16 frames besides the one that the output has
taken, and ``STATUS`` counts only the queue. With ``frm_ready`` held low,
17 frames can therefore be waiting when the 18th is dropped.

A dropped frame frees its slots at once. A sent frame frees its slots once
its last word has been read from the buffer, which can be before the frame
has left on ``frm``. After a drop for a full buffer or
oversize, the VC ignores cells up to and including the frame's last cell, so
the next frame starts clean. A drop for a full buffer frees the VC's own
slots, never another VC's.

The reassembly timer ticks every ``REASM_TICK`` core cycles. Between cells
the reassembly scans the VCs in turn, and drops an open frame that has had
no cell for more than ``REASM_TIMEOUT`` ticks. Each VC is visited at least
once every 256 cells, and continuously while no cell is waiting. A sweep
of all 256 VCs then takes 1536 core cycles. At every ``REASM_TIMEOUT``
from 1 to 0xFFFF, a frame is kept for ``REASM_TIMEOUT`` ticks after its
last cell and dropped within one more tick and one sweep. With
``REASM_TICK`` at least 1536 that is within one tick of its timeout when
the block is idle.
``REASM_TIMEOUT`` 0 turns the timeout off.

Encapsulation
-------------

Each VC has an encapsulation mode, set when it is opened. The mode fixes
how the CPCS-SDU (the first Length bytes of the CPCS-PDU) is turned into an
Ethernet frame.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - SDU starts with
     - Output frame
   * - 0
     - LLC
     - an LLC/SNAP header, below
     - by header
   * - 1
     - VC-mux bridged
     - 0x00 0x00 pad, then an Ethernet frame without FCS
     - the Ethernet frame
   * - 2
     - VC-mux bridged with FCS
     - 0x00 0x00 pad, then an Ethernet frame with FCS
     - the Ethernet frame less its FCS
   * - 3
     - VC-mux routed IPv4
     - the IPv4 packet
     - Ethernet header, then the packet
   * - 4
     - VC-mux PPPoA
     - the PPP protocol field and information
     - Ethernet and PPPoE headers, then the PPP frame

In LLC mode the header selects the form.

.. list-table::
   :header-rows: 1

   * - LLC/SNAP header
     - Form
     - Bytes removed
   * - AA AA 03 00 80 C2 00 07 00 00
     - bridged 802.3, no FCS
     - 10
   * - AA AA 03 00 80 C2 00 01 00 00
     - bridged 802.3, with FCS
     - 10, and the last 4
   * - AA AA 03 00 00 00 08 00
     - routed IPv4
     - 8
   * - FE FE 03 CF
     - PPP
     - 4

Any other header drops the frame into ``CNT_ENCAP``. So does a frame whose
SDU, after the header and any FCS are removed, is shorter than 14 bytes
(bridged) or empty (routed and PPP). The FCS of a bridged frame is removed and not
checked, and so are the two pad bytes of the VC-mux bridged modes.

The inserted headers use the VC's peer MAC and PPPoE session ID, and the
gateway's own MAC (``GW_MAC``).

.. list-table::
   :header-rows: 1

   * - Form
     - Inserted before the payload
   * - routed IPv4
     - peer MAC, gateway MAC, EtherType 0x0800 (14 bytes)
   * - PPP
     - peer MAC, gateway MAC, EtherType 0x8864, then 0x11 0x00, session ID,
       payload length (20 bytes)

The PPPoE payload length is the length of the PPP frame, from its protocol
field to its end. A frame shorter than 60 bytes is padded with zero bytes to
60. The switch adds its own FCS. The longest output frame is 1548 bytes.

MAC learning and lookup
-----------------------

The MAC table has 512 rows of two ways. An entry holds a MAC address, a VC
index, a static flag and a 2-bit age. The row of address ``m`` is

``row = m[8:0] ^ m[17:9] ^ m[26:18] ^ m[35:27] ^ m[44:36] ^ {6'b0, m[47:45]}``

and an address is in at most one way of its row.

- Learning. When ``CTRL.learn_en`` is set, each bridged frame that leaves on
  ``frm`` with a unicast source address (bit 40 clear) learns that address
  against its VC. A dynamic match is refreshed: its VC is replaced and its
  age cleared. A static match is left as it is. Otherwise the address takes
  an empty way (way 0 first), else the dynamic way with the larger age (way
  0 on a tie).
  If both ways are static the address is not learned, and
  ``CNT_LEARN_DROP`` counts it. Learning requests wait in a queue of four,
  and one that finds the queue full is counted there too. A lookup may find
  the address while the frame is still on ``frm``, and the request is
  queued before the frame's last beat leaves.
- Aging. When ``MAC_AGE`` is not 0, one row is visited every ``MAC_AGE``
  core cycles, in turn. A visit adds one to the age of each valid dynamic
  entry of the row, and removes an entry whose age is already 3. An entry
  therefore lives between three and four full sweeps after its last refresh.
  Static entries never age.
- Lookup. A request taken in cycle ``t`` gives its response in cycle
  ``t + 4``, always, whatever else the table is doing. A lookup reads the
  table as it stands when its row is read, in cycle ``t + 1``; a learning
  write, age visit or configuration write of that row in the same or a
  later cycle is not seen. ``lkp_req_ready`` is high whenever the tables
  are ready, so one request can be taken every cycle, with one exception
  below.
- Lookups have priority on the table. Learning, aging, flushes and
  configuration access use the cycles that no lookup takes, and among
  themselves are served in that order, except that after an aging visit a
  waiting flush row or configuration access goes before the next visit.
  While a configuration request waits for the table or works on it
  (``MAC_READ``, ``MAC_WRITE``, ``MAC_DELETE``, ``MAC_FLUSH`` and the
  flush of ``VC_CLOSE``), ``lkp_req_ready`` is low for one cycle after
  each cycle in which a lookup holds back a table access, and is never low
  for two cycles in a row. Outside such a request, learning and aging wait
  while lookups take every cycle.

Configuration packets
---------------------

A request is a header word followed by argument words, with
``cfg_in_last`` on its final word. The block answers every request with
one reply packet, in order, with ``cfg_out_last`` on its final word.
Requests are carried out one at a time. Bits given as 0 or not listed are
ignored in requests and are 0 in replies.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:24
     - 0
   * - 23:16
     - tag, returned in the reply
   * - 15:0
     - address: register, VC index or table entry

.. list-table:: Reply header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode of the request
   * - 27:24
     - status
   * - 23:16
     - tag of the request
   * - 15:0
     - address of the request

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Request words after the header
     - Reply words after the header
   * - 1
     - ``REG_READ``
     - none
     - the register
   * - 2
     - ``REG_WRITE``
     - the value
     - none
   * - 3
     - ``VC_OPEN``
     - VC words 1 to 3
     - none
   * - 4
     - ``VC_CLOSE``
     - none
     - none
   * - 5
     - ``VC_READ``
     - none
     - VC words 1 to 4
   * - 6
     - ``MAC_READ``
     - none
     - MAC words 1 and 2
   * - 7
     - ``MAC_WRITE``
     - MAC words 1 and 2
     - none
   * - 8
     - ``MAC_DELETE``
     - MAC words 1 and 2 (only the address is used)
     - none
   * - 9
     - ``MAC_FLUSH``
     - none
     - none

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - unknown opcode, or a packet of the wrong length
   * - 2
     - address out of range, or an argument not allowed
   * - 3
     - VC table full: the VPI/VCI would need a fifth probe
   * - 4
     - VPI/VCI already open on another VC index
   * - 5
     - VC index already open (``VC_OPEN``) or not open (``VC_CLOSE``)
   * - 6
     - MAC table row full of static entries, or address not found (``MAC_DELETE``)

A packet of the wrong length or with an unknown opcode changes nothing and
gets a reply header alone, with status 1. Words after a packet's
``cfg_in_last`` start the next packet. A request refused with any other
status changes nothing. A read (``REG_READ``, ``VC_READ``, ``MAC_READ``)
answered with a status other than 1 still carries all its reply words,
which are 0 when the status is 2.

VC words
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - 31:24, 23:8, 2:0
     - VPI, VCI, encapsulation mode
   * - 2
     - 31:16, 15:0
     - PPPoE session ID, peer MAC bits 47:32
   * - 3
     - 31:0
     - peer MAC bits 31:0
   * - 4 (read only)
     - 31, 30, 29:24, 8:0
     - open, frame in progress, cells in the frame in progress (0 when
       none), head slot

``VC_OPEN`` takes a VC index from 0 to 255. It refuses VCI 0, 3 and 4,
modes 5 to 7 (status 2), a VC index that is open (status 5), a VPI/VCI that
is open on any index (status 4) and a VPI/VCI whose four probe places are
all taken (status 3). The first refusal in this list that applies gives
the status. ``VC_READ`` of a VC that is not open returns zeros in
words 1 to 4.

``VC_CLOSE`` removes the VC from the VC table, drops its frame in progress
and every frame of that VC index still waiting for output (counted in
``CNT_CLOSED``; the frame in progress is not counted), and removes the
dynamic MAC entries of that VC. Its reply
is sent when all of this is done, and a frame of that VC that had already
started on ``frm`` has ended. After the reply the index can be opened
again, and no frame, header or MAC entry of its earlier use remains.

VC table
~~~~~~~~

A VPI/VCI is kept in the 512-entry VC table at one of four places, from
``h`` to ``h + 3`` modulo 512, where

``h = vci[8:0] ^ {2'b00, vci[15:9]} ^ {vpi[7:0], 1'b0}``

An entry with VCI 0 is empty. A lookup checks all four places, past empty
ones, and stops at the first match. ``VC_OPEN`` checks all four for the
same VPI/VCI before it takes the first empty place, and ``VC_CLOSE``
empties the place that matches. Entries of other VCs never move.

Time of ``VC_CLOSE``
~~~~~~~~~~~~~~~~~~~~

``VC_CLOSE`` is counted from the later of its last request word and the
last word of the reply before it, to the first word of its own reply.
Cycles in which ``frm_valid`` is high and ``frm_ready`` low are not
counted, because the reply waits for the frames queued ahead of the VC's
own. With lookups at any rate up to one per cycle, the reply comes within
10,100 core cycles (86 us) when ``MAC_AGE`` is 0 or at least 1,024, and
within 16,100 (137 us) at any other value. Without lookups or queued
frames it takes about 2,600.

.. list-table:: Worst case in core cycles
   :header-rows: 1

   * - Step
     - Cycles
     - Why
   * - request to the close in the reassembly
     - 100
     - input register and decode 8, a cell in progress 25, a timeout step
       7, the close 15, and four waits for the buffer manager's link and
       chain ports of at most 10 each
   * - frames queued ahead
     - 3,410
     - the frame on ``frm`` and 15 queued frames of 194 beats, each with
       15 cycles from the queue to the first beat and to the next frame,
       and 16 dropped frames of the VC at 4 cycles each
   * - MAC flush
     - 6,470
     - T = 10 (512 + 26 + T / 63.4 + T / 1024), below
   * - reply
     - 10
     - ``mac_done`` to the reply register
   * - sum
     - 9,990
     - rounded up to 10,100

The flush takes the 512 rows in turn. A table operation takes at most 10
cycles, one to be chosen, then its read, three cycles to catch and decide,
and its write. The read and the write wait at most two cycles each for
lookups, by the rule above. Learning goes before the next row, and so
does at most one aging visit. Learning requests are at most the four in
the queue, one for each of the 17 frames already queued or on ``frm`` and
the 4 cells in the FIFO or in transfer, and one for each cell that
arrives, at most one every 63.4 cycles. Aging visits are one every
``MAC_AGE`` cycles. Below a ``MAC_AGE`` of 1,024 one visit is counted for
each row, so the flush takes at most T = 10 (512 + 512 + 26 + T / 63.4),
which is 12,470 cycles. With the other rows of the table the sum is
15,990, rounded up to 16,100.

MAC words
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - 31, 30, 29:28, 23:16, 15:0
     - valid, static, age, VC index, MAC bits 47:32
   * - 2
     - 31:0
     - MAC bits 31:0

``MAC_READ`` takes the entry address ``{way, row}`` (bit 9 the way, bits
8:0 the row) and returns that entry as stored. An empty entry reads as 0.
``MAC_WRITE`` puts the address into its row as learning does, with the
given VC and static flag and age 0, and answers status 6 if both ways hold
other static entries. A matching entry, static or not, is replaced. It
ignores the valid and age fields and the header's address. ``MAC_DELETE``
removes the address from its row, static or not. ``MAC_FLUSH`` removes
every dynamic entry. ``MAC_DELETE`` and ``MAC_FLUSH`` ignore the header's
address too.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4B490100
     - block identifier and revision
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000013
     - 0 ``rx_en``, 1 ``learn_en``, 7:4 ``phy_mask``
   * - 0x02
     - ``STATUS``
     - RO
     -
     - 0 tables ready, 9:0 at 25:16 free slots, 4:0 at 12:8 queued frames
   * - 0x03
     - ``GW_MAC_HI``
     - RW
     - 0
     - 15:0 gateway MAC bits 47:32
   * - 0x04
     - ``GW_MAC_LO``
     - RW
     - 0
     - gateway MAC bits 31:0
   * - 0x05
     - ``MAX_CELLS``
     - RW
     - 32
     - 5:0 most cells in a frame, 1 to 32
   * - 0x06
     - ``REASM_TICK``
     - RW
     - 0xFFFF
     - 15:0 core cycles per reassembly tick, at least 64
   * - 0x07
     - ``REASM_TIMEOUT``
     - RW
     - 1800
     - 15:0 ticks, 0 off
   * - 0x08
     - ``MAC_AGE``
     - RW
     - 0xFFFFFF
     - 23:0 core cycles between row visits, 0 off
   * - 0x0F
     - ``CNT_CLEAR``
     - WO
     -
     - a write clears every counter
   * - 0x10
     - ``CNT_CELLS``
     - RO
     - 0
     - cells taken into a VC
   * - 0x11
     - ``CNT_PARITY``
     - RO
     - 0
     - cells dropped for parity
   * - 0x12
     - ``CNT_IDLE``
     - RO
     - 0
     - idle and unassigned cells
   * - 0x13
     - ``CNT_OAM``
     - RO
     - 0
     - OAM and resource management cells
   * - 0x14
     - ``CNT_MISS``
     - RO
     - 0
     - cells of no open VC
   * - 0x15
     - ``CNT_RUNT``
     - RO
     - 0
     - partial cells cut by a start of cell
   * - 0x16
     - ``CNT_FRAMES``
     - RO
     - 0
     - frames sent on ``frm``
   * - 0x17
     - ``CNT_CRC``
     - RO
     - 0
     - frames dropped for CRC
   * - 0x18
     - ``CNT_LENGTH``
     - RO
     - 0
     - frames dropped for length
   * - 0x19
     - ``CNT_OVERSIZE``
     - RO
     - 0
     - frames dropped over ``MAX_CELLS``
   * - 0x1A
     - ``CNT_BUF_FULL``
     - RO
     - 0
     - frames dropped for a full buffer
   * - 0x1B
     - ``CNT_DESC_FULL``
     - RO
     - 0
     - frames dropped for a full descriptor queue
   * - 0x1C
     - ``CNT_TIMEOUT``
     - RO
     - 0
     - frames dropped by the reassembly timeout
   * - 0x1D
     - ``CNT_ENCAP``
     - RO
     - 0
     - frames dropped for their encapsulation
   * - 0x1E
     - ``CNT_CLOSED``
     - RO
     - 0
     - frames dropped by ``VC_CLOSE``
   * - 0x1F
     - ``CNT_LEARN_DROP``
     - RO
     - 0
     - addresses not learned

Counters are 32 bits and wrap. Bits outside a register's fields are
ignored on write and read as 0, and the write checks below apply to the
field. A read of an undefined or write-only address returns 0
with status 2, and a write to a read-only or undefined address changes
nothing and answers status 2. Writes to ``MAX_CELLS`` outside 1 to 32, or
to ``REASM_TICK`` below 64, answer status 2 and change nothing.
``CTRL.rx_en`` and ``CTRL.phy_mask`` reach the UTOPIA side through
synchronizers and take effect between cells. While ``rx_en`` is clear,
polls go on and no PHY is selected, except to finish a paused cell. ``MAX_CELLS``,
``REASM_TIMEOUT`` and ``GW_MAC`` take effect at the next cell or frame
that reads them.

Requests that meet
------------------

- Configuration against reassembly. Changes to the VC table and the
  reassembly and CRC contexts (``VC_OPEN``, ``VC_CLOSE``, ``VC_READ``) are
  made by the reassembly between two cells, never inside one. A cell is
  handled entirely before or entirely after such a change: a cell that is
  read from the FIFO before the change sees the old table. Between two
  cells the reassembly makes at most one configuration change and one
  timeout step.
- ``VC_OPEN`` writes the session and peer MAC before the VC can take a
  cell, so its first frame has its headers.
- ``VC_CLOSE`` against the frame output. A frame of the closing VC that is
  queued is dropped, one that has started on ``frm`` ends normally, and the
  reply waits for both.
- Learning against lookup against aging. Lookup first, then learning, aging,
  then flushes and configuration, with the one exception after an aging
  visit given under MAC learning and lookup. Within one row the later
  write wins, and a lookup sees only writes made before its row is read.
- ``MAC_FLUSH`` and the flush of ``VC_CLOSE`` visit each row once; a
  learning request that waits while a row is flushed is applied after it.
- Bank walks. A slot read and a cell write that are ready in the same cycle
  start one cycle apart, the read first. The order of frames on ``frm`` is
  never changed by this.
- ``REG_WRITE`` to ``CNT_CLEAR`` in the same cycle as a counted event: the
  event is lost.

Resets
------

Each reset pin is active low, is taken in through a synchronizer in each
domain that it reaches, and must be held low for at least 8 cycles of
``utp_clk`` (160 ns) with both clocks running. The pins may be asserted and
released in any order and at any time.

In each domain the port handshake goes idle on a clock edge first:
``cfg_in_ready``, ``lkp_req_ready``, ``frm_valid``, ``cfg_out_valid`` and
``lkp_rsp_valid`` fall, and ``utp_rx_enb_n`` rises. The logic behind the
ports enters reset one cycle later. On release the logic leaves reset
first, and each port accepts transfers once the logic behind it is out of
reset and the core has cleared its tables.

- ``core_rst_n`` resets the whole core: all tables, queues, registers,
  counters and the cell FIFO. The core then clears its SRAMs, which takes
  512 core cycles, and sets ``STATUS`` bit 0. Until then ``cfg_in_ready``
  and ``lkp_req_ready`` are low and ``utp_rx_enb_n`` is high. A frame being
  sent is cut off, without ``frm_eop``.
- ``utp_rst_n`` resets only the UTOPIA receive side: the cell being
  received is discarded, or taken whole with its own parity if its last
  word was already in, and ``utp_rx_enb_n`` is high until the pin is
  released. Cells already whole in the FIFO, and every frame and table in
  the core, are kept. The core is never disturbed, even at a reset in the
  middle of a cell.
- Both together act as ``core_rst_n``.

The first transfer after a reset may be made in the first cycle in which
the port's ready is high.
