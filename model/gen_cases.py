#!/usr/bin/env python3

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from iwu_model import (  # noqa: E402
    COUNTER_BASE, COUNTERS, LLC_BRIDGED, LLC_BRIDGED_FCS, LLC_PPP, LLC_ROUTED,
    OP_MAC_DELETE, OP_MAC_FLUSH, OP_MAC_READ, OP_MAC_WRITE, OP_REG_READ,
    OP_REG_WRITE, OP_VC_CLOSE, OP_VC_OPEN, OP_VC_READ, REG_CNT_CLEAR, REG_CTRL,
    REG_GW_MAC_HI, REG_GW_MAC_LO, REG_MAC_AGE, REG_MAX_CELLS,
    REG_REASM_TICK, REG_REASM_TIMEOUT, REG_STATUS, Word, IwuModel, aal5_pdu,
    cell_header, crc32, header_word, mac_row, self_test, vc_hash,
)

GENERATOR = "model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")

# SCRIPT OPCODES (tb/iwu_tb.sv has the same table)
S_END = 0x00
S_CELLS = 0x01
S_CFG = 0x02
S_LKP = 0x03
S_WAIT = 0x04
S_QUIET = 0x05
S_WAIT_CELL = 0x06
S_FRM_READY = 0x07
S_CFG_READY = 0x08
S_RESET = 0x09
S_SEEK = 0x0A
S_FLUSH_PHY = 0x0B
S_MEASURE = 0x0C
S_CASE = 0x0D
S_CHECK_CFG_DONE = 0x0E
S_CHECK_PENDING = 0x0F
S_SIZES = 0x10
S_UTP_IDLE = 0x11
S_CFG_GAPS = 0x12
S_WAIT_CFG = 0x13
S_WAIT_RESET = 0x15
S_WAIT_UTP = 0x16
S_CHECK_CFG_BUSY = 0x17
S_PHY_MASK = 0x18
S_FAIRNESS = 0x19
S_CFG_STOP = 0x1A
S_SCAN = 0x1B

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_PATTERN = 3
READY_BEATS = 4

RESET_CORE = 1
RESET_UTP = 2
RESET_BOTH = 3

MIN_RESET_NS = 160
# Cells that a change made at a cell boundary may still meet: the FIFO's
# cells and the one being read, with one to spare.
BEFORE_WINDOW = 6
# Cells within which a request made during full-rate traffic must be answered.
# VC_CLOSE and MAC_FLUSH visit all 512 MAC rows, which takes the block about
# 2600 cycles with lookups running, and at most about 6500 at any lookup rate.
REPLY_WINDOW = 20
FLUSH_WINDOW = 60


def reply_window(packets):
    if any((words[0] >> 28) in (OP_VC_CLOSE, OP_MAC_FLUSH) for words in packets):
        return FLUSH_WINDOW
    return REPLY_WINDOW


class Vc:
    def __init__(self, index, vpi, vci, mode, session=0, peer=0, phy=0):
        self.index = index
        self.vpi = vpi
        self.vci = vci
        self.mode = mode
        self.session = session
        self.peer = peer
        self.phy = phy
        self.sources = []

    def open_words(self, tag=0):
        return [header_word(OP_VC_OPEN, tag, self.index),
                (self.vpi << 24) | (self.vci << 8) | self.mode,
                (self.session << 16) | (self.peer >> 32),
                self.peer & 0xFFFFFFFF]


class Cell:
    def __init__(self, phy, header, payload, bad_word=None, runt=None, hec=0):
        self.phy = phy
        self.header = header
        self.payload = bytes(payload)
        self.bad_word = bad_word
        self.runt = runt
        self.hec = hec
        self.optional = False
        self.index = None
        self.fragment = False
        self.lead_in = False

    def words(self):
        words = [self.header >> 16, self.header & 0xFFFF, self.hec & 0xFFFF]
        for index in range(24):
            words.append((self.payload[2 * index] << 8) | self.payload[2 * index + 1])
        if self.runt is not None:
            words = words[:self.runt]
        return words


class Case:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.rng = random.Random(seed)
        self.model = IwuModel()
        self.script = []
        self.utp = []
        self.cells = []
        self.cfgin = []
        self.cfgout = []
        self.frames = []
        self.lkp = []
        self.unsent_packets = 0
        self.released = 0
        self.watchdog_us = watchdog_us
        self.tag = 0
        self.cfg_outstanding = False

    # SCRIPT

    def op(self, code, value=0):
        self.script.append((code << 56) | (value & ((1 << 56) - 1)))

    def case(self, text):
        self.flush()
        text = text.encode()
        for start in range(0, len(text), 7):
            chunk = text[start:start + 7].ljust(7, b"\0")
            self.op(S_CASE, int.from_bytes(chunk, "big"))

    def wait(self, cycles):
        self.flush()
        self.op(S_WAIT, cycles)

    def wait_utp(self, cycles):
        self.flush()
        self.op(S_WAIT_UTP, cycles)

    def frm_ready(self, mode, period=0, high=0):
        self.flush()
        self.op(S_FRM_READY, (mode << 48) | (period << 16) | high)

    def cfg_ready(self, mode, period=0, high=0):
        self.flush()
        self.op(S_CFG_READY, (mode << 48) | (period << 16) | high)

    def cfg_gaps(self, percent):
        self.op(S_CFG_GAPS, percent)

    def phy_mask(self, mask, polled=None):
        """Tell the PHY models which PHYs are enabled and which may be polled."""
        self.flush()
        self.op(S_PHY_MASK, ((mask if polled is None else polled) << 4) | mask)

    def set_ctrl(self, value):
        """Write CTRL; while the new PHY mask crosses, either mask may be polled."""
        old = self.model.ctrl >> 4 & 0xF
        new = value >> 4 & 0xF
        self.phy_mask(old & new, old | new)
        self.reg_write(REG_CTRL, value)
        self.wait_cfg()
        self.wait_utp(20)
        self.phy_mask(new)

    def fairness(self, bound=None):
        """Open a window in which no PHY may wait for more than bound cells of others, or close it."""
        self.flush()
        self.op(S_FAIRNESS, 0 if bound is None else 0x100 | bound)

    def utp_idle_random(self, on):
        self.op(S_UTP_IDLE, 1 if on else 0)

    def flush(self):
        if self.unsent_packets:
            self.op(S_CFG, self.unsent_packets)
            self.unsent_packets = 0

    # FRAMES

    def collect(self):
        for frame in self.model.take_frames():
            self.frames.append(frame)

    # CELLS

    def add_cell(self, cell, process=True):
        cell.index = len(self.cells)
        self.cells.append(cell)
        words = cell.words()
        for position, word in enumerate(words):
            entry = word & 0xFFFF
            if position == 0:
                entry |= 1 << 18
                if not cell.fragment:
                    entry |= 1 << 16
                if cell.lead_in:
                    entry |= 1 << 19
            if cell.bad_word == position:
                entry |= 1 << 17
            entry |= (cell.phy & 3) << 20
            self.utp.append(entry)
        if process:
            self.process(cell)
        return cell.index

    def process(self, cell):
        if cell.fragment:
            return None
        if cell.runt is not None:
            self.model.runt()
            return None
        result = self.model.cell(cell.header, cell.payload, cell.bad_word is not None, stream=cell.phy, tag=cell.index)
        self.collect()
        return result

    def release(self, count=None, concurrent=False):
        """Hand every cell made so far, or the next count, to the PHY models.

        Cells wait for the replies of earlier requests, unless they are
        marked as running alongside them.
        """
        self.flush()
        if not concurrent and self.cfg_outstanding and len(self.cells) > self.released:
            self.wait_cfg()
        if count is None:
            count = len(self.cells) - self.released
        if count:
            self.op(S_CELLS, (self.released << 24) | count)
            self.released += count

    def frame_cells(self, vc, sdu, phy=None, gfc=0, clp=0, uu=None, cpi=0, pdu=None):
        if pdu is None:
            pdu = aal5_pdu(sdu, self.rng.randrange(256) if uu is None else uu, cpi)
        phy = vc.phy if phy is None else phy
        cells = []
        count = len(pdu) // 48
        for index in range(count):
            last = index == count - 1
            pti = (1 if last else 0) | (self.rng.choice((0, 2)) if gfc == "random" else 0)
            header = cell_header(vc.vpi, vc.vci, pti,
                                 self.rng.randrange(16) if gfc == "random" else gfc,
                                 self.rng.randrange(2) if gfc == "random" else clp)
            cells.append(Cell(phy, header, pdu[index * 48:(index + 1) * 48], hec=self.rng.randrange(65536)))
        return cells

    def send_frame(self, vc, sdu, **options):
        for cell in self.frame_cells(vc, sdu, **options):
            self.add_cell(cell)

    def raw_cell(self, phy, vpi, vci, pti, payload=None, **options):
        if payload is None:
            payload = bytes(self.rng.randrange(256) for _ in range(48))
        return Cell(phy, cell_header(vpi, vci, pti), payload, hec=self.rng.randrange(65536), **options)

    # CONFIGURATION

    def request(self, words):
        """Queue a request packet and its expected reply; returns the reply."""
        reply = self.model.request(words)
        self.collect()
        self.queue_packet(words, reply)
        return reply

    def queue_packet(self, words, reply):
        for position, word in enumerate(words):
            self.cfgin.append(((1 if position == len(words) - 1 else 0) << 32) | (word & 0xFFFFFFFF))
        for position, word in enumerate(reply):
            flags = (1 if position == len(reply) - 1 else 0) | (2 if word.add_optional else 0)
            self.cfgout.append((flags << 64) | (word.mask << 32) | word.value)
        self.unsent_packets += 1
        self.cfg_outstanding = True

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def reg_read(self, address, mask=0xFFFFFFFF):
        reply = self.model.request([header_word(OP_REG_READ, self.next_tag(), address)])
        if mask != 0xFFFFFFFF:
            reply[1] = Word(reply[1].value, mask)
        self.queue_packet([header_word(OP_REG_READ, self.tag, address)], reply)
        return reply

    def reg_write(self, address, value):
        return self.request([header_word(OP_REG_WRITE, self.next_tag(), address), value])

    def vc_open(self, vc):
        return self.request(vc.open_words(self.next_tag()))

    def vc_close(self, vc):
        index = vc.index if isinstance(vc, Vc) else vc
        return self.request([header_word(OP_VC_CLOSE, self.next_tag(), index)])

    def vc_read(self, vc, mask4=None):
        index = vc.index if isinstance(vc, Vc) else vc
        words = [header_word(OP_VC_READ, self.next_tag(), index)]
        reply = self.model.request(words)
        if mask4 is not None:
            reply[4] = Word(reply[4].value, reply[4].mask & mask4)
        self.queue_packet(words, reply)
        return reply

    def scan_request(self, words, pins, cycles):
        """Send a request's header, then hold scan_en high for some cycles before its other words.

        The pins carry another header word with cfg_in_valid low. Every
        clock gate is open, so the header register takes that word through
        the input register and the request buffer, and the register fields
        take it through the argument word. The block then carries out the
        pins' header with the request's other words.
        """
        self.wait_cfg()
        self.model.scan_enable(pins)
        reply = self.model.request([pins] + words[1:])
        self.collect()
        self.op(S_CFG_STOP, len(self.cfgin) + 1)
        self.queue_packet(words, reply)
        self.flush()
        self.op(S_SCAN, (cycles << 32) | pins)
        return reply

    def mac_write(self, mac, vc, static):
        return self.request([header_word(OP_MAC_WRITE, self.next_tag(), 0),
                             ((1 << 30) if static else 0) | ((vc & 0xFF) << 16) | (mac >> 32),
                             mac & 0xFFFFFFFF])

    def mac_delete(self, mac):
        return self.request([header_word(OP_MAC_DELETE, self.next_tag(), 0), mac >> 32, mac & 0xFFFFFFFF])

    def mac_read(self, way, row):
        return self.request([header_word(OP_MAC_READ, self.next_tag(), (way << 9) | row)])

    def mac_read_address(self, mac):
        row = mac_row(mac)
        self.mac_read(0, row)
        self.mac_read(1, row)

    def mac_flush(self):
        return self.request([header_word(OP_MAC_FLUSH, self.next_tag(), 0)])

    def counters(self, add_optional=()):
        for position, name in enumerate(COUNTERS):
            reply = self.model.request([header_word(OP_REG_READ, self.next_tag(), COUNTER_BASE + position)])
            if name in add_optional:
                reply[1] = Word(reply[1].value, add_optional=True)
            self.queue_packet([header_word(OP_REG_READ, self.tag, COUNTER_BASE + position)], reply)

    def gw_mac(self, mac):
        self.reg_write(REG_GW_MAC_HI, mac >> 32)
        self.reg_write(REG_GW_MAC_LO, mac & 0xFFFFFFFF)

    def open_all(self, vcs):
        for vc in vcs:
            reply = self.vc_open(vc)
            assert (reply[0].value >> 24) & 0xF == 0, (self.name, vc.index)

    # LOOKUPS

    def lookup(self, macs, gap=0, concurrent=False):
        """Look up addresses now; the answers rest on every request made before."""
        for mac in macs:
            hit, vc = self.model.lookup(mac)
            self.lkp.append((vc << 56) | (hit << 48) | mac)
        if self.unsent_packets:
            self.op(S_CFG, self.unsent_packets)
            self.unsent_packets = 0
        if not concurrent and self.cfg_outstanding:
            self.wait_cfg()
        self.op(S_LKP, (len(macs) << 16) | gap)

    # SYNCHRONISATION

    def quiet(self, drain=0):
        """Wait until every stream is idle and every expected frame has arrived."""
        self.release()
        self.flush()
        self.op(S_QUIET, (drain << 32) | len(self.frames))
        self.cfg_outstanding = False

    def wait_cfg(self):
        self.flush()
        self.op(S_WAIT_CFG)
        self.cfg_outstanding = False

    def wait_cell(self, index, word=0):
        self.flush()
        self.op(S_WAIT_CELL, (index << 24) | word)

    def check_pending(self, phy, count):
        self.flush()
        self.op(S_CHECK_PENDING, (phy << 52) | count)

    def hold_output(self):
        """frm_ready low from now on; frames wait at the output and in the queue."""
        self.frm_ready(READY_LOW)
        self.model.set_hold(True)

    def free_output(self, mode=READY_HIGH, period=0, high=0):
        self.frm_ready(mode, period, high)
        self.model.set_hold(False)
        self.collect()

    def reset(self, which, delay_ps=0, length_ns=MIN_RESET_NS):
        """Pulse reset pins; a core reset starts every engine again from here."""
        self.flush()
        self.op(S_RESET, (which << 52) | ((int(length_ns * 10) & 0xFFFFF) << 32) | delay_ps)
        if which & RESET_CORE:
            self.model.reset()
            self.op(S_PHY_MASK, 0x11)
            self.op(S_FLUSH_PHY)
            self.released = len(self.cells)
            for kind, value in enumerate((len(self.cfgin), len(self.cfgout), len(self.frames), len(self.lkp))):
                self.op(S_SEEK, (kind << 52) | value)

    def wait_reset(self):
        self.flush()
        self.op(S_WAIT_RESET)

    def measure(self, on):
        self.flush()
        self.op(S_MEASURE, 1 if on else 0)

    def final(self, add_optional=()):
        """Read STATUS and every counter, then reset the core and read every register again."""
        self.quiet()
        self.reg_read(REG_STATUS)
        self.counters(add_optional)
        self.quiet()
        known = [entry.mac for row in self.model.mac for entry in row if entry.valid][:16]
        opened = [(ctx.vpi, ctx.vci) for ctx in self.model.ctx if ctx.open][:4]
        self.case("reset_values_after_core_reset")
        self.reset(RESET_CORE, 1000, MIN_RESET_NS)
        self.wait_reset()
        for address in range(0, 9):
            self.reg_read(address)
        self.counters()
        if known:
            self.lookup(known)
        for vpi, vci in opened:
            self.add_cell(self.raw_cell(0, vpi, vci, 1))
        self.quiet()
        self.reg_read(COUNTER_BASE + COUNTERS.index("MISS"))
        self.reg_read(REG_STATUS)
        self.quiet()
        self.op(S_END)

    # FULL-RATE STREAMS

    def stream(self, events):
        """Cells back to back with requests made at given cells.

        events holds cells and tuples: ("cfg", [packet words...], [affected
        VCs], cells before), ("lkp", macs, gap) and ("ready", mode, a, b). A
        request is made when the PHY starts the cell after it, and must be
        answered within REPLY_WINDOW cells. The affected VCs have no cell in
        that window or in the given number of cells before it.
        """
        self.flush()
        first = len(self.cells)
        position = first
        plan = []
        for event in events:
            if isinstance(event, Cell):
                self.add_cell(event, process=False)
                position += 1
            else:
                plan.append((position, event))
        self.release()
        for trigger, event in plan:
            if event[0] == "cfg":
                affected = {(vc.vpi, vc.vci) for vc in event[2]}
                before = event[3] if len(event) > 3 and event[3] is not None else BEFORE_WINDOW
                for cell in self.cells[max(first, trigger - before):trigger + reply_window(event[1])]:
                    key = ((cell.header >> 20) & 0xFF, (cell.header >> 4) & 0xFFFF)
                    assert key not in affected, (self.name, trigger, cell.index)
        cursor = first
        last_deadline = first
        for trigger, event in plan:
            while cursor < trigger:
                self.process(self.cells[cursor])
                cursor += 1
            if trigger > len(self.cells) - 1:
                raise ValueError("request after the last cell of a stream")
            self.op(S_WAIT_CELL, trigger << 24)
            if event[0] == "cfg":
                assert trigger >= last_deadline, (self.name, trigger)
                mask4 = event[4] if len(event) > 4 else None
                for words in event[1]:
                    reply = self.model.request(words)
                    self.collect()
                    if mask4 is not None and (words[0] >> 28) == OP_VC_READ:
                        reply[4] = Word(reply[4].value, reply[4].mask & mask4)
                    self.queue_packet(words, reply)
                self.flush()
                window = reply_window(event[1])
                if trigger + window < len(self.cells):
                    self.op(S_WAIT_CELL, (trigger + window) << 24)
                    self.op(S_CHECK_CFG_DONE)
                    self.cfg_outstanding = False
                last_deadline = trigger + window
            elif event[0] == "lkp":
                self.lookup(event[1], event[2], concurrent=True)
                self.flush()
            elif event[0] == "ready":
                self.frm_ready(event[1], event[2], event[3])
        while cursor < len(self.cells):
            self.process(self.cells[cursor])
            cursor += 1

    # OUTPUT FILES

    def write(self):
        self.flush()
        if not self.script or (self.script[-1] >> 56) != S_END:
            self.op(S_END)
        sizes = [len(self.utp), len(self.cfgin), len(self.cfgout), len(self.frames),
                 sum((len(frame.data) + 7) // 8 for frame in self.frames), len(self.lkp),
                 self.watchdog_us]
        header = [(S_SIZES << 56) | (kind << 52) | value for kind, value in enumerate(sizes)]
        for frame in self.frames:
            assert frame.tag is not None and frame.tag < 0xFFFF, (self.name, "frame without its last cell")
        frame_lengths = [(frame.tag << 16) | ((1 if frame.optional else 0) << 15) | len(frame.data)
                         for frame in self.frames]
        beats = []
        for frame in self.frames:
            data = frame.data + bytes(-len(frame.data) % 8)
            for start in range(0, len(data), 8):
                beats.append(int.from_bytes(data[start:start + 8], "big"))
        files = {
            "script": (header + self.script, 16),
            "utp": (self.utp, 6),
            "cfgin": (self.cfgin, 9),
            "cfgout": (self.cfgout, 17),
            "frmlen": (frame_lengths, 8),
            "frmdat": (beats, 16),
            "lkp": (self.lkp, 16),
        }
        for kind, (values, digits) in files.items():
            path = os.path.join(OUT, "%s.%s.hex" % (self.name, kind))
            with open(path, "w") as handle:
                handle.write("// generated by %s\n" % GENERATOR)
                for value in values:
                    handle.write("%0*x\n" % (digits, value))
        return sizes


# TRAFFIC

def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def unicast(rng):
    return (rng.randrange(1 << 48) & ~(1 << 40)) | (0x02 << 40)


def ethernet(rng, length, source=None, destination=None):
    destination = unicast(rng) if destination is None else destination
    source = unicast(rng) if source is None else source
    return (destination.to_bytes(6, "big") + source.to_bytes(6, "big") + rng.choice((b"\x08\x00", b"\x86\xdd", b"\x00\x2e"))
            + random_bytes(rng, length - 14))


def ipv4(rng, length):
    return b"\x45\x00" + length.to_bytes(2, "big") + random_bytes(rng, length - 4)


def sdu_for(rng, vc, form, length, source=None):
    """CPCS-SDU of a given form, with about length bytes of payload."""
    if form == "bridged":
        body = ethernet(rng, max(14, length), source)
        return (LLC_BRIDGED if vc.mode == 0 else b"\0\0") + body
    if form == "bridged_fcs":
        body = ethernet(rng, max(14, length), source) + random_bytes(rng, 4)
        return (LLC_BRIDGED_FCS if vc.mode == 0 else b"\0\0") + body
    if form == "routed":
        body = ipv4(rng, max(20, length))
        return (LLC_ROUTED if vc.mode == 0 else b"") + body
    body = b"\x00\x21" + ipv4(rng, max(20, length - 2))
    return (LLC_PPP if vc.mode == 0 else b"") + body


MODE_FORMS = {0: ("bridged", "bridged_fcs", "routed", "ppp"), 1: ("bridged",), 2: ("bridged_fcs",),
              3: ("routed",), 4: ("ppp",)}


def payload_length(rng, max_cells=32, large=0.15):
    pick = rng.random()
    if pick < 0.4:
        return rng.randrange(20, 30)
    if pick < 1 - large:
        return rng.randrange(40, 300)
    return rng.randrange(300, 48 * max_cells - 40)


def make_vcs(rng, count, used=None, modes=None, phy=0, indices=None):
    used = set() if used is None else used
    vcs = []
    taken = {vc_key for vc_key in used}
    for number in range(count):
        while True:
            vpi = rng.randrange(256)
            vci = rng.randrange(32, 65536)
            if (vpi, vci) not in taken:
                break
        taken.add((vpi, vci))
        if indices is not None:
            index = indices[number]
        else:
            while True:
                index = rng.randrange(256)
                if index not in [vc.index for vc in vcs] and ("index", index) not in used:
                    break
        mode = modes[number % len(modes)] if modes else rng.randrange(5)
        vcs.append(Vc(index, vpi, vci, mode, rng.randrange(1, 65536), unicast(rng), phy))
        used.add((vpi, vci))
        used.add(("index", index))
    return vcs


def same_hash(rng, count, base=None, taken=()):
    """VPI/VCI pairs that share one hash index."""
    base = rng.randrange(512) if base is None else base
    pairs = []
    while len(pairs) < count:
        vpi = rng.randrange(256)
        high = rng.randrange(128)
        vci = ((base ^ high ^ (vpi << 1)) & 0x1FF) | (high << 9)
        if vci in (0, 3, 4) or vci < 32 or (vpi, vci) in pairs or (vpi, vci) in taken:
            continue
        assert vc_hash(vpi, vci) == base
        pairs.append((vpi, vci))
    return base, pairs


class Traffic:
    """Interleaved frames over several VCs, cut into cells in arrival order."""

    def __init__(self, case, vcs, max_cells=32, large=0.15, sources=None):
        self.case = case
        self.rng = case.rng
        self.vcs = vcs
        self.max_cells = max_cells
        self.large = large
        self.pending = {vc.index: [] for vc in vcs}
        self.sources = sources or {}

    def new_frame(self, vc):
        form = self.rng.choice(MODE_FORMS[vc.mode])
        length = payload_length(self.rng, self.max_cells, self.large)
        source = None
        if form.startswith("bridged") and vc.index in self.sources:
            source = self.rng.choice(self.sources[vc.index])
        sdu = sdu_for(self.rng, vc, form, length, source)
        while len(sdu) + 8 > 48 * self.max_cells:
            sdu = sdu[:-48]
        return self.case.frame_cells(vc, sdu, gfc="random")

    def cells(self, count, active=None):
        out = []
        active = self.vcs if active is None else active
        while len(out) < count:
            vc = self.rng.choice(active)
            if not self.pending[vc.index]:
                self.pending[vc.index] = self.new_frame(vc)
            out.append(self.pending[vc.index].pop(0))
        return out

    def finish(self, active=None):
        out = []
        for vc in (self.vcs if active is None else active):
            out.extend(self.pending[vc.index])
            self.pending[vc.index] = []
        return out




# RUNS

RW_REGISTERS = (REG_CTRL, REG_GW_MAC_HI, REG_GW_MAC_LO, REG_MAX_CELLS, REG_REASM_TICK, REG_REASM_TIMEOUT, REG_MAC_AGE)


def start(case, random_start=False, which=RESET_BOTH):
    """Reset at time 0, or after some cycles from a random state at the minimum length."""
    if random_start:
        case.wait(20)
    case.reset(which, 0, MIN_RESET_NS if random_start else 200)
    case.wait_reset()


def sources_for(case, vcs, count=2):
    sources = {}
    for vc in vcs:
        if vc.mode in (0, 1, 2):
            vc.sources = [unicast(case.rng) for _ in range(count)]
            sources[vc.index] = vc.sources
    return sources


def free_rows(case, avoid, count):
    rows = set(avoid)
    macs = []
    while len(macs) < count:
        mac = unicast(case.rng)
        if mac_row(mac) not in rows:
            rows.add(mac_row(mac))
            macs.append(mac)
    return macs


def free_base(case, span=4):
    while True:
        base = case.rng.randrange(512)
        if all(case.model.hash[(base + k) % 512] is None for k in range(span + 2)):
            return base


def one_cell_frame(case, vc, length=None, phy=None):
    length = case.rng.randrange(20, 40) if length is None else length
    form = MODE_FORMS[vc.mode][0]
    sdu = sdu_for(case.rng, vc, form, length)
    if len(sdu) > 40:
        sdu = sdu[:40]
    return case.frame_cells(vc, sdu, phy=phy)


def workload():
    case = Case("workload", 101, 1500)
    rng = case.rng
    start(case)
    case.case("workload_setup")
    case.gw_mac(unicast(rng))
    used = set()
    vcs = make_vcs(rng, 16, used, modes=[0, 0, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 3, 4, 1])
    case.open_all(vcs)
    base = free_base(case)
    _, pairs = same_hash(rng, 4, base, used)
    indices = [index for index in range(256) if ("index", index) not in used]
    rng.shuffle(indices)
    probe_vcs = []
    for number, (vpi, vci) in enumerate(pairs):
        vc = Vc(indices.pop(), vpi, vci, (0, 3, 4, 1)[number], rng.randrange(1, 65536), unicast(rng))
        used.add((vpi, vci))
        probe_vcs.append(vc)
    case.open_all(probe_vcs)
    assert case.model.probes(probe_vcs[3].vpi, probe_vcs[3].vci) == 4
    late = make_vcs(rng, 2, used, modes=[0, 3], indices=[indices.pop(), indices.pop()])
    reopened = Vc(indices.pop(), 0, 0, 4, rng.randrange(1, 65536), unicast(rng))
    closers = [vcs[5], vcs[6]]
    reopened.vpi, reopened.vci = closers[0].vpi, closers[0].vci
    sources = sources_for(case, vcs + probe_vcs + late)
    learned_rows = {mac_row(mac) for macs in sources.values() for mac in macs}
    statics = free_rows(case, learned_rows, 8)
    for number, mac in enumerate(statics[:6]):
        case.mac_write(mac, vcs[number].index, True)
    case.reg_write(REG_MAX_CELLS, 32)
    case.frm_ready(READY_RANDOM, 0, 243)
    case.cfg_ready(READY_RANDOM, 0, 200)
    case.quiet()

    case.case("row5_row8_workload_full_rate")
    traffic = Traffic(case, vcs + probe_vcs + late + [reopened], max_cells=24, large=0.1, sources=sources)
    misses = [unicast(rng) for _ in range(6)]

    def active(position):
        chosen = list(vcs) + list(probe_vcs)
        if position >= 60:
            chosen.append(late[0])
        if position >= 230:
            chosen.append(late[1])
        if position >= 355:
            chosen.append(reopened)
        if 98 <= position < 170 or position >= 325:
            chosen.remove(closers[0])
        if 228 <= position < 300:
            chosen.remove(closers[1])
        return chosen

    lookup_pool = statics[:5] + misses
    plan = {
        40: ("cfg", [late[0].open_words(1)], [late[0]]),
        80: ("cfg", [[header_word(OP_VC_READ, 2, probe_vcs[3].index)], [header_word(OP_REG_READ, 3, 0)],
                     [header_word(OP_REG_READ, 4, REG_CTRL)]], []),
        110: ("cfg", [[header_word(OP_VC_CLOSE, 5, closers[0].index)]], [closers[0]], 12),
        175: ("cfg", [[header_word(OP_MAC_WRITE, 6, 0), (1 << 30) | (vcs[7].index << 16) | (statics[6] >> 32),
                       statics[6] & 0xFFFFFFFF],
                      [header_word(OP_MAC_READ, 7, mac_row(statics[6]))],
                      [header_word(OP_MAC_DELETE, 8, 0), statics[5] >> 32, statics[5] & 0xFFFFFFFF],
                      [header_word(OP_REG_READ, 9, REG_MAX_CELLS)]], []),
        210: ("cfg", [late[1].open_words(10)], [late[1]]),
        240: ("cfg", [[header_word(OP_VC_CLOSE, 11, closers[1].index)]], [closers[1]], 12),
        305: ("cfg", [[header_word(OP_VC_READ, 12, vcs[2].index)], [header_word(OP_REG_READ, 13, REG_GW_MAC_HI)],
                      [header_word(OP_REG_READ, 14, REG_GW_MAC_LO)],
                      [header_word(OP_REG_WRITE, 15, REG_MAX_CELLS), 32],
                      [header_word(OP_REG_WRITE, 16, REG_REASM_TIMEOUT), 1800]], []),
        335: ("cfg", [reopened.open_words(17)], [reopened]),
        370: ("cfg", [[header_word(OP_MAC_READ, 18, (way << 9) | mac_row(mac))] for mac in statics[:3] for way in (0, 1)], []),
    }
    events = []
    for position in range(400):
        if position in plan:
            event = plan[position]
            if position in (80, 305):
                event = event + (None, 0x80000000)
            events.append(event)
        if position % 9 == 4:
            pool = lookup_pool + ([statics[6]] if position > 205 else [])
            events.append(("lkp", [rng.choice(pool) for _ in range(rng.randrange(3, 8))], 255))
        if position in (77, 201, 305):
            vc = rng.choice(vcs[:4])
            events.append(case.raw_cell(0, vc.vpi, vc.vci, 4 + rng.randrange(4)))
        if position in (150, 280):
            events.append(case.raw_cell(0, 0, 0, 0))
        events.append(traffic.cells(1, active(position))[0])
    events.extend(traffic.finish([vc for vc in vcs + probe_vcs + late + [reopened] if vc not in closers]))
    case.measure(True)
    case.stream(events)
    case.measure(False)
    case.quiet()
    case.case("workload_tables")
    for vc in vcs[:4] + probe_vcs[:1]:
        for mac in vc.sources[:1]:
            case.mac_read_address(mac)
    case.final()
    return case

def ready():
    case = Case("ready", 202, 1200)
    rng = case.rng
    start(case)
    case.case("ready_setup")
    case.gw_mac(unicast(rng))
    used = set()
    vcs = make_vcs(rng, 10, used, modes=[0, 1, 2, 3, 4, 0, 3, 4, 1, 0])
    case.open_all(vcs)
    sources = sources_for(case, vcs)
    statics = free_rows(case, {mac_row(m) for ms in sources.values() for m in ms}, 3)
    for mac in statics:
        case.mac_write(mac, vcs[0].index, True)
    case.quiet()

    case.case("row3_random_ready_on_every_outbound_stream")
    case.cfg_ready(READY_RANDOM, 0, 77)
    case.frm_ready(READY_RANDOM, 0, 128)
    traffic = Traffic(case, vcs, large=0.35, sources=sources)
    events = []
    for position in range(150):
        if position % 25 == 3:
            events.append(("cfg", [[header_word(OP_REG_READ, position & 0xFF, address)]
                                   for address in (0, REG_CTRL, REG_MAX_CELLS, REG_REASM_TICK, REG_REASM_TIMEOUT,
                                                   REG_MAC_AGE, REG_GW_MAC_HI)]
                           + [[header_word(OP_VC_READ, position & 0xFF, vcs[position % 10].index)],
                              [header_word(OP_MAC_READ, position & 0xFF, mac_row(statics[position % 3]))],
                              [header_word(OP_MAC_READ, position & 0xFF, 0x200 | mac_row(statics[position % 3]))]],
                           [], None, 0x80000000))
        if position % 10 == 5:
            events.append(("lkp", [rng.choice(statics + [unicast(rng)]) for _ in range(6)], 255))
        events.append(traffic.cells(1)[0])
    case.stream(events)

    case.case("row1_frm_ready_toggles_mid_slot_at_full_rate")
    events = [("ready", READY_PATTERN, 5, 3)]
    for position in range(160):
        if position == 40:
            events.append(("ready", READY_PATTERN, 2, 1))
        if position == 80:
            events.append(("ready", READY_PATTERN, 7, 2))
        if position == 120:
            events.append(("ready", READY_PATTERN, 3, 2))
        events.append(traffic.cells(1)[0])
    events.extend(traffic.finish())
    case.stream(events)
    case.frm_ready(READY_RANDOM, 0, 200)
    case.quiet()
    case.cfg_ready(READY_HIGH)
    case.frm_ready(READY_HIGH)
    case.final()
    return case


def walks():
    case = Case("walks", 212, 1200)
    rng = case.rng
    start(case)
    case.case("walks_setup")
    case.gw_mac(unicast(rng))
    used = set()
    vcs = make_vcs(rng, 8, used, modes=[3, 4, 0, 1, 2, 3, 4, 0])
    case.open_all(vcs)
    sources = sources_for(case, vcs)
    case.quiet()

    # Output stalls fill the output FIFO, so read walks start again at many
    # phases of the cell writes; the stall periods are prime to the cell period.
    case.case("row2_cell_write_ready_as_a_read_walk_starts")
    short = Traffic(case, vcs, large=0.0, sources=sources)
    long = Traffic(case, vcs[:3], large=0.6, sources=sources)
    patterns = [(READY_PATTERN, 600, 200), (READY_PATTERN, 97, 13), (READY_PATTERN, 61, 7),
                (READY_PATTERN, 127, 64), (READY_RANDOM, 0, 128), (READY_PATTERN, 211, 23)]
    events = []
    for position in range(240):
        if position % 40 == 0:
            events.append(("ready",) + patterns[position // 40])
        if position % 3 == 0:
            events.extend(long.cells(1))
        else:
            events.extend(short.cells(1))
    events.extend(short.finish())
    events.extend(long.finish())
    case.stream(events)
    case.frm_ready(READY_HIGH)
    case.quiet()
    case.final()
    return case


def errors():
    case = Case("errors", 303, 1500)
    rng = case.rng
    start(case)
    case.utp_idle_random(True)
    case.case("errors_setup")
    case.gw_mac(unicast(rng))
    used = set()
    vcs = make_vcs(rng, 8, used, modes=[3, 4, 0, 1, 2, 3, 0, 4])
    case.open_all(vcs)
    routed = vcs[0]
    other = vcs[1]
    llc = vcs[2]
    case.quiet()

    case.case("parity_error_at_each_word")
    for word in range(27):
        cell = one_cell_frame(case, routed)[0]
        cell.bad_word = word
        case.add_cell(cell)
        for cell in one_cell_frame(case, other):
            case.add_cell(cell)
    cells = case.frame_cells(routed, sdu_for(rng, routed, "routed", 100))
    cells[1].bad_word = 13
    for cell in cells:
        case.add_cell(cell)
    case.quiet()

    case.case("idle_oam_miss_cells")
    for pti in (0, 1, 4, 7):
        case.add_cell(case.raw_cell(0, 0, 0, pti))
    cells = case.frame_cells(routed, sdu_for(rng, routed, "routed", 120))
    for index, cell in enumerate(cells):
        case.add_cell(cell)
        if index == 0:
            for pti in (4, 5, 6, 7):
                case.add_cell(case.raw_cell(0, routed.vpi, routed.vci, pti))
            case.add_cell(case.raw_cell(0, 5, 3, 0))
            case.add_cell(case.raw_cell(0, 0, 4, 1))
            case.add_cell(case.raw_cell(0, 200, 3, 1))
    _, pairs = same_hash(rng, 2, vc_hash(routed.vpi, routed.vci), used)
    for vpi, vci in pairs:
        case.add_cell(case.raw_cell(0, vpi, vci, 1))
    case.add_cell(case.raw_cell(0, 77, 4000, 4))
    for _ in range(3):
        case.add_cell(case.raw_cell(0, rng.randrange(256), rng.randrange(32, 65536), 1))
    case.send_frame(other, sdu_for(rng, other, "ppp", 200), gfc="random")
    case.quiet()

    case.case("runt_cells")
    for length in (1, 2, 13, 26):
        runt = one_cell_frame(case, routed)[0]
        runt.runt = length
        case.add_cell(runt)
        for cell in one_cell_frame(case, other):
            case.add_cell(cell)
        case.release()
        case.wait_utp(80)
    case.quiet()

    case.case("runts_back_to_back")
    for length in (1, 5, 26):
        runt = one_cell_frame(case, routed)[0]
        runt.runt = length
        case.add_cell(runt)
    bad = one_cell_frame(case, routed)[0]
    bad.runt = 9
    bad.bad_word = 3
    case.add_cell(bad)
    for _ in range(10):
        runt = one_cell_frame(case, other)[0]
        runt.runt = 1
        case.add_cell(runt)
    for cell in one_cell_frames(case, [other, routed], 3):
        case.add_cell(cell)
    cells = one_cell_frames(case, [other], 2)
    cells[0].bad_word = 26
    for cell in cells:
        case.add_cell(cell)
    case.quiet()

    case.case("words_before_the_first_start_of_cell")
    for length in (1, 7):
        fragment = one_cell_frame(case, routed)[0]
        fragment.runt = length
        fragment.fragment = True
        case.add_cell(fragment)
        for cell in one_cell_frames(case, [other], 2):
            case.add_cell(cell)
        case.release()
        case.wait_utp(100)
    case.quiet()

    # A start of cell on the last two words of a window, after a cut cell or
    # after words without one. The PHY drives them in front of the cell that
    # it reported, alone or while PHY 1 holds cells.
    case.case("late_start_of_cell")
    spare = vcs[5]
    for ctrl in (0x13, 0x33):
        if ctrl != 0x13:
            case.set_ctrl(ctrl)
        for length, fragment, bad_word in ((25, False, None), (26, False, None), (25, True, None),
                                           (26, True, None), (26, False, 0), (25, False, 1)):
            if ctrl == 0x13 and bad_word is not None:
                continue
            if ctrl == 0x33:
                for _ in range(3):
                    for cell in one_cell_frame(case, spare, phy=1):
                        case.add_cell(cell)
            lead = one_cell_frame(case, routed)[0]
            lead.runt = length
            lead.fragment = fragment
            lead.lead_in = True
            case.add_cell(lead)
            for cell in one_cell_frame(case, other):
                cell.bad_word = bad_word
                case.add_cell(cell)
            case.release()
            case.wait_utp(200)
    case.set_ctrl(0x13)
    case.quiet()

    case.case("crc_and_length_errors")
    cells = case.frame_cells(routed, sdu_for(rng, routed, "routed", 100))
    cells[1].payload = bytes([cells[1].payload[0] ^ 0x10]) + cells[1].payload[1:]
    for cell in cells:
        case.add_cell(cell)
    pdu = bytearray(aal5_pdu(sdu_for(rng, routed, "routed", 60)))
    pdu[-1] ^= 0x01
    case.send_frame(routed, None, pdu=bytes(pdu))
    for length, cells_wanted in ((0, 1), (10, 2), (100, 1), (30, 3)):
        body = bytearray(random_bytes(rng, 48 * cells_wanted - 8)) + bytes([0, 0]) + length.to_bytes(2, "big")
        pdu = bytes(body) + crc32(bytes(body)).to_bytes(4, "big")
        case.send_frame(routed, None, pdu=pdu)
    case.send_frame(routed, sdu_for(rng, routed, "routed", 40)[:40])
    case.send_frame(routed, sdu_for(rng, routed, "routed", 41)[:41])
    case.quiet()

    case.case("oversize_frames")
    case.reg_write(REG_MAX_CELLS, 4)
    case.wait_cfg()
    for payload in (250, 60, 150, 200, 60):
        case.send_frame(other, sdu_for(rng, other, "ppp", payload))
    case.quiet()
    case.reg_write(REG_MAX_CELLS, 32)
    case.wait_cfg()
    cells = case.frame_cells(other, sdu_for(rng, other, "ppp", 360))
    for cell in cells[:5]:
        case.add_cell(cell)
    case.quiet()
    case.reg_write(REG_MAX_CELLS, 4)
    case.wait_cfg()
    for cell in cells[5:]:
        case.add_cell(cell)
    case.send_frame(other, sdu_for(rng, other, "ppp", 100))
    case.quiet()
    case.reg_write(REG_MAX_CELLS, 32)
    case.wait_cfg()

    case.case("encapsulation_errors_and_edges")
    bad = [bytes.fromhex("AAAA0300000086DD") + random_bytes(rng, 40),
           LLC_BRIDGED + random_bytes(rng, 10),
           LLC_BRIDGED_FCS + random_bytes(rng, 12),
           LLC_ROUTED,
           LLC_PPP,
           bytes.fromhex("AAAA03"),
           bytes.fromhex("FEFE03CE") + random_bytes(rng, 30)]
    for sdu in bad:
        case.send_frame(llc, sdu)
    case.send_frame(llc, LLC_BRIDGED + ethernet(rng, 14))
    case.send_frame(llc, LLC_ROUTED + b"\x45")
    case.send_frame(llc, LLC_PPP + b"\x00")
    case.send_frame(llc, LLC_BRIDGED_FCS + ethernet(rng, 64) + random_bytes(rng, 4))
    bridged = vcs[3]
    fcs = vcs[4]
    case.send_frame(bridged, b"\0\0" + random_bytes(rng, 13))
    case.send_frame(bridged, b"\0\0" + ethernet(rng, 14))
    case.send_frame(bridged, b"\0\0" + ethernet(rng, 1514))
    case.send_frame(fcs, b"\0\0" + random_bytes(rng, 12))
    case.send_frame(fcs, b"\0\0" + ethernet(rng, 60) + random_bytes(rng, 4))
    case.send_frame(routed, ipv4(rng, 46))
    case.send_frame(routed, ipv4(rng, 47))
    case.send_frame(other, b"\x00\x21" + ipv4(rng, 1526))
    case.send_frame(routed, ipv4(rng, 48 * 33 - 8))
    case.send_frame(routed, ipv4(rng, 100))
    case.quiet()

    case.case("descriptor_queue_full")
    case.hold_output()
    for _ in range(20):
        for cell in one_cell_frame(case, routed):
            case.add_cell(cell)
    case.quiet()
    case.reg_read(REG_STATUS, mask=0xFC00FFFF)
    case.wait_cfg()
    case.free_output()
    case.quiet()

    case.case("phy_polling_and_mask")
    case.set_ctrl(0xF3)
    phy_vcs = []
    for phy in (1, 2, 3):
        more = make_vcs(rng, 2, used, modes=[3, 4], phy=phy)
        phy_vcs.extend(more)
        case.open_all(more)
    case.wait_cfg()
    for round_number in range(6):
        for vc in [routed] + phy_vcs:
            case.send_frame(vc, sdu_for(rng, vc, MODE_FORMS[vc.mode][0], rng.randrange(20, 200)))
    case.quiet()
    case.set_ctrl(0xB3)
    count = 0
    for vc in (phy_vcs[2], phy_vcs[3]):
        for cell in one_cell_frame(case, vc):
            case.add_cell(cell)
            count += 1
    for cell in one_cell_frame(case, routed):
        case.add_cell(cell)
    case.release()
    case.wait_utp(300)
    case.check_pending(2, count)
    case.set_ctrl(0xF3)
    case.quiet()

    case.case("phy_zero_disabled")
    case.set_ctrl(0xE3)
    count = 0
    for cell in one_cell_frames(case, [routed], 2):
        case.add_cell(cell)
        count += 1
    for cell in one_cell_frames(case, [phy_vcs[0], phy_vcs[4]], 4):
        case.add_cell(cell)
    case.release()
    case.wait_utp(400)
    case.check_pending(0, count)
    case.check_pending(1, 0)
    case.set_ctrl(0xF3)
    case.quiet()

    case.case("phy_hand_over_in_turn")
    backlog = []
    for vc in (phy_vcs[0], phy_vcs[1], phy_vcs[2], phy_vcs[4]):
        backlog.extend(one_cell_frames(case, [vc], 3))
    for cell in backlog:
        case.add_cell(cell)
    case.release()
    case.wait_cell(backlog[-2].index)
    for number in range(10):
        for cell in one_cell_frames(case, [routed], 1):
            case.add_cell(cell)
        if number == 4:
            for cell in one_cell_frames(case, [phy_vcs[3]], 3):
                case.add_cell(cell)
        case.release()
        case.wait_utp(41)
    case.quiet()

    case.case("rx_disabled")
    case.set_ctrl(0xF2)
    case.reg_write(REG_CNT_CLEAR, 0)
    case.reg_read(REG_CTRL)
    case.wait_cfg()
    count = 0
    for vc in (routed, phy_vcs[0]):
        for cell in one_cell_frame(case, vc):
            case.add_cell(cell)
            count += 1
    case.release()
    case.wait_utp(300)
    case.check_pending(0, 1)
    case.check_pending(1, 1)
    case.set_ctrl(0xF3)
    case.quiet()
    case.set_ctrl(0x13)
    case.final()
    return case


def fill_buffer(case, silent):
    """Sixteen VCs get 31 cells and a seventeenth 16, none of them a last cell."""
    for round_number in range(31):
        for vc in silent[:16]:
            case.add_cell(case.raw_cell(0, vc.vpi, vc.vci, 0))
        if round_number >= 15:
            case.add_cell(case.raw_cell(0, silent[16].vpi, silent[16].vci, 0))
    assert case.model.free == 0


def buffer():
    case = Case("buffer", 404, 3500)
    rng = case.rng
    start(case)
    case.case("buffer_setup")
    used = set()
    vcs = make_vcs(rng, 20, used, modes=[3])
    llc = make_vcs(rng, 1, used, modes=[0])[0]
    case.open_all(vcs + [llc])
    case.reg_write(REG_REASM_TICK, 64)
    case.reg_write(REG_REASM_TIMEOUT, 60)
    case.quiet()

    # Every way of dropping a frame hands its slots back; the fill below
    # then finds exactly 512.
    case.case("every_drop_returns_its_slots")
    cells = case.frame_cells(vcs[0], sdu_for(rng, vcs[0], "routed", 200))
    cells[2].payload = bytes([cells[2].payload[0] ^ 0x80]) + cells[2].payload[1:]
    for cell in cells:
        case.add_cell(cell)
    body = random_bytes(rng, 3 * 48 - 8) + bytes([0, 0]) + (200).to_bytes(2, "big")
    case.send_frame(vcs[1], None, pdu=body + crc32(body).to_bytes(4, "big"))
    case.send_frame(llc, bytes.fromhex("AAAA0300000086DD") + random_bytes(rng, 120))
    case.quiet()
    case.reg_write(REG_MAX_CELLS, 4)
    case.wait_cfg()
    case.send_frame(vcs[2], sdu_for(rng, vcs[2], "routed", 280))
    case.quiet()
    case.reg_write(REG_MAX_CELLS, 32)
    cells = case.frame_cells(vcs[19], sdu_for(rng, vcs[19], "routed", 320))
    for cell in cells[:5]:
        case.add_cell(cell)
    case.quiet()
    case.vc_close(vcs[19])
    case.vc_open(vcs[19])
    case.wait_cfg()
    case.hold_output()
    for vc in (vcs[18], vcs[3], vcs[18], vcs[18], vcs[3]):
        case.send_frame(vc, sdu_for(rng, vc, "routed", 130))
    case.quiet()
    case.vc_close(vcs[18])
    case.wait(1000)
    case.free_output()
    case.quiet()
    case.vc_open(vcs[18])
    case.wait_cfg()
    case.hold_output()
    for number in range(19):
        case.send_frame(vcs[4 + number % 8], sdu_for(rng, vcs[4], "routed", 60))
    case.quiet()
    case.free_output()
    case.quiet()
    for cell in case.frame_cells(vcs[12], sdu_for(rng, vcs[12], "routed", 150))[:3]:
        case.add_cell(cell)
    case.quiet()
    case.wait(6000)
    case.model.timeout_all()
    case.reg_read(REG_STATUS)
    case.counters()
    case.wait_cfg()

    # The free list has moved on; after a core reset all 512 slots must be
    # found again from the start.
    case.case("core_reset_before_the_fill")
    case.reset(RESET_CORE, 4321, MIN_RESET_NS)
    case.wait_reset()
    case.open_all(vcs + [llc])
    case.reg_write(REG_REASM_TICK, 64)
    case.reg_write(REG_REASM_TIMEOUT, 60)
    case.quiet()

    case.case("buffer_filled_by_seventeen_open_frames")
    silent = vcs[:17]
    fill_buffer(case, silent)
    case.quiet()
    case.reg_read(REG_STATUS)
    case.wait_cfg()

    case.case("buffer_full_drops")
    probe = vcs[17]
    for cell in one_cell_frame(case, probe):
        case.add_cell(cell)
    case.add_cell(case.raw_cell(0, silent[0].vpi, silent[0].vci, 0))
    for cell in one_cell_frame(case, probe):
        case.add_cell(cell)
    case.add_cell(case.raw_cell(0, silent[0].vpi, silent[0].vci, 0))
    case.add_cell(case.raw_cell(0, silent[0].vpi, silent[0].vci, 1))
    for cell in one_cell_frame(case, silent[0]):
        case.add_cell(cell)
    case.quiet()
    case.reg_read(REG_STATUS)
    case.wait_cfg()

    case.case("timeout_frees_silent_vcs")
    case.wait(6000)
    case.model.timeout_all()
    case.reg_read(REG_STATUS)
    case.reg_read(COUNTER_BASE + COUNTERS.index("TIMEOUT"))
    case.wait_cfg()
    recover = Traffic(case, [silent[1], silent[2], vcs[17], vcs[18], vcs[19]], large=0.3)
    for cell in recover.cells(60) + recover.finish():
        case.add_cell(cell)
    case.quiet()

    case.case("buffer_filled_again_after_the_timeouts")
    fill_buffer(case, vcs[3:20])
    case.quiet()
    case.reg_read(REG_STATUS)
    case.wait_cfg()
    for cell in one_cell_frame(case, vcs[0]):
        case.add_cell(cell)
    case.quiet()
    case.wait(6000)
    case.model.timeout_all()
    case.reg_read(REG_STATUS)
    case.wait_cfg()

    # With REASM_TICK at least one scan long, a silent frame is dropped more
    # than REASM_TIMEOUT ticks and at most one tick more after its last cell.
    # The reads come about 1.9 and 5.2 ticks after it, to leave room for
    # the tick phase and the scan.
    case.case("timeout_within_one_tick")
    case.reg_write(REG_REASM_TICK, 1536)
    case.reg_write(REG_REASM_TIMEOUT, 3)
    case.wait_cfg()
    cells = case.frame_cells(vcs[5], sdu_for(rng, vcs[5], "routed", 150))
    for cell in cells[:3]:
        case.add_cell(cell)
    case.quiet()
    case.wait(2440)
    case.reg_read(REG_STATUS)
    case.wait_cfg()
    case.wait(5040)
    case.model.timeout_all()
    case.reg_read(REG_STATUS)
    case.reg_read(COUNTER_BASE + COUNTERS.index("TIMEOUT"))
    case.wait_cfg()

    case.case("timeout_off")
    case.reg_write(REG_REASM_TIMEOUT, 0)
    case.wait_cfg()
    cells = case.frame_cells(vcs[4], sdu_for(rng, vcs[4], "routed", 150))
    for cell in cells[:-1]:
        case.add_cell(cell)
    case.quiet()
    case.wait(6000)
    case.add_cell(cells[-1])
    case.quiet()

    # A frame that fails its checks takes the last free slot while the
    # output hands back the slots of a frame that it has just read, so the
    # two chain returns meet with the buffer full. The output is released
    # at a later point in each trial to sweep the meeting across the cycles
    # of the check. Every frame held open around it must come out whole.
    case.case("chain_returns_meet_with_the_buffer_full")
    held_vc = vcs[0]
    bad_vc = vcs[1]
    open_vcs = vcs[2:20]
    case.hold_output()
    for _ in range(17):
        case.send_frame(held_vc, sdu_for(rng, held_vc, "routed", 460))
    case.quiet()
    open_cells = [case.frame_cells(vc, sdu_for(rng, vc, "routed", 1400)) for vc in open_vcs]
    body = [frame[index] for index in range(29) for frame in open_cells]
    lasts = [frame[29] for frame in open_cells]
    assert all(len(frame) == 30 for frame in open_cells)

    def bad_cell():
        pdu = bytearray(aal5_pdu(sdu_for(rng, bad_vc, "routed", 30)))
        pdu[-1] ^= 0x01
        return case.frame_cells(bad_vc, None, pdu=bytes(pdu))[0]

    sent = 0
    while case.model.free > 1:
        case.add_cell(body[sent])
        sent += 1
    case.quiet()
    for trial in range(16):
        last = case.add_cell(bad_cell())
        case.release()
        case.wait_cell(last, 0)
        case.wait(36 + trial)
        held = case.model.at_output
        case.frm_ready(READY_BEATS, 0, (len(held.out) + 7) // 8)
        case.model.send(held)
        case.model.at_output = None
        case.model.advance_output()
        case.collect()
        case.quiet()
        case.add_cell(bad_cell())
        while case.model.free > 1:
            case.add_cell(body[sent])
            sent += 1
        case.quiet()
    case.free_output()
    case.quiet()
    for cell in body[sent:] + lasts:
        case.add_cell(cell)
        case.quiet()
    case.final()
    return case


def config():
    case = Case("config", 505, 3500)
    rng = case.rng
    start(case)
    case.cfg_gaps(30)

    case.case("register_reset_values")
    for address in list(range(0, 9)) + list(range(COUNTER_BASE, COUNTER_BASE + 16)):
        case.reg_read(address)
    case.wait_cfg()

    case.case("register_write_and_read")
    for address, value in ((REG_CTRL, 0xFFFFFFFF), (REG_GW_MAC_HI, 0xFFFFFFFF), (REG_GW_MAC_LO, 0x12345678),
                           (REG_MAX_CELLS, 1), (REG_MAX_CELLS, 0), (REG_MAX_CELLS, 33), (REG_MAX_CELLS, 63),
                           (REG_MAX_CELLS, 0xFFFFFF45), (REG_MAX_CELLS, 0x40),
                           (REG_REASM_TICK, 63), (REG_REASM_TICK, 64), (REG_REASM_TICK, 0x10020),
                           (REG_REASM_TICK, 0xABC12345), (REG_REASM_TIMEOUT, 0xFFFFFFFF),
                           (REG_MAC_AGE, 0xFFFFFFFF), (REG_MAC_AGE, 0x00ABCDEF)):
        if address == REG_CTRL:
            case.set_ctrl(value)
        else:
            case.reg_write(address, value)
        for register in RW_REGISTERS:
            case.reg_read(register)
    case.reg_read(REG_CNT_CLEAR)
    for address in (0x00, REG_STATUS, COUNTER_BASE, COUNTER_BASE + 15, 0x09, 0x0E, 0x20, 0x7FFF, 0xFFFF, REG_CNT_CLEAR):
        case.reg_write(address, 0xA5A5A5A5)
        case.reg_read(address)
        for register in RW_REGISTERS:
            case.reg_read(register)
    case.set_ctrl(0x13)
    for address, value in ((REG_MAX_CELLS, 32), (REG_REASM_TICK, 0xFFFF),
                           (REG_REASM_TIMEOUT, 1800), (REG_MAC_AGE, 0xFFFFFF), (REG_GW_MAC_HI, 0)):
        case.reg_write(address, value)
    for address in range(0, 9):
        case.reg_read(address)
    case.wait_cfg()

    case.case("packet_format_errors")
    bad = [[header_word(OP_REG_READ, 1, 0), 0],
           [header_word(OP_REG_WRITE, 2, REG_GW_MAC_HI)],
           [header_word(OP_REG_WRITE, 3, REG_GW_MAC_HI), 0x1234, 0x5678],
           [header_word(OP_VC_OPEN, 4, 9), (1 << 24) | (100 << 8), 0],
           [header_word(OP_VC_OPEN, 5, 9), (1 << 24) | (100 << 8), 0, 0, 0],
           [header_word(OP_VC_CLOSE, 6, 9), 0],
           [header_word(OP_VC_READ, 7, 9), 0],
           [header_word(OP_MAC_READ, 8, 0), 0],
           [header_word(OP_MAC_WRITE, 9, 0), 0x1234],
           [header_word(OP_MAC_DELETE, 10, 0), 0x1234, 0x5678, 0],
           [header_word(OP_MAC_FLUSH, 11, 0), 0],
           [header_word(0, 12, 0)],
           [header_word(10, 13, 1), 5],
           [header_word(15, 14, 2)],
           [header_word(OP_VC_OPEN, 16, 9)] + [0x01006400] * 9,
           [header_word(OP_REG_WRITE, 17, REG_GW_MAC_LO)] + [0x1234] * 12]
    for words in bad:
        case.request(words)
    case.reg_read(REG_GW_MAC_HI)
    case.request([header_word(OP_VC_READ, 15, 9)])
    case.wait_cfg()

    case.case("vc_open_close_status")
    gw = unicast(rng)
    case.gw_mac(gw)
    used = set()
    vcs = make_vcs(rng, 6, used, modes=[3, 4, 0, 3, 1, 2])
    target = vcs[0]
    for vci in (0, 3, 4):
        case.request([header_word(OP_VC_OPEN, case.next_tag(), 20), (7 << 24) | (vci << 8) | 3, 0, 0])
    for mode in (5, 6, 7):
        case.request([header_word(OP_VC_OPEN, case.next_tag(), 20), (7 << 24) | (1000 << 8) | mode, 0, 0])
    case.request([header_word(OP_VC_OPEN, case.next_tag(), 256), (7 << 24) | (1000 << 8) | 3, 0, 0])
    case.open_all(vcs)
    case.request([header_word(OP_VC_OPEN, case.next_tag(), target.index), (9 << 24) | (999 << 8) | 3, 0, 0])
    spare = [index for index in range(256) if ("index", index) not in used]
    case.request([header_word(OP_VC_OPEN, case.next_tag(), spare[0]), (target.vpi << 24) | (target.vci << 8) | 4, 0, 0])
    case.vc_close(spare[0])
    case.vc_close(300)
    case.vc_read(spare[0])
    case.vc_read(256)
    for vc in vcs:
        case.vc_read(vc)
    for vc in (vcs[0], vcs[3], vcs[0], vcs[5], vcs[5], vcs[1]):
        case.vc_read(vc)
    case.wait_cfg()
    for vc in vcs:
        case.send_frame(vc, sdu_for(rng, vc, MODE_FORMS[vc.mode][0], rng.randrange(20, 300)))
    case.quiet()
    departed = Vc(spare[18], 33, 3333, 4, 0xBEEF, 0x0211_2233_4455)
    used.add((33, 3333))
    case.vc_open(departed)
    case.vc_read(departed)
    case.vc_close(departed)
    case.vc_read(departed)
    case.vc_read(vcs[2])
    case.vc_read(departed)
    case.wait_cfg()

    case.case("vc_index_and_address_edges")
    edges = [Vc(0, 0, 32, 3, 1, unicast(rng)), Vc(255, 255, 65535, 4, 65535, unicast(rng)),
             Vc(spare[20], 0, 65535, 3, 2, unicast(rng)), Vc(spare[21], 255, 5, 3, 3, unicast(rng))]
    for vc in edges:
        used.add((vc.vpi, vc.vci))
    used.update({("index", 0), ("index", 255)})
    case.open_all(edges)
    case.wait_cfg()
    for vc in edges:
        case.vc_read(vc)
        case.send_frame(vc, sdu_for(rng, vc, MODE_FORMS[vc.mode][0], 100))
    case.quiet()
    wrap = []
    for number, (vpi, vci) in enumerate(same_hash(rng, 5, 510, used)[1]):
        wrap.append(Vc(spare[22 + number], vpi, vci, 3, rng.randrange(1, 65536), unicast(rng)))
        used.add((vpi, vci))
    for vc in wrap[:4]:
        assert (case.vc_open(vc)[0].value >> 24) & 0xF == 0
    assert (case.vc_open(wrap[4])[0].value >> 24) & 0xF == 3
    case.vc_close(wrap[1])
    case.wait_cfg()
    events = []
    for vc in wrap:
        events.extend(one_cell_frame(case, vc))
    case.stream(events)
    case.quiet()
    for vc in edges + wrap:
        case.vc_close(vc)
    case.wait_cfg()

    case.case("row5_four_vcs_on_one_index")
    base = free_base(case, 6)
    _, pairs = same_hash(rng, 5, base, used)
    probes = []
    for number, (vpi, vci) in enumerate(pairs):
        probes.append(Vc(spare[1 + number], vpi, vci, 3, rng.randrange(1, 65536), unicast(rng)))
        used.add((vpi, vci))
    case.open_all(probes[:4])
    reply = case.vc_open(probes[4])
    assert (reply[0].value >> 24) & 0xF == 3
    _, next_pairs = same_hash(rng, 1, (base + 1) % 512, used)
    neighbour = Vc(spare[6], next_pairs[0][0], next_pairs[0][1], 4, rng.randrange(1, 65536), unicast(rng))
    used.add(next_pairs[0])
    case.open_all([neighbour])
    assert case.model.probes(neighbour.vpi, neighbour.vci) == 4
    case.wait_cfg()
    events = []
    group = probes[:4] + [neighbour]
    for round_number in range(12):
        for vc in group + [vcs[0]]:
            events.extend(one_cell_frame(case, vc))
    case.stream(events)
    case.quiet()

    case.case("probe_past_empty_place")
    case.vc_close(probes[1])
    case.wait_cfg()
    events = []
    for vc in (probes[0], probes[1], probes[2], probes[3], neighbour):
        events.extend(one_cell_frame(case, vc))
    case.stream(events)
    case.quiet()
    case.vc_open(probes[4])
    case.vc_open(probes[1])
    case.wait_cfg()
    case.vc_close(probes[4])
    case.vc_open(probes[1])
    case.wait_cfg()
    events = []
    for vc in (probes[0], probes[1], probes[2], probes[3], probes[4], neighbour):
        events.extend(one_cell_frame(case, vc))
    case.stream(events)
    case.quiet()

    case.case("shared_index_remove_and_readd")
    base = free_base(case, 3)
    _, pairs = same_hash(rng, 2, base, used)
    first = Vc(spare[7], pairs[0][0], pairs[0][1], 3, rng.randrange(1, 65536), unicast(rng))
    second = Vc(spare[8], pairs[1][0], pairs[1][1], 3, rng.randrange(1, 65536), unicast(rng))
    used.update(pairs)
    case.open_all([first, second])
    case.vc_close(first)
    case.wait_cfg()
    events = one_cell_frame(case, first) + one_cell_frame(case, second)
    case.stream(events)
    case.quiet()
    case.vc_open(first)
    twin = Vc(spare[9], first.vpi, first.vci, 3, 1, 1)
    case.vc_open(twin)
    twin_second = Vc(spare[9], second.vpi, second.vci, 3, 1, 1)
    case.vc_open(twin_second)
    case.vc_close(twin)
    case.wait_cfg()
    events = one_cell_frame(case, first) + one_cell_frame(case, second)
    case.stream(events)
    case.quiet()

    case.case("row4_open_and_close_mid_frame_at_full_rate")
    late = make_vcs(rng, 1, used, modes=[3], indices=[spare[10]])[0]
    leaving = vcs[1]
    busy = vcs[3]
    filler = Traffic(case, [vcs[0], vcs[2], vcs[4], vcs[5]], large=0.2)
    late_cells = case.frame_cells(late, sdu_for(rng, late, "routed", 260))
    leaving_cells = case.frame_cells(leaving, sdu_for(rng, leaving, "ppp", 260))
    busy_cells = case.frame_cells(busy, sdu_for(rng, busy, "bridged", 1200))
    events = []
    for position in range(140):
        if position == 30:
            events.append(("cfg", [late.open_words(case.next_tag())], [late]))
        if position == 60:
            events.append(("cfg", [[header_word(OP_VC_CLOSE, case.next_tag(), leaving.index)]], [leaving], 10))
        if position == 125:
            events.append(("cfg", [[header_word(OP_VC_READ, case.next_tag(), busy.index)]], [], None, 0x80000000))
        if position in (5, 12, 18) or position in (55, 64, 70):
            events.append(late_cells.pop(0))
        elif position in (20, 27, 40, 49, 130):
            events.append(leaving_cells.pop(0))
        elif position % 4 == 1 and busy_cells and position < 130:
            events.append(busy_cells.pop(0))
        else:
            events.extend(filler.cells(1))
    events.extend(late_cells + leaving_cells + busy_cells + filler.finish())
    events.extend(case.frame_cells(late, sdu_for(rng, late, "routed", 90)))
    case.stream(events)
    case.quiet()
    busy_frame = case.frame_cells(busy, sdu_for(rng, busy, "bridged", 300))
    for cell in busy_frame[:3]:
        case.add_cell(cell)
    case.quiet()
    case.vc_read(busy)
    case.wait_cfg()
    for cell in busy_frame[3:]:
        case.add_cell(cell)
    case.quiet()
    case.vc_read(busy)

    # Closes and opens of one VC land among its own cells at full rate, so
    # which of its frames survive depends on the cell gap that each change
    # takes. Its frames are optional and the counters are read before and
    # cleared after; no slot may leak and the other VCs must not notice.
    case.case("row4_changes_meeting_cells_of_their_vc")
    case.counters()
    case.wait_cfg()
    target = make_vcs(rng, 1, used, modes=[3], indices=[spare[17]])[0]
    case.vc_open(target)
    case.wait_cfg()
    bystanders = [vcs[0], vcs[4], vcs[5]]
    first = len(case.cells)
    target_frames = [case.frame_cells(target, sdu_for(rng, target, "routed", rng.randrange(20, 200)))
                     for _ in range(40)]
    others = Traffic(case, bystanders, large=0.1)
    for position in range(260):
        if position % 2 == 0 and target_frames:
            cell = target_frames[0].pop(0)
            if not target_frames[0]:
                target_frames.pop(0)
        else:
            cell = others.cells(1)[0]
        case.add_cell(cell, process=False)
    for cell in others.finish():
        case.add_cell(cell, process=False)
    case.release()
    for trigger in (60, 170):
        case.wait_cell(first + trigger)
        case.request([header_word(OP_VC_CLOSE, case.next_tag(), target.index)])
        case.request(target.open_words(case.next_tag()))
        case.vc_read(target, mask4=0x80000000)
        case.flush()
    case.wait_cfg()
    shadow = copy.deepcopy(case.model)
    for cell in case.cells[first:]:
        if (cell.header >> 4) & 0xFFFF == target.vci and (cell.header >> 20) & 0xFF == target.vpi:
            shadow.cell(cell.header, cell.payload, tag=cell.index)
            for frame in shadow.take_frames():
                frame.optional = True
                case.frames.append(frame)
        else:
            case.process(cell)
    case.quiet()
    case.reg_read(REG_STATUS)
    case.vc_close(target)
    case.reg_write(REG_CNT_CLEAR, 0)
    case.wait_cfg()

    # Context reads back to back while every cell of a four-probe group and
    # its neighbour goes through the same sequencer.
    case.case("row4_row5_context_reads_at_full_rate")
    group = [probes[0], probes[1], probes[2], probes[3], neighbour, vcs[0]]
    spare_vcs = make_vcs(rng, 6, used, modes=[3], indices=spare[11:17])
    burst = Traffic(case, group, large=0.1)
    events = []
    for position in range(220):
        if position % 22 == 0 and position < 200:
            packets = [[header_word(OP_VC_READ, case.next_tag(), vc.index)] for vc in group]
            target = spare_vcs[(position // 22) % 6]
            opened = case.model.ctx[target.index].open
            packets.append(target.open_words(case.next_tag()) if not opened
                           else [header_word(OP_VC_READ, case.next_tag(), target.index)])
            events.append(("cfg", packets, [target], None, 0x80000000))
        events.extend(burst.cells(1))
    events.extend(burst.finish())
    case.measure(True)
    case.stream(events)
    case.measure(False)
    case.quiet()

    case.case("close_with_queued_frames")
    owner = vcs[2]
    owner_source = unicast(rng)
    keep = vcs[0]
    case.hold_output()
    case.send_frame(owner, LLC_BRIDGED + ethernet(rng, 100, owner_source))
    case.send_frame(keep, sdu_for(rng, keep, "routed", 80))
    case.send_frame(owner, LLC_BRIDGED + ethernet(rng, 300, owner_source))
    case.send_frame(owner, sdu_for(rng, owner, "routed", 60))
    case.send_frame(keep, sdu_for(rng, keep, "routed", 500))
    case.quiet()
    case.vc_close(owner)
    case.wait(5000)
    case.op(S_CHECK_CFG_BUSY)
    case.free_output()
    case.quiet()
    case.lookup([owner_source])
    case.mac_read_address(owner_source)
    successor = Vc(owner.index, owner.vpi ^ 0x55, owner.vci, 3, rng.randrange(1, 65536), unicast(rng))
    assert case.model.vc_lookup(successor.vpi, successor.vci) is None
    case.vc_open(successor)
    case.wait_cfg()
    case.send_frame(successor, sdu_for(rng, successor, "routed", 70))
    case.send_frame(owner, LLC_BRIDGED + ethernet(rng, 100, owner_source))
    case.quiet()
    case.lookup([owner_source])
    case.quiet()

    # The closing VC's frame has given 5 of its beats when frm_ready stops;
    # it must still end whole before the reply.
    case.case("close_while_its_frame_is_part_way_out")
    halfway = vcs[0]
    case.frm_ready(READY_BEATS, 0, 5)
    case.model.set_hold(True)
    case.send_frame(halfway, sdu_for(rng, halfway, "routed", 600))
    case.send_frame(vcs[4], sdu_for(rng, vcs[4], MODE_FORMS[vcs[4].mode][0], 100))
    case.send_frame(halfway, sdu_for(rng, halfway, "routed", 100))
    case.quiet()
    case.vc_close(halfway)
    case.wait(5000)
    case.op(S_CHECK_CFG_BUSY)
    case.free_output()
    case.quiet()
    case.vc_open(halfway)
    case.wait_cfg()
    case.send_frame(halfway, sdu_for(rng, halfway, "routed", 100))
    case.quiet()

    case.case("close_with_every_descriptor_in_use")
    closing = vcs[3]
    others = [vcs[0], vcs[4], vcs[5]]
    case.hold_output()
    for position in range(17):
        vc = closing if position in (1, 5, 9, 14, 15, 16) else others[position % 3]
        form = MODE_FORMS[vc.mode][0]
        case.send_frame(vc, sdu_for(rng, vc, form, rng.randrange(20, 120)))
    case.quiet()
    case.reg_read(REG_STATUS, mask=0xFC00FFFF)
    case.vc_close(closing)
    case.wait(1000)
    case.op(S_CHECK_CFG_BUSY)
    case.free_output()
    case.quiet()
    case.reg_read(REG_STATUS)
    case.vc_open(closing)
    case.wait_cfg()
    case.send_frame(closing, sdu_for(rng, closing, "routed", 100))
    case.quiet()

    # The output takes the head of the queue after the queued frames of the
    # closing VC were written, in two rounds one descriptor apart, so that
    # every descriptor holds one of them when a frame leaves before the close.
    case.case("close_after_a_frame_leaves_the_queue")
    for _ in range(2):
        case.hold_output()
        for vc in [keep, keep] + [closing] * 15:
            form = MODE_FORMS[vc.mode][0]
            case.send_frame(vc, sdu_for(rng, vc, form, rng.randrange(20, 40)))
        case.quiet()
        held = case.model.at_output
        case.frm_ready(READY_BEATS, 0, (len(held.out) + 7) // 8)
        case.model.send(held)
        case.model.at_output = None
        case.model.advance_output()
        case.collect()
        case.quiet()
        case.wait(200)
        case.vc_close(closing)
        case.wait(1000)
        case.free_output()
        case.quiet()
        case.vc_open(closing)
        case.wait_cfg()

    # The closing index and eight others that differ from it in one bit each.
    # Each round fills every descriptor: first with frames of the closing VC,
    # which must all go, then with frames of its neighbours, which must all
    # stay.
    for closing_index in neighbour_centres(used, case.model):
        case.case("close_among_neighbouring_indices")
        neighbours = [closing_index ^ (1 << bit) for bit in range(8)]
        group = make_vcs(rng, 9, used, modes=[3], indices=[closing_index] + neighbours)
        for vc in group:
            while not any(case.model.hash[(vc_hash(vc.vpi, vc.vci) + probe) % 512] is None for probe in range(4)):
                vc.vci = rng.randrange(32, 65536)
            used.add((vc.vpi, vc.vci))
        case.open_all(group)
        case.wait_cfg()
        for queued in ([group[0]] * 16, [group[1 + position % 8] for position in range(16)]):
            case.hold_output()
            for vc in [group[1]] + queued:
                case.send_frame(vc, sdu_for(rng, vc, "routed", rng.randrange(20, 40)))
            case.quiet()
            case.vc_close(group[0])
            case.wait(1000)
            case.free_output()
            case.quiet()
            case.vc_open(group[0])
            case.wait_cfg()
        for vc in group:
            case.vc_close(vc)
        case.wait_cfg()

    case.case("mac_table_operations")
    row_macs = []
    row = rng.randrange(512)
    while len(row_macs) < 4:
        mac = unicast(rng)
        mac = (mac & ~0x1FF) | ((mac_row(mac) ^ row ^ (mac & 0x1FF)) & 0x1FF)
        if mac_row(mac) == row and mac not in row_macs:
            row_macs.append(mac)
    case.mac_write(row_macs[0], 17, False)
    case.mac_write(row_macs[1], 18, False)
    case.mac_read(0, row)
    case.mac_read(1, row)
    case.mac_write(row_macs[2], 19, False)
    case.mac_read(0, row)
    case.mac_write(row_macs[2], 20, True)
    case.mac_write(row_macs[1], 21, True)
    case.mac_write(row_macs[3], 22, True)
    case.mac_write(row_macs[0], 23, False)
    case.mac_read(0, row)
    case.mac_read(1, row)
    case.mac_delete(row_macs[0])
    case.mac_delete(row_macs[2])
    case.mac_read(0, row)
    case.mac_write(row_macs[0], 24, False)
    case.mac_write(row_macs[3], 25, False)
    case.mac_flush()
    case.mac_read(0, row)
    case.mac_read(1, row)
    case.request([header_word(OP_MAC_READ, case.next_tag(), 1024)])
    case.request([header_word(OP_MAC_READ, case.next_tag(), 0xFFFF)])
    case.wait_cfg()
    case.lookup(row_macs)
    case.quiet()

    case.case("static_row_full_learning")
    bridged = vcs[4]
    full_row = []
    row = rng.randrange(512)
    while len(full_row) < 3:
        mac = unicast(rng)
        mac = (mac & ~0x1FF) | ((mac_row(mac) ^ row ^ (mac & 0x1FF)) & 0x1FF)
        if mac_row(mac) == row and mac not in full_row:
            full_row.append(mac)
    case.mac_write(full_row[0], 30, True)
    case.mac_write(full_row[1], 31, True)
    case.mac_write(full_row[2], 32, True)
    case.mac_write(full_row[2], 32, False)
    case.wait_cfg()
    case.send_frame(bridged, b"\0\0" + ethernet(rng, 80, full_row[2]))
    case.quiet()
    case.lookup(full_row)
    case.quiet()

    case.case("learning_disabled")
    source = unicast(rng)
    case.reg_write(REG_CTRL, 0x11)
    case.wait_cfg()
    case.send_frame(bridged, b"\0\0" + ethernet(rng, 80, source))
    case.quiet()
    case.lookup([source])
    case.reg_write(REG_CTRL, 0x13)
    case.wait_cfg()
    case.send_frame(bridged, b"\0\0" + ethernet(rng, 80, source))
    case.quiet()
    case.lookup([source])
    case.quiet()

    case.case("gateway_mac_change")
    case.send_frame(vcs[0], sdu_for(rng, vcs[0], "routed", 50))
    case.quiet()
    case.gw_mac(unicast(rng))
    case.wait_cfg()
    case.send_frame(vcs[0], sdu_for(rng, vcs[0], "routed", 50))
    case.send_frame(vcs[4], sdu_for(rng, vcs[4], "bridged", 50))
    case.quiet()

    case.case("counter_clear")
    case.counters()
    case.reg_write(REG_CNT_CLEAR, 0)
    case.counters()
    case.send_frame(vcs[0], sdu_for(rng, vcs[0], "routed", 500))
    case.add_cell(case.raw_cell(0, 0, 0, 0))
    case.final()
    return case


def neighbour_centres(used, model):
    """Two VC indices, each free with all eight indices one bit away from it."""
    centres = []
    for start in (0xAA, 0x55, 0x5A, 0xA5, 0x3C, 0xC3):
        group = [start] + [start ^ (1 << bit) for bit in range(8)]
        taken = {index for centre in centres for index in [centre] + [centre ^ (1 << bit) for bit in range(8)]}
        if not any(("index", index) in used or index in taken or model.ctx[index].open for index in group):
            centres.append(start)
        if len(centres) == 2:
            return centres
    raise ValueError("no free index groups")


def row_mates(case, count, taken_rows=()):
    while True:
        row = case.rng.randrange(512)
        if row not in taken_rows:
            break
    macs = []
    while len(macs) < count:
        mac = unicast(case.rng)
        mac = (mac & ~0x1FF) | ((mac_row(mac) ^ row ^ (mac & 0x1FF)) & 0x1FF)
        if mac_row(mac) == row and mac not in macs:
            macs.append(mac)
    return macs


def bridged_frame(case, vc, source, length=60):
    if vc.mode == 0:
        return LLC_BRIDGED + ethernet(case.rng, length, source)
    if vc.mode == 1:
        return b"\0\0" + ethernet(case.rng, length, source)
    return b"\0\0" + ethernet(case.rng, length, source) + random_bytes(case.rng, 4)


def mac():
    case = Case("mac", 606, 2500)
    rng = case.rng
    start(case)
    case.case("mac_setup")
    case.reg_write(REG_MAC_AGE, 0)
    case.gw_mac(unicast(rng))
    used = set()
    vcs = make_vcs(rng, 6, used, modes=[0, 1, 2, 0, 3, 4])
    case.open_all(vcs)
    statics = free_rows(case, set(), 4)
    for number, mac_address in enumerate(statics):
        case.mac_write(mac_address, vcs[number].index, True)
    case.quiet()
    rows = {mac_row(m) for m in statics}

    case.case("learning_from_bridged_frames")
    sources = free_rows(case, rows, 8)
    rows |= {mac_row(m) for m in sources}
    case.send_frame(vcs[0], LLC_BRIDGED + ethernet(rng, 70, sources[0]))
    case.send_frame(vcs[0], LLC_BRIDGED_FCS + ethernet(rng, 200, sources[1]) + random_bytes(rng, 4))
    case.send_frame(vcs[1], bridged_frame(case, vcs[1], sources[2], 900))
    case.send_frame(vcs[2], bridged_frame(case, vcs[2], sources[3], 40))
    case.send_frame(vcs[3], LLC_BRIDGED + ethernet(rng, 64, sources[4]))
    group = sources[5] | (1 << 40)
    case.send_frame(vcs[1], bridged_frame(case, vcs[1], group))
    case.send_frame(vcs[3], LLC_ROUTED + ipv4(rng, 60))
    case.send_frame(vcs[5], b"\x00\x21" + ipv4(rng, 60))
    case.quiet()
    case.lookup(sources[:6] + [group] + statics + [unicast(rng)], 2)
    for mac_address in sources[:5]:
        case.mac_read_address(mac_address)
    case.quiet()

    case.case("refresh_moves_address")
    case.send_frame(vcs[1], bridged_frame(case, vcs[1], sources[0]))
    case.quiet()
    case.lookup([sources[0]], 0)
    case.mac_read_address(sources[0])
    case.quiet()

    case.case("learning_leaves_a_static_match")
    pinned = free_rows(case, rows, 1)[0]
    rows.add(mac_row(pinned))
    case.mac_write(pinned, vcs[4].index, True)
    case.send_frame(vcs[1], bridged_frame(case, vcs[1], pinned))
    case.quiet()
    case.lookup([pinned], 0)
    case.mac_read_address(pinned)
    case.quiet()

    case.case("replacement_in_a_full_row")
    mates = row_mates(case, 3, rows)
    rows.add(mac_row(mates[0]))
    for vc, mac_address in zip(vcs[:3], mates):
        case.send_frame(vc, bridged_frame(case, vc, mac_address))
    case.quiet()
    case.lookup(mates, 0)
    case.mac_read_address(mates[0])
    case.quiet()

    case.case("lookups_every_cycle_while_learning")
    stable = sources[1:5] + statics + [unicast(rng) for _ in range(4)]
    newcomers = free_rows(case, rows, 4)
    rows |= {mac_row(m) for m in newcomers}
    case.lookup([rng.choice(stable) for _ in range(900)], 0)
    case.model.starve_learning(True)
    for mac_address in newcomers:
        case.send_frame(vcs[1], bridged_frame(case, vcs[1], mac_address, 20))
    case.release()
    case.quiet()
    case.model.starve_learning(False)
    case.lookup(newcomers, 0)
    case.quiet()

    case.case("learning_queue_full")
    crowd = free_rows(case, rows, 6)
    rows |= {mac_row(m) for m in crowd}
    case.lookup([rng.choice(stable) for _ in range(1200)], 0)
    case.model.starve_learning(True)
    for mac_address in crowd:
        case.send_frame(vcs[2], bridged_frame(case, vcs[2], mac_address, 20))
    case.release()
    case.quiet()
    case.model.starve_learning(False)
    case.lookup(crowd, 1)
    case.quiet()

    case.case("aging")
    dynamic = sources[:5] + mates[1:] + newcomers + crowd[:4]
    case.reg_write(REG_MAC_AGE, 4)
    case.wait_cfg()
    case.model.age_known = False
    case.wait(3500)
    case.lookup([rng.choice(dynamic + statics) for _ in range(600)], 1)
    case.quiet()
    case.wait(9000)
    case.model.age_out_all()
    case.reg_write(REG_MAC_AGE, 0)
    case.wait_cfg()
    case.model.age_known = True
    case.lookup(dynamic + statics, 0)
    for mac_address in statics[:2] + sources[:2]:
        case.mac_read_address(mac_address)
    case.quiet()

    case.case("flush_and_delete")
    for vc, mac_address in zip(vcs[:3], sources[:3]):
        case.send_frame(vc, bridged_frame(case, vc, mac_address))
    case.quiet()
    case.mac_write(sources[6], vcs[4].index, True)
    case.mac_read_address(sources[6])
    case.mac_flush()
    case.mac_read_address(sources[6])
    case.wait_cfg()
    case.lookup(sources[:3] + [sources[6]] + statics, 0)
    case.mac_delete(sources[6])
    case.mac_delete(sources[6])
    case.wait_cfg()
    case.lookup([sources[6]], 0)
    case.quiet()

    # The lookups outlast both flushes, which must still end while they run.
    case.case("flushes_while_lookups_take_every_cycle")
    for vc, mac_address in zip(vcs[:3], sources[:3]):
        case.send_frame(vc, bridged_frame(case, vc, mac_address))
    case.quiet()
    case.lookup([rng.choice(statics) for _ in range(9000)], 0)
    case.vc_close(vcs[4])
    case.wait(400)
    case.op(S_CHECK_CFG_BUSY)
    case.wait(5600)
    case.op(S_CHECK_CFG_DONE)
    case.mac_flush()
    case.wait(400)
    case.op(S_CHECK_CFG_BUSY)
    case.wait_cfg()
    case.lookup(sources[:3] + statics, 0)
    case.vc_open(vcs[4])
    case.quiet()

    # A MAC_WRITE takes its table cycles from lookups that come every cycle.
    case.case("mac_write_among_lookups")
    newcomer = free_rows(case, rows, 1)[0]
    rows.add(mac_row(newcomer))
    case.lookup([rng.choice(statics) for _ in range(700)], 0)
    case.wait(100)
    case.mac_write(newcomer, vcs[3].index, True)
    case.flush()
    case.wait(60)
    case.op(S_CHECK_CFG_DONE)
    case.wait_cfg()
    case.lookup([newcomer], 0)
    case.mac_read_address(newcomer)
    case.quiet()

    case.case("vc_close_removes_its_dynamic_entries")
    for vc, mac_address in ((vcs[0], sources[0]), (vcs[0], sources[1]), (vcs[1], sources[2]), (vcs[3], sources[3])):
        case.send_frame(vc, bridged_frame(case, vc, mac_address))
    case.quiet()
    case.mac_write(sources[7], vcs[0].index, True)
    case.vc_close(vcs[0])
    case.wait_cfg()
    case.lookup(sources[:4] + [sources[7]] + statics, 0)
    case.mac_read_address(sources[0])
    case.mac_read_address(sources[7])
    case.vc_open(vcs[0])
    case.wait_cfg()
    case.send_frame(vcs[0], LLC_ROUTED + ipv4(rng, 100))
    case.quiet()

    # At MAC_AGE 1 to 7 the next aging visit can be due before the last one
    # has ended. Dynamic entries may gain an age step in any row, so their
    # age bits are masked until a flush has removed them all.
    case.case("mac_read_at_mac_age_2")
    spare = mac_row(free_rows(case, rows, 1)[0])
    rows.add(spare)
    case.reg_write(REG_MAC_AGE, 2)
    case.wait_cfg()
    case.model.age_known = False
    case.mac_read(1, spare)
    case.reg_write(REG_MAC_AGE, 0)
    case.flush()
    case.wait(300)
    case.op(S_CHECK_CFG_DONE)
    case.wait_cfg()

    def small_age_operations(values, guests):
        for age, guest in zip(values, guests):
            row = mac_row(guest)
            assert not any(entry.valid for entry in case.model.mac[row]), (case.name, row)
            case.reg_write(REG_MAC_AGE, age)
            case.mac_read(1, row)
            case.mac_write(guest, vcs[2].index, False)
            case.mac_read(0, row)
            case.mac_delete(guest)
            case.mac_read(0, row)
            case.mac_read(0, mac_row(statics[age % 4]))
        case.reg_write(REG_MAC_AGE, 0)

    case.case("table_operations_at_mac_age_1_to_7")
    guests = free_rows(case, rows, 7)
    rows |= {mac_row(m) for m in guests}
    small_age_operations(range(7, 0, -1), guests)
    case.flush()
    case.wait(1500)
    case.op(S_CHECK_CFG_DONE)
    case.wait_cfg()

    case.case("table_operations_at_mac_age_1_to_7_among_lookups")
    case.lookup([rng.choice(statics) for _ in range(3000)], 0)
    case.wait(100)
    small_age_operations(range(7, 0, -1), guests)
    case.flush()
    case.wait(2000)
    case.op(S_CHECK_CFG_DONE)
    case.wait_cfg()
    case.quiet()

    def small_age_flushes(values):
        for age in values:
            closing, staying = free_rows(case, rows, 2)
            rows.update((mac_row(closing), mac_row(staying)))
            case.reg_write(REG_MAC_AGE, age)
            case.mac_write(closing, vcs[5].index, False)
            case.mac_write(staying, vcs[2].index, False)
            case.vc_close(vcs[5])
            case.mac_read(0, mac_row(closing))
            case.mac_read(0, mac_row(staying))
            case.vc_open(vcs[5])
            case.mac_flush()
            case.mac_read(0, mac_row(staying))
            case.mac_read(0, mac_row(statics[age % 4]))
        case.reg_write(REG_MAC_AGE, 0)

    case.case("flushes_at_mac_age_1_to_7")
    small_age_flushes(range(7, 0, -1))
    case.wait_cfg()

    # The lookups outlast the window, so every request meets a lookup in
    # every cycle.
    case.case("flushes_at_mac_age_7_among_lookups")
    case.lookup([rng.choice(statics) for _ in range(17000)], 0)
    case.wait(100)
    small_age_flushes((7,))
    case.flush()
    case.wait(16000)
    case.op(S_CHECK_CFG_DONE)
    case.wait_cfg()
    case.model.age_known = True
    case.quiet()
    case.final()
    return case


def fairness():
    case = Case("fairness", 1212, 600)
    rng = case.rng
    start(case)
    case.case("fairness_setup")
    case.gw_mac(unicast(rng))
    used = set()
    by_phy = []
    for phy in range(4):
        more = make_vcs(rng, 2, used, modes=[3, 4], phy=phy)
        by_phy.append(more)
        case.open_all(more)
    case.set_ctrl(0xF3)
    case.quiet()

    def load(phys, count):
        for number in range(count):
            for phy in phys:
                for cell in one_cell_frame(case, by_phy[phy][number % 2]):
                    case.add_cell(cell)

    # Every PHY always has a cell, so each waits for exactly the others.
    case.case("two_phys_busy")
    load((1, 3), 16)
    case.fairness(1)
    case.release()
    case.quiet()
    case.fairness()

    case.case("four_phys_busy")
    load((0, 1, 2, 3), 12)
    case.fairness(3)
    case.release()
    case.quiet()
    case.fairness()

    case.case("three_of_four_enabled")
    case.set_ctrl(0xD3)
    held = 6
    load((0, 2, 3), 10)
    for number in range(held):
        for cell in one_cell_frame(case, by_phy[1][number % 2]):
            case.add_cell(cell)
    case.fairness(2)
    case.release()
    case.wait_utp(40 * 28)
    case.check_pending(1, held)
    case.fairness()
    case.set_ctrl(0xF3)
    case.quiet()

    # A late start of cell while PHYs 0 to 3 all wait. PHY 3's cell is under
    # way when PHY 3 gets a second cell, PHY 0 one, PHY 2 two, and PHY 1 one
    # behind 26 words of a cut cell. PHY 1's start of cell then comes on the
    # last word of its window, after PHY 2 has been chosen, and PHY 1 resumes
    # after PHY 2's cell. The turn stays after PHY 2, so PHY 3 comes before
    # PHY 2's second cell. The pause costs cycles, so no fairness window with
    # its rate is opened; the bench's bound of N-1 cells holds throughout.
    case.case("late_start_behind_other_phy")
    index = case.add_cell(one_cell_frame(case, by_phy[3][0])[0])
    case.release()
    case.wait_cell(index, 3)
    for cell in one_cell_frame(case, by_phy[3][1]):
        case.add_cell(cell)
    for cell in one_cell_frame(case, by_phy[0][0]):
        case.add_cell(cell)
    lead = one_cell_frame(case, by_phy[1][0])[0]
    lead.runt = 26
    lead.lead_in = True
    case.add_cell(lead)
    for cell in one_cell_frame(case, by_phy[1][0]):
        case.add_cell(cell)
    for number in range(2):
        for cell in one_cell_frame(case, by_phy[2][number]):
            case.add_cell(cell)
    case.release()
    case.quiet()
    case.final()
    return case


def reset_setup(case, vcs, statics):
    case.gw_mac(0x020000C0FFEE)
    case.open_all(vcs)
    for number, mac_address in enumerate(statics):
        case.mac_write(mac_address, vcs[number].index, True)


def one_cell_frames(case, vcs, count):
    cells = []
    for number in range(count):
        cells.extend(one_cell_frame(case, vcs[number % len(vcs)]))
    return cells


def core_reset():
    case = Case("core_reset", 707, 2500)
    rng = case.rng
    start(case, random_start=True, which=RESET_CORE)
    used = set()
    vcs = make_vcs(rng, 6, used, modes=[3, 4, 0, 1, 2, 3])
    statics = free_rows(case, set(), 3)
    case.case("reset_core_setup")
    reset_setup(case, vcs, statics)
    case.quiet()

    case.case("row6_core_reset_in_mid_traffic")
    case.cfg_gaps(40)
    case.frm_ready(READY_RANDOM, 0, 200)
    traffic = Traffic(case, vcs, large=0.2)
    first = len(case.cells)
    for cell in traffic.cells(60):
        case.add_cell(cell)
    case.release()
    for _ in range(40):
        case.reg_read(rng.choice([0, REG_CTRL, REG_MAX_CELLS, REG_GW_MAC_LO]))
    case.lookup([rng.choice(statics + [unicast(rng)]) for _ in range(600)], 255, concurrent=True)
    case.flush()
    case.wait_cell(first + 25, 11)
    case.reset(RESET_CORE, 2345, MIN_RESET_NS)
    case.lookup(statics + [unicast(rng)], 0, concurrent=True)
    reset_setup(case, vcs, statics)
    case.flush()
    case.wait_reset()
    case.quiet()
    case.cfg_gaps(0)
    for address in range(0, 9):
        case.reg_read(address)
    case.counters()
    for cell in one_cell_frames(case, vcs, 12):
        case.add_cell(cell)
    case.lookup(statics, 1)
    case.quiet()

    case.case("core_reset_during_a_flush")
    case.vc_close(vcs[1])
    case.flush()
    case.wait(600)
    case.reset(RESET_CORE, 777, MIN_RESET_NS)
    case.lookup(statics, 0, concurrent=True)
    reset_setup(case, vcs, statics)
    case.flush()
    case.wait_reset()
    case.quiet()
    for cell in one_cell_frames(case, vcs, 6):
        case.add_cell(cell)
    case.lookup(statics, 1)
    case.quiet()
    case.counters()
    case.wait_cfg()

    case.case("row7_core_reset_at_each_word_of_a_cell")
    case.frm_ready(READY_HIGH)
    for word in range(27):
        first = len(case.cells)
        for cell in one_cell_frames(case, vcs, 4):
            case.add_cell(cell)
        case.release()
        case.wait_cell(first + 2, word)
        case.reset(RESET_CORE, (word * 3739) % 8510, MIN_RESET_NS)
        case.request(vcs[0].open_words(case.next_tag()))
        case.flush()
        case.add_cell(case.raw_cell(0, 77, 1000 + word, 1))
        case.release(concurrent=True)
        case.wait_reset()
        case.wait_cfg()
        for cell in one_cell_frames(case, vcs[:1], 2):
            case.add_cell(cell)
        case.quiet(150)
        for name in ("CELLS", "MISS", "PARITY", "RUNT"):
            case.reg_read(COUNTER_BASE + COUNTERS.index(name))
        case.reg_read(REG_STATUS)
        case.wait_cfg()
    case.case("core_reset_final_traffic")
    reset_setup(case, vcs[1:], [])
    for cell in Traffic(case, vcs, large=0.2).cells(40):
        case.add_cell(cell)
    case.quiet()
    case.final()
    return case


def utp_sweep(case, vcs, words, long_frame_vc, background=None):
    """Cells at full rate, with a UTOPIA reset at a chosen word of one cell in each step."""
    rng = case.rng
    cut_vc, next_vc = vcs[0], vcs[1]
    fillers = vcs[2:]
    long_cells = []
    cells = []
    cuts = []
    for word in words:
        for _ in range(2):
            if not long_cells:
                long_cells = case.frame_cells(long_frame_vc, sdu_for(rng, long_frame_vc, "routed", 200))
            cells.append(long_cells.pop(0))
            cells.extend(one_cell_frame(case, rng.choice(fillers)))
        cut = one_cell_frame(case, cut_vc)[0]
        after = one_cell_frame(case, next_vc)[0]
        cuts.append((len(case.cells) + len(cells), word))
        cells.extend([cut, after])
        cells.extend(one_cell_frame(case, rng.choice(fillers)))
    cells.extend(long_cells)
    first = len(case.cells)
    for cell in cells:
        case.add_cell(cell, process=False)
    case.release()
    if background:
        background()
    case.flush()
    for index, word in cuts:
        case.wait_cell(index, word)
        case.reset(RESET_UTP, (word * 7919) % 20000, MIN_RESET_NS)
        case.wait_reset()
    # A cell cut at word 21 or later may have had every word taken before
    # the port went idle, so it and the cell after it may or may not arrive.
    cut_word = dict(cuts)
    for cell in case.cells[first:]:
        if cell.index in cut_word:
            word = cut_word[cell.index]
        else:
            word = cut_word.get(cell.index - 1)
        if cell.index in cut_word and word < 21:
            continue
        if word is not None and word >= 21:
            shadow = copy.deepcopy(case.model)
            shadow.cell(cell.header, cell.payload, tag=cell.index)
            for frame in shadow.take_frames():
                frame.optional = True
                case.frames.append(frame)
            continue
        case.process(cell)


def utp_reset():
    case = Case("utp_reset", 808, 1500)
    rng = case.rng
    start(case, random_start=True)
    used = set()
    vcs = make_vcs(rng, 6, used, modes=[3, 3, 4, 3, 4, 3])
    statics = free_rows(case, set(), 3)
    case.case("reset_utp_setup")
    reset_setup(case, vcs, statics)
    case.quiet()

    def background():
        case.cfg_gaps(30)
        for _ in range(60):
            case.reg_read(rng.choice([0, REG_CTRL, REG_GW_MAC_LO, REG_MAX_CELLS]))
        case.lookup([rng.choice(statics + [unicast(rng)]) for _ in range(1500)], 255, concurrent=True)

    # The pin falls in the cycles around the last word of an idle cell, which
    # is then either discarded or taken whole.
    case.case("utp_reset_on_the_last_words")
    case.reg_write(REG_CNT_CLEAR, 0)
    for word in (24, 25, 26):
        for delay_ps in (1000, 7000, 13000, 19000):
            index = case.add_cell(case.raw_cell(0, 0, 0, 0), process=False)
            case.release()
            case.wait_cell(index, word)
            case.wait_utp(1)
            case.reset(RESET_UTP, delay_ps, MIN_RESET_NS)
            case.wait_reset()
            case.reg_read(COUNTER_BASE + COUNTERS.index("PARITY"))
            case.reg_read(COUNTER_BASE + COUNTERS.index("IDLE"), mask=0)
            case.reg_write(REG_CNT_CLEAR, 0)
            case.wait_cfg()
    case.quiet()

    case.case("row7_utp_reset_at_each_word_of_a_cell")
    case.frm_ready(READY_RANDOM, 0, 220)
    utp_sweep(case, vcs[:5], list(range(27)), vcs[5], background)
    case.quiet()
    case.cfg_gaps(0)

    case.case("utp_reset_long_with_cells_waiting")
    first = len(case.cells)
    for cell in one_cell_frames(case, vcs[2:], 6):
        case.add_cell(cell, process=False)
    case.reset(RESET_UTP, 0, 2000)
    case.release()
    case.wait_reset()
    for cell in case.cells[first:]:
        case.process(cell)
    case.quiet()

    case.case("utp_reset_while_idle")
    case.reset(RESET_UTP, 1234, MIN_RESET_NS)
    case.wait_reset()
    for cell in one_cell_frames(case, vcs[2:], 4):
        case.add_cell(cell)
    case.quiet()
    case.final(add_optional=("CELLS", "FRAMES"))
    return case


def both_resets():
    case = Case("both_resets", 909, 1500)
    rng = case.rng
    start(case, random_start=True)
    used = set()
    vcs = make_vcs(rng, 5, used, modes=[3, 4, 0, 1, 3])
    statics = free_rows(case, set(), 2)

    case.case("both_resets_from_a_random_state")
    for address in range(0, 9):
        case.reg_read(address)
    case.counters()
    case.lookup(statics, 0)
    case.wait_cfg()
    reset_setup(case, vcs, statics)
    for cell in Traffic(case, vcs, large=0.2).cells(30):
        case.add_cell(cell)
    case.quiet()

    case.case("row7_both_resets_at_minimum_length")
    for word in (0, 4, 9, 13, 17, 22, 26):
        first = len(case.cells)
        for cell in one_cell_frames(case, vcs, 4):
            case.add_cell(cell)
        case.release()
        case.wait_cell(first + 2, word)
        case.reset(RESET_BOTH, (word * 5113) % 20000, MIN_RESET_NS)
        case.lookup(statics, 0, concurrent=True)
        case.request(vcs[0].open_words(case.next_tag()))
        case.flush()
        case.wait_reset()
        case.wait_cfg()
        for cell in one_cell_frames(case, vcs[:1], 2):
            case.add_cell(cell)
        case.quiet(150)
        for name in ("CELLS", "MISS", "RUNT"):
            case.reg_read(COUNTER_BASE + COUNTERS.index(name))
        case.wait_cfg()

    case.case("row6_resets_staggered")
    reset_setup(case, vcs[1:], statics)
    case.quiet()
    first = len(case.cells)
    for cell in one_cell_frames(case, vcs, 6):
        case.add_cell(cell)
    case.release()
    case.wait_cell(first + 2, 5)
    case.reset(RESET_CORE, 0, 300)
    case.reset(RESET_UTP, 20000, 300)
    case.wait_reset()
    reset_setup(case, vcs, statics)
    case.quiet()
    first = len(case.cells)
    for cell in one_cell_frames(case, vcs, 6):
        case.add_cell(cell)
    case.release()
    case.wait_cell(first + 2, 17)
    case.flush()
    case.op(S_RESET, (RESET_UTP << 52) | ((4000 & 0xFFFFF) << 32) | 0)
    case.reset(RESET_CORE, 30000, MIN_RESET_NS)
    case.wait_reset()
    reset_setup(case, vcs, statics)
    for cell in one_cell_frames(case, vcs, 8):
        case.add_cell(cell)
    case.lookup(statics, 0)
    case.quiet()
    case.final()
    return case


def scan():
    case = Case("scan", 1212, 200)
    rng = case.rng
    start(case)
    vcs = make_vcs(rng, 2, modes=[3, 0])

    case.case("function_before_scan")
    case.gw_mac(0x020000C0FFEE)
    case.open_all(vcs)
    for cell in one_cell_frames(case, vcs, 4):
        case.add_cell(cell)
    case.quiet()

    case.case("scan_en_opens_every_gate")
    held = header_word(OP_REG_WRITE, case.next_tag(), REG_MAX_CELLS)
    pins = header_word(OP_REG_WRITE, case.next_tag(), REG_REASM_TIMEOUT)
    case.scan_request([held, 16], pins, 16)
    for address in range(0, 9):
        case.reg_read(address)
    case.wait_cfg()

    case.case("function_after_a_core_reset")
    case.reset(RESET_CORE, 1000, MIN_RESET_NS)
    case.wait_reset()
    case.gw_mac(0x020000C0FFEE)
    case.open_all(vcs)
    for cell in one_cell_frames(case, vcs, 4):
        case.add_cell(cell)
    case.quiet()
    case.final()
    return case


# The stamp of a cell is written about 400 cycles before quiet() returns.
# Each frame is read 100 cycles before its timeout and 100 cycles after one
# more tick and an idle sweep of 1536 cycles.
LONG_TICK = 64
STAMP_TO_QUIET = 400


def silent_frame(case, vc, timeout):
    case.case("frame_silent_for_%d_ticks" % timeout)
    case.reg_write(REG_REASM_TIMEOUT, timeout)
    case.wait_cfg()
    cells = case.frame_cells(vc, sdu_for(case.rng, vc, "routed", 120))
    assert len(cells) == 3
    case.add_cell(cells[0])
    case.quiet()
    before = timeout * LONG_TICK - 100
    case.wait(before - STAMP_TO_QUIET)
    case.vc_read(vc)
    case.reg_read(COUNTER_BASE + COUNTERS.index("TIMEOUT"))
    case.wait((timeout + 1) * LONG_TICK + 1536 + 100 - before)
    case.model.timeout_all()
    case.vc_read(vc)
    case.reg_read(COUNTER_BASE + COUNTERS.index("TIMEOUT"))
    case.reg_read(REG_STATUS)
    case.wait_cfg()


# Each timeout takes 4.2 million cycles, too long for the runs of design.json.
def long_timeout():
    case = Case("long_timeout", 1414, 80000)
    rng = case.rng
    start(case)
    vc = make_vcs(rng, 1, modes=[3])[0]

    case.case("long_timeout_setup")
    case.reg_write(REG_REASM_TICK, LONG_TICK)
    case.open_all([vc])
    case.quiet()

    silent_frame(case, vc, 0xFFFE)
    silent_frame(case, vc, 0xFFFF)

    case.case("frame_after_the_timeouts")
    case.send_frame(vc, sdu_for(rng, vc, "routed", 120))
    case.quiet()
    case.final()
    return case


RUNS = [workload, ready, walks, errors, buffer, config, mac, fairness, core_reset, utp_reset, both_resets, scan,
        long_timeout]


def main():
    global OUT
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        OUT = sys.argv[2]
    self_test()
    os.makedirs(OUT, exist_ok=True)
    for path in os.listdir(OUT):
        if path.endswith(".hex"):
            os.remove(os.path.join(OUT, path))
    for run in RUNS:
        case = run()
        sizes = case.write()
        print("%-12s %5d cells %5d request words %4d frames %5d lookups" % (
            case.name, len(case.cells), sizes[1], sizes[3], sizes[5]))


if __name__ == "__main__":
    main()
