Kakapo-IWU integration notes
============================

Kakapo-IWU is a hard block with two clocks, 13 SRAMs and about 32,000
cells. It takes ATM cells from the DSL transmission-convergence block on a
UTOPIA Level 2 port and sends Ethernet frames to the switch. The port
behaviour is in the interface note (Kakapo-IWU interface) and the
derivations are in the specification (Kakapo-IWU specification). This
note lists what the chip must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Notes
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - the chip's core clock
     - south edge near the middle, with up to 3.0 ns of insertion delay
       inside the block
   * - ``utp_clk``
     - 50 MHz (20 ns)
     - the chip's UTOPIA clock, shared with the DSL block's receive port
     - north edge at the west end, asynchronous to ``core_clk``

Both clocks must run whenever a reset is asserted or released. In shift
mode the tester drives both pins from one source at 25 MHz.

Resets
------

``core_rst_n`` and ``utp_rst_n`` are active low and asynchronous. Each must
be held low for at least 8 ``utp_clk`` cycles (160 ns) with both clocks
running. They may be asserted and released in any order.

- ``core_rst_n`` resets the whole block, the cell FIFO included.
- ``utp_rst_n`` resets only the UTOPIA receive side. Frames, tables,
  counters and cells already in the FIFO are kept.

At power-up we expect both pins low until both clocks are stable, then
released in either order. After ``core_rst_n`` the block clears its tables
in 512 core cycles. Until then ``cfg_in_ready`` and ``lkp_req_ready`` are
low and ``utp_rx_enb_n`` is high.

Port budgets
------------

The budgets are the external part of each cycle, as input and output
delays on the SDC's clocks. Inputs are driven by ``sg13g2_buf_4`` and
outputs see 20 fF. Setup uncertainty is 3% of the period, hold
uncertainty 50 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - A0 in and out
     - B0 in and out
   * - UTOPIA receive
     - ``utp_clk``
     - 9.0 ns
     - 9.0 ns
   * - Configuration streams
     - ``core_clk``
     - 3.83 ns
     - 3.83 ns
   * - Frame output stream and ``frm_ready``
     - ``core_clk``
     - 3.40 ns
     - 4.43 ns
   * - MAC lookup port
     - ``core_clk``
     - 3.40 ns
     - 4.26 ns
   * - Test ports in shift
     - shift clock (40 ns)
     - 16.0 ns
     - 16.0 ns

Data, valid and last are registered at the pins in both directions. On
``frm``, ``cfg_out`` and ``lkp_rsp`` the block acts on ready in the cycle
in which it is sampled.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, west end
     - ``utp_clk``, ``utp_rst_n`` and the UTOPIA receive pins
   * - south, near the middle
     - ``core_clk``, ``core_rst_n`` and the configuration streams
   * - south, east of the middle
     - the frame output stream
   * - south, east end (A0)
     - the MAC lookup port
   * - east (B0)
     - the MAC lookup port, in bus order from south to north
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Signal pins are on Metal2 on the north and south edges and on Metal3 on
the east and west edges. The outline and every pin but the lookup pins
are the same in A0 and B0. In B0 the lookup pins stand 0.84 um apart on
the east edge, ``lkp_req_valid`` lowest and ``lkp_rsp_vc[7]`` highest,
just north of the south MAC way.

Supply and top layers
---------------------

- VDD and VSS pins are the block's TopMetal1 straps, vertical, 2.2 um wide
  and alternating every 54.72 um over the full height. The chip connects
  to them from TopMetal2.
- The block's static drop is at most 2% per rail, measured from its
  TopMetal1 pins at the workload's power (estimate about 50 mW at 1.2 V).
  The chip's own drop to those pins adds to it and must be budgeted at the
  chip level.
- Signals use Metal1 to Metal5 only. TopMetal2 is empty over the whole
  block and is the chip's, for its supply and routes. The chip's
  TopMetal2 must keep 5 um between lines where one is wider than 5 um and
  they run side by side for over 50 um.
- The block carries no metal or active fill of its own, and its layer
  densities were not checked at block level. Density over the block,
  TopMetal1 and TopMetal2 included, is left to the chip's fill and its
  density check.

Test
----

- ``test_mode`` is static. High for the whole test session, it makes both
  resets follow their pins. It is low in functional use.
- ``scan_en`` high shifts 8 chains from ``scan_in[7:0]`` to
  ``scan_out[7:0]``, about 875 flops each at the planned FIFO depth. The
  exact lengths come with the scan-inserted netlist.
- Both clocks are pulsed together during shift. Each capture pulses one
  clock only, and the pattern set masks the first synchronizer stages, the
  FIFO read register and the SRAM output flops. The step-by-step procedure
  is in the specification's test section.
- The SRAMs have no BIST connection. Their BIST pins are tied off inside
  the block.

Configuration after reset
-------------------------

Requests go in on ``cfg_in`` as packets, and each gets one reply packet
on ``cfg_out``, in order. The first request may be sent when
``cfg_in_ready`` first goes high. A header word is
``{opcode[3:0], 4'b0, tag[7:0], address[15:0]}``, and the reply's bits
27:24 hold the status, 0 for done.

``CTRL`` resets with ``rx_en`` and ``learn_en`` set and PHY 0 enabled, so
cells are taken from reset on and counted as misses until their VC is
open. The shortest useful sequence is:

1. ``REG_WRITE`` ``GW_MAC_HI`` (header 0x20000003) and ``GW_MAC_LO``
   (header 0x20000004) with the gateway's MAC.
2. ``VC_OPEN`` for each VC (header 0x300000vv, vv the VC index), with
   word 1 ``{VPI, VCI, 5'b0, mode}``, word 2 ``{session ID, peer MAC
   bits 47:32}`` and word 3 peer MAC bits 31:0. Check that each reply has
   status 0.
3. ``REG_WRITE`` ``CTRL`` (header 0x20000001) only to enable other PHYs
   or to change ``learn_en``.

``MAX_CELLS`` (32), ``REASM_TICK`` (0xFFFF), ``REASM_TIMEOUT`` (1800) and
``MAC_AGE`` (0xFFFFFF) work at their reset values. To have every VC open
before traffic arrives, write ``CTRL`` with ``rx_en`` clear first and set
it after the last ``VC_OPEN``.

What the block expects of its neighbours
----------------------------------------

- DSL block. A UTOPIA Level 2 receive PHY in 16-bit cell-level handshake
  mode, at addresses 0 to 3, with odd parity. It answers a poll with
  ``utp_rx_clav`` in the next cycle, reports a cell only when it holds the
  whole cell, and drives each word in the cycle after the enable.
- Switch. It takes frames of up to 1548 bytes on ``frm`` and adds the FCS.
  It may lower ``frm_ready`` in any cycle.
- Upstream segmenter. It sends lookups on ``lkp_req`` and takes each
  response in the single cycle in which ``lkp_rsp_valid`` is high, four
  cycles after its request was accepted. The response has no ready.
- Configuration master. It follows the valid/ready rule on both streams
  and takes reply words, since requests are carried out one at a time and
  a reply that is not taken holds back the next request.
