#!/usr/bin/env python3

# CRC-32

CRC_POLY = 0x04C11DB7
CRC_RESIDUE = 0xC704DD7B


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            if value & 0x80000000:
                value = ((value << 1) ^ CRC_POLY) & 0xFFFFFFFF
            else:
                value = (value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32_register(data, value=0xFFFFFFFF):
    for byte in data:
        value = ((value << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((value >> 24) ^ byte) & 0xFF]
    return value


def crc32(data):
    return crc32_register(data) ^ 0xFFFFFFFF


# HASHES AND CODING

def vc_hash(vpi, vci):
    return ((vci & 0x1FF) ^ ((vci >> 9) & 0x7F) ^ ((vpi & 0xFF) << 1)) & 0x1FF


def mac_row(mac):
    row = 0
    for shift in (0, 9, 18, 27, 36):
        row ^= (mac >> shift) & 0x1FF
    row ^= (mac >> 45) & 0x7
    return row


def odd_parity(word):
    return 1 ^ (bin(word & 0xFFFF).count("1") & 1)


def cell_header(vpi, vci, pti, gfc=0, clp=0):
    return ((gfc & 0xF) << 28) | ((vpi & 0xFF) << 20) | ((vci & 0xFFFF) << 4) | ((pti & 7) << 1) | (clp & 1)


def aal5_pdu(sdu, uu=0, cpi=0):
    """CPCS-PDU of an SDU: pad, CPCS-UU, CPI, Length and CRC-32."""
    cells = (len(sdu) + 8 + 47) // 48
    body = bytes(sdu) + bytes(cells * 48 - 8 - len(sdu))
    body += bytes([uu & 0xFF, cpi & 0xFF]) + (len(sdu) & 0xFFFF).to_bytes(2, "big")
    return body + crc32(body).to_bytes(4, "big")


def mac_bytes(mac):
    return mac.to_bytes(6, "big")


# REGISTERS

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_GW_MAC_HI = 0x03
REG_GW_MAC_LO = 0x04
REG_MAX_CELLS = 0x05
REG_REASM_TICK = 0x06
REG_REASM_TIMEOUT = 0x07
REG_MAC_AGE = 0x08
REG_CNT_CLEAR = 0x0F

COUNTERS = ["CELLS", "PARITY", "IDLE", "OAM", "MISS", "RUNT", "FRAMES", "CRC",
            "LENGTH", "OVERSIZE", "BUF_FULL", "DESC_FULL", "TIMEOUT", "ENCAP",
            "CLOSED", "LEARN_DROP"]
COUNTER_BASE = 0x10

ID_VALUE = 0x4B490100

OP_REG_READ = 1
OP_REG_WRITE = 2
OP_VC_OPEN = 3
OP_VC_CLOSE = 4
OP_VC_READ = 5
OP_MAC_READ = 6
OP_MAC_WRITE = 7
OP_MAC_DELETE = 8
OP_MAC_FLUSH = 9

# request words, header included, of each opcode
REQUEST_WORDS = {1: 1, 2: 2, 3: 4, 4: 1, 5: 1, 6: 1, 7: 3, 8: 3, 9: 1}

ST_DONE = 0
ST_FORMAT = 1
ST_RANGE = 2
ST_TABLE_FULL = 3
ST_VC_TAKEN = 4
ST_INDEX = 5
ST_MAC = 6

SLOTS = 512
DESCRIPTORS = 16
MIN_FRAME = 60

LLC_BRIDGED = bytes.fromhex("AAAA030080C200070000")
LLC_BRIDGED_FCS = bytes.fromhex("AAAA030080C200010000")
LLC_ROUTED = bytes.fromhex("AAAA030000000800")
LLC_PPP = bytes.fromhex("FEFE03CF")


def header_word(opcode, tag, address, status=0):
    return ((opcode & 0xF) << 28) | ((status & 0xF) << 24) | ((tag & 0xFF) << 16) | (address & 0xFFFF)


class Word:
    """An expected reply word: value, the bits that are compared, and flags."""

    def __init__(self, value, mask=0xFFFFFFFF, add_optional=False):
        self.value = value & mask
        self.mask = mask
        self.add_optional = add_optional

    def __repr__(self):
        return "Word(%08x/%08x)" % (self.value, self.mask)


class Frame:
    def __init__(self, data, stream=0, optional=False, tag=None):
        self.data = bytes(data)
        self.stream = stream
        self.optional = optional
        self.tag = tag


class Context:
    def __init__(self):
        self.open = False
        self.vpi = 0
        self.vci = 0
        self.mode = 0
        self.session = 0
        self.peer = 0
        self.cells = []
        self.ignoring = False


class Queued:
    def __init__(self, vc, sdu, mode, cells):
        self.vc = vc
        self.sdu = sdu
        self.mode = mode
        self.cells = cells


class MacEntry:
    def __init__(self, mac=0, vc=0, static=False, age=0, valid=False):
        self.mac = mac
        self.vc = vc
        self.static = static
        self.age = age
        self.valid = valid
        self.written = valid


class IwuModel:
    """State of the block as seen from its ports.

    The output side is modelled in two states. Normally every queued frame
    leaves at once. With ``hold_output`` set, the first frame waits at the
    output and others wait in the descriptor queue, which is how the block
    behaves while ``frm_ready`` is held low.
    """

    def __init__(self):
        self.reset()

    # RESET

    def reset(self):
        self.ctrl = 0x13
        self.gw_mac = 0
        self.max_cells = 32
        self.reasm_tick = 0xFFFF
        self.reasm_timeout = 1800
        self.mac_age = 0xFFFFFF
        self.count = {name: 0 for name in COUNTERS}
        self.hash = [None] * 512
        self.ctx = [Context() for _ in range(256)]
        self.free = SLOTS
        self.queue = []
        self.at_output = None
        self.hold_output = False
        self.mac = [[MacEntry(), MacEntry()] for _ in range(512)]
        self.frames = []
        self.age_known = True
        self.learn_starved = False
        self.learn_waiting = []

    # CELLS

    def rx_taken(self, phy):
        return (self.ctrl & 1) and (self.ctrl >> (4 + phy)) & 1

    def runt(self):
        self.count["RUNT"] += 1

    def cell(self, header, payload, bad_parity=False, stream=0, optional=False, tag=None):
        """Handle one whole cell that reached the core."""
        assert len(payload) == 48
        if bad_parity:
            self.count["PARITY"] += 1
            return "parity"
        vpi = (header >> 20) & 0xFF
        vci = (header >> 4) & 0xFFFF
        pti = (header >> 1) & 7
        if vpi == 0 and vci == 0:
            self.count["IDLE"] += 1
            return "idle"
        if vci in (3, 4) or pti >= 4:
            self.count["OAM"] += 1
            return "oam"
        vc = self.vc_lookup(vpi, vci)
        if vc is None:
            self.count["MISS"] += 1
            return "miss"
        self.count["CELLS"] += 1
        return self.vc_cell(vc, bytes(payload), pti & 1, stream, optional, tag)

    def vc_lookup(self, vpi, vci):
        base = vc_hash(vpi, vci)
        for probe in range(4):
            entry = self.hash[(base + probe) % 512]
            if entry is not None and entry[0] == vpi and entry[1] == vci:
                return entry[2]
        return None

    def probes(self, vpi, vci):
        base = vc_hash(vpi, vci)
        for probe in range(4):
            entry = self.hash[(base + probe) % 512]
            if entry is not None and entry[0] == vpi and entry[1] == vci:
                return probe + 1
        return None

    def drop_open(self, ctx):
        self.free += len(ctx.cells)
        ctx.cells = []

    def vc_cell(self, vc, payload, last, stream, optional, tag=None):
        ctx = self.ctx[vc]
        if ctx.ignoring:
            if last:
                ctx.ignoring = False
            return "ignored"
        if self.free == 0:
            self.drop_open(ctx)
            self.count["BUF_FULL"] += 1
            ctx.ignoring = not last
            return "buf_full"
        if len(ctx.cells) + 1 > self.max_cells:
            self.drop_open(ctx)
            self.count["OVERSIZE"] += 1
            ctx.ignoring = not last
            return "oversize"
        self.free -= 1
        ctx.cells.append(payload)
        if not last:
            return "open"
        pdu = b"".join(ctx.cells)
        cells = len(ctx.cells)
        if crc32_register(pdu) != CRC_RESIDUE:
            self.drop_open(ctx)
            self.count["CRC"] += 1
            return "crc"
        length = int.from_bytes(pdu[-6:-4], "big")
        if length == 0 or (length + 8 + 47) // 48 != cells:
            self.drop_open(ctx)
            self.count["LENGTH"] += 1
            return "length"
        if len(self.queue) >= DESCRIPTORS:
            self.drop_open(ctx)
            self.count["DESC_FULL"] += 1
            return "desc_full"
        ctx.cells = []
        frame = Queued(vc, pdu[:length], ctx.mode, cells)
        frame.stream = stream
        frame.optional = optional
        frame.tag = tag
        self.queue.append(frame)
        self.advance_output()
        return "queued"

    def timeout_all(self):
        """Every open frame has been silent past REASM_TIMEOUT."""
        for ctx in self.ctx:
            if ctx.open and ctx.cells:
                self.drop_open(ctx)
                self.count["TIMEOUT"] += 1

    # OUTPUT

    def set_hold(self, hold):
        self.hold_output = hold
        self.advance_output()

    def advance_output(self):
        while True:
            if self.at_output is not None:
                if self.hold_output:
                    return
                self.send(self.at_output)
                self.at_output = None
            if not self.queue:
                return
            frame = self.queue.pop(0)
            self.at_output = frame if self.encapsulate(frame) is not None else None

    def encapsulate(self, frame):
        """Output bytes of a queued frame, or None after counting an encapsulation drop."""
        out = self.rewrite(frame)
        if out is None:
            self.free += frame.cells
            self.count["ENCAP"] += 1
            return None
        frame.out = out
        return out

    def rewrite(self, frame):
        sdu = frame.sdu
        ctx = self.ctx[frame.vc]
        form = None
        body = None
        if frame.mode == 0:
            for header, name in ((LLC_BRIDGED, "bridged"), (LLC_BRIDGED_FCS, "bridged_fcs"),
                                 (LLC_ROUTED, "routed"), (LLC_PPP, "ppp")):
                if sdu[:len(header)] == header and len(sdu) >= len(header):
                    form = name
                    body = sdu[len(header):]
                    break
            if form is None:
                return None
        elif frame.mode in (1, 2):
            form = "bridged" if frame.mode == 1 else "bridged_fcs"
            body = sdu[2:]
        elif frame.mode == 3:
            form = "routed"
            body = sdu
        elif frame.mode == 4:
            form = "ppp"
            body = sdu
        else:
            return None
        if form in ("bridged", "bridged_fcs"):
            if len(body) < 14:
                return None
            if form == "bridged_fcs":
                body = body[:-4]
            out = body
            frame.learn = int.from_bytes(body[6:12], "big")
        else:
            if len(body) == 0:
                return None
            head = mac_bytes(ctx.peer) + mac_bytes(self.gw_mac)
            if form == "routed":
                head += b"\x08\x00"
            else:
                head += b"\x88\x64\x11\x00" + ctx.session.to_bytes(2, "big") + len(body).to_bytes(2, "big")
            out = head + body
            frame.learn = None
        if len(out) < MIN_FRAME:
            out = out + bytes(MIN_FRAME - len(out))
        return out

    def send(self, frame):
        self.count["FRAMES"] += 1
        self.free += frame.cells
        self.frames.append(Frame(frame.out, getattr(frame, "stream", 0), getattr(frame, "optional", False),
                                 getattr(frame, "tag", None)))
        if frame.learn is not None and (self.ctrl >> 1) & 1 and not (frame.learn >> 40) & 1:
            self.learn(frame.learn, frame.vc)

    def take_frames(self):
        frames = self.frames
        self.frames = []
        return frames

    # MAC TABLE

    def mac_find(self, mac):
        row = self.mac[mac_row(mac)]
        for way in (0, 1):
            if row[way].valid and row[way].mac == mac:
                return way
        return None

    def mac_place(self, mac):
        row = self.mac[mac_row(mac)]
        way = self.mac_find(mac)
        if way is not None:
            return way
        for way in (0, 1):
            if not row[way].valid:
                return way
        dynamic = [way for way in (0, 1) if not row[way].static]
        if not dynamic:
            return None
        if len(dynamic) == 2:
            return 1 if row[1].age > row[0].age else 0
        return dynamic[0]

    def starve_learning(self, starved):
        """Lookups take every table cycle: learning requests wait in a queue of four."""
        self.learn_starved = starved
        if not starved:
            waiting = self.learn_waiting
            self.learn_waiting = []
            for mac, vc in waiting:
                self.learn(mac, vc)

    def learn(self, mac, vc):
        if self.learn_starved:
            if len(self.learn_waiting) >= 4:
                self.count["LEARN_DROP"] += 1
            else:
                self.learn_waiting.append((mac, vc))
            return
        way = self.mac_place(mac)
        if way is None:
            self.count["LEARN_DROP"] += 1
            return
        entry = self.mac[mac_row(mac)][way]
        if entry.valid and entry.mac == mac:
            if not entry.static:
                entry.vc = vc
                entry.age = 0
            return
        self.mac[mac_row(mac)][way] = MacEntry(mac, vc, False, 0, True)

    def lookup(self, mac):
        way = self.mac_find(mac)
        if way is None:
            return (0, 0)
        return (1, self.mac[mac_row(mac)][way].vc)

    def age_out_all(self):
        """Aging has run for more than four sweeps with no refresh."""
        for row in self.mac:
            for entry in row:
                if entry.valid and not entry.static:
                    entry.valid = False

    def flush_vc(self, vc):
        for row in self.mac:
            for entry in row:
                if entry.valid and not entry.static and entry.vc == vc:
                    entry.valid = False

    # CONFIGURATION

    def status_word(self):
        return 1 | (self.free << 16) | (len(self.queue) << 8)

    def reg_read(self, address):
        if address == REG_ID:
            return ST_DONE, ID_VALUE
        if address == REG_CTRL:
            return ST_DONE, self.ctrl
        if address == REG_STATUS:
            return ST_DONE, self.status_word()
        if address == REG_GW_MAC_HI:
            return ST_DONE, self.gw_mac >> 32
        if address == REG_GW_MAC_LO:
            return ST_DONE, self.gw_mac & 0xFFFFFFFF
        if address == REG_MAX_CELLS:
            return ST_DONE, self.max_cells
        if address == REG_REASM_TICK:
            return ST_DONE, self.reasm_tick
        if address == REG_REASM_TIMEOUT:
            return ST_DONE, self.reasm_timeout
        if address == REG_MAC_AGE:
            return ST_DONE, self.mac_age
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTERS):
            return ST_DONE, self.count[COUNTERS[address - COUNTER_BASE]] & 0xFFFFFFFF
        return ST_RANGE, 0

    def reg_write(self, address, value):
        if address == REG_CTRL:
            self.ctrl = value & 0xF3
        elif address == REG_GW_MAC_HI:
            self.gw_mac = ((value & 0xFFFF) << 32) | (self.gw_mac & 0xFFFFFFFF)
        elif address == REG_GW_MAC_LO:
            self.gw_mac = (self.gw_mac & 0xFFFF00000000) | (value & 0xFFFFFFFF)
        elif address == REG_MAX_CELLS:
            if not 1 <= value & 0x3F <= 32:
                return ST_RANGE
            self.max_cells = value & 0x3F
        elif address == REG_REASM_TICK:
            if value & 0xFFFF < 64:
                return ST_RANGE
            self.reasm_tick = value & 0xFFFF
        elif address == REG_REASM_TIMEOUT:
            self.reasm_timeout = value & 0xFFFF
        elif address == REG_MAC_AGE:
            self.mac_age = value & 0xFFFFFF
        elif address == REG_CNT_CLEAR:
            for name in COUNTERS:
                self.count[name] = 0
        else:
            return ST_RANGE
        return ST_DONE

    def scan_enable(self, word):
        """scan_en opens every clock gate, so the register fields load the argument word in every cycle."""
        self.gw_mac = ((word & 0xFFFF) << 32) | (word & 0xFFFFFFFF)
        self.max_cells = word & 0x3F
        self.reasm_tick = word & 0xFFFF
        self.reasm_timeout = word & 0xFFFF
        self.mac_age = word & 0xFFFFFF

    def vc_open(self, vc, word1, word2, word3):
        vpi = (word1 >> 24) & 0xFF
        vci = (word1 >> 8) & 0xFFFF
        mode = word1 & 7
        if vc > 255 or vci in (0, 3, 4) or mode > 4:
            return ST_RANGE
        if self.ctx[vc].open:
            return ST_INDEX
        if self.vc_lookup(vpi, vci) is not None:
            return ST_VC_TAKEN
        base = vc_hash(vpi, vci)
        place = None
        for probe in range(4):
            if self.hash[(base + probe) % 512] is None:
                place = (base + probe) % 512
                break
        if place is None:
            return ST_TABLE_FULL
        self.hash[place] = (vpi, vci, vc)
        ctx = Context()
        ctx.open = True
        ctx.vpi = vpi
        ctx.vci = vci
        ctx.mode = mode
        ctx.session = (word2 >> 16) & 0xFFFF
        ctx.peer = ((word2 & 0xFFFF) << 32) | (word3 & 0xFFFFFFFF)
        self.ctx[vc] = ctx
        return ST_DONE

    def vc_close(self, vc):
        if vc > 255:
            return ST_RANGE
        ctx = self.ctx[vc]
        if not ctx.open:
            return ST_INDEX
        for place in range(512):
            if self.hash[place] is not None and self.hash[place][2] == vc:
                self.hash[place] = None
        self.drop_open(ctx)
        kept = []
        for frame in self.queue:
            if frame.vc == vc:
                self.free += frame.cells
                self.count["CLOSED"] += 1
            else:
                kept.append(frame)
        self.queue = kept
        if self.at_output is not None and self.at_output.vc == vc:
            # the frame already started on frm leaves with its headers
            self.send(self.at_output)
            self.at_output = None
        self.flush_vc(vc)
        self.ctx[vc] = Context()
        return ST_DONE

    def vc_words(self, vc):
        ctx = self.ctx[vc]
        if not ctx.open:
            return [Word(0), Word(0), Word(0), Word(0)]
        word1 = (ctx.vpi << 24) | (ctx.vci << 8) | ctx.mode
        word2 = (ctx.session << 16) | (ctx.peer >> 32)
        word3 = ctx.peer & 0xFFFFFFFF
        word4 = (1 << 31) | ((1 if ctx.cells else 0) << 30) | (len(ctx.cells) << 24)
        mask4 = 0xFFFFFE00
        if ctx.ignoring:
            mask4 &= ~(1 << 30)
        return [Word(word1), Word(word2), Word(word3), Word(word4, mask4)]

    def mac_words(self, address):
        entry = self.mac[address & 0x1FF][(address >> 9) & 1]
        if not entry.valid:
            if entry.written:
                return [Word(0, 0x80000000), Word(0, 0)]
            return [Word(0), Word(0)]
        word1 = (1 << 31) | ((1 if entry.static else 0) << 30) | (entry.age << 28) | (entry.vc << 16) | (entry.mac >> 32)
        mask1 = 0xFFFFFFFF if self.age_known or entry.static else 0xCFFFFFFF
        return [Word(word1, mask1), Word(entry.mac & 0xFFFFFFFF)]

    def mac_write(self, word1, word2):
        mac = ((word1 & 0xFFFF) << 32) | (word2 & 0xFFFFFFFF)
        vc = (word1 >> 16) & 0xFF
        static = bool((word1 >> 30) & 1)
        way = self.mac_place(mac)
        if way is None:
            return ST_MAC
        self.mac[mac_row(mac)][way] = MacEntry(mac, vc, static, 0, True)
        return ST_DONE

    def mac_delete(self, word1, word2):
        mac = ((word1 & 0xFFFF) << 32) | (word2 & 0xFFFFFFFF)
        way = self.mac_find(mac)
        if way is None:
            return ST_MAC
        self.mac[mac_row(mac)][way].valid = False
        return ST_DONE

    def mac_flush(self):
        for row in self.mac:
            for entry in row:
                if entry.valid and not entry.static:
                    entry.valid = False

    def request(self, words):
        """Carry out one request packet and return its expected reply words."""
        header = words[0]
        opcode = (header >> 28) & 0xF
        tag = (header >> 16) & 0xFF
        address = header & 0xFFFF
        if opcode not in REQUEST_WORDS or len(words) != REQUEST_WORDS[opcode]:
            return [Word(header_word(opcode, tag, address, ST_FORMAT))]
        body = []
        if opcode == OP_REG_READ:
            status, value = self.reg_read(address)
            body = [Word(value)]
        elif opcode == OP_REG_WRITE:
            status = self.reg_write(address, words[1])
        elif opcode == OP_VC_OPEN:
            status = self.vc_open(address, words[1], words[2], words[3])
        elif opcode == OP_VC_CLOSE:
            status = self.vc_close(address)
        elif opcode == OP_VC_READ:
            status = ST_RANGE if address > 255 else ST_DONE
            body = self.vc_words(address) if address <= 255 else [Word(0)] * 4
        elif opcode == OP_MAC_READ:
            status = ST_RANGE if address > 1023 else ST_DONE
            body = self.mac_words(address) if address <= 1023 else [Word(0)] * 2
        elif opcode == OP_MAC_WRITE:
            status = self.mac_write(words[1], words[2])
        elif opcode == OP_MAC_DELETE:
            status = self.mac_delete(words[1], words[2])
        else:
            self.mac_flush()
            status = ST_DONE
        return [Word(header_word(opcode, tag, address, status))] + body


# SELF-TEST

def self_test():
    assert crc32(b"123456789") == 0xFC891918, hex(crc32(b"123456789"))
    pdu = aal5_pdu(bytes(range(100)))
    assert len(pdu) == 144
    assert crc32_register(pdu) == CRC_RESIDUE
    bad = bytearray(pdu)
    bad[7] ^= 1
    assert crc32_register(bytes(bad)) != CRC_RESIDUE
    assert odd_parity(0x0000) == 1 and odd_parity(0x0001) == 0
    assert vc_hash(0, 0x200) == 1 and vc_hash(1, 0) == 2
    assert mac_row(1 << 45) == 1 and mac_row(0x1FF) == 0x1FF

    model = IwuModel()
    reply = model.request([header_word(OP_REG_READ, 7, REG_ID)])
    assert reply[0].value == header_word(1, 7, 0) and reply[1].value == ID_VALUE
    word1 = (1 << 24) | (100 << 8) | 3
    assert model.request([header_word(OP_VC_OPEN, 1, 5), word1, 0x0001AABB, 0xCCDDEEFF])[0].value >> 24 & 0xF == 0
    sdu = bytes(range(20, 120))
    pdu = aal5_pdu(sdu)
    for index in range(3):
        model.cell(cell_header(1, 100, 1 if index == 2 else 0), pdu[index * 48:(index + 1) * 48])
    frames = model.take_frames()
    assert len(frames) == 1 and frames[0].data[:6] == bytes.fromhex("AABBCCDDEEFF")
    assert frames[0].data[12:14] == b"\x08\x00" and frames[0].data[14:] == sdu
    assert model.count["CELLS"] == 3 and model.count["FRAMES"] == 1 and model.free == SLOTS
    return True


if __name__ == "__main__":
    self_test()
    print("iwu_model self-test passed")
