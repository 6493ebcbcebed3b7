#!/usr/bin/env python3

import argparse
import os
import sys

IDLE = 0x07070707
FILL = 0x00000000
MARKER = 0xC3A55A3C
MARKER_INTERVAL = 1024

FRAME_DATA = 0x1
FRAME_FLOW = 0x2
FSD_START = 0xFB
FSD_MAGIC = 0x5A

MIN_PKTLEN = 6
MAX_PKTLEN = 1056
HEADER_DWORDS = 6
GRH_DWORDS = 10

COUNTER_MODULUS = 4096
CREDIT_WINDOW = 2048
BUFFER_CREDITS = 128

VL15 = 15
CONFIG_CLASS = 9

# configuration commands and registers
CMD_WRITE = 1
CMD_HIGH_ROW = 2
CMD_LOW_ROW = 3
REG_LINK_CTRL = 0x000
REG_MTU = 0x001
REG_HIGH_LIMIT = 0x002
REG_FC_THRESHOLD = 0x003
REG_ERR_THRESHOLD = 0x004
REG_PARTITION = 0x010
REG_PARTITION_VL15 = 0x01F

RESET_PARTITIONS = {0: (0, 122), VL15: (122, 6)}
RESET_MTU = 2


class CaseError(Exception):
    pass


# crc

def crc16_register(data, register=0xFFFF):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((register >> 15) ^ (byte >> bit)) & 1
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= 0x100B
    return register


def crc16(data):
    return crc16_register(data) ^ 0xFFFF


def dwords_to_bytes(dwords):
    return b"".join(d.to_bytes(4, "big") for d in dwords)


def bytes_to_dwords(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def vcrc(packet_dwords):
    return crc16(dwords_to_bytes(packet_dwords))


def lpcrc(word):
    return crc16(word.to_bytes(4, "big"))


# frames

def fsd(frame_type, length):
    middle = (frame_type << 4) | (length >> 8)
    low = length & 0xFF
    check = FSD_START ^ middle ^ low ^ FSD_MAGIC
    return (FSD_START << 24) | (middle << 16) | (low << 8) | check


def parse_fsd(word):
    """Returns (type, length), or None for a bad start dword."""
    start = word >> 24
    middle = (word >> 16) & 0xFF
    low = (word >> 8) & 0xFF
    if start != FSD_START or (word & 0xFF) != start ^ middle ^ low ^ FSD_MAGIC:
        return None
    frame_type = middle >> 4
    length = ((middle & 0xF) << 8) | low
    if frame_type == FRAME_DATA and 7 <= length <= MAX_PKTLEN + 1:
        return frame_type, length
    if frame_type == FRAME_FLOW and length == 2:
        return frame_type, length
    return None


def data_frame(packet_dwords, sent=None):
    """Frame of a packet. With sent < PktLen the crossbar stopped after that
    many dwords, so the rest is fill and the VCRC is inverted."""
    body = list(packet_dwords)
    if sent is not None and sent < len(body):
        body = body[:sent] + [FILL] * (len(body) - sent)
        check = vcrc(body) ^ 0xFFFF
    else:
        check = vcrc(body)
    return [fsd(FRAME_DATA, len(body) + 1)] + body + [check << 16]


def flow_word(op, fctbs, vl, fccl):
    return ((op & 0xF) << 28) | ((fctbs & 0xFFF) << 16) | ((vl & 0xF) << 12) | (fccl & 0xFFF)


def flow_frame(op, fctbs, vl, fccl):
    word = flow_word(op, fctbs, vl, fccl)
    return [fsd(FRAME_FLOW, 2), word, lpcrc(word) << 16]


def parse_frame(dwords):
    """Checks one frame. Returns (kind, payload, good)."""
    header = parse_fsd(dwords[0])
    if header is None:
        raise ValueError("bad frame start dword %08x" % dwords[0])
    frame_type, length = header
    body = dwords[1:1 + length]
    if frame_type == FRAME_FLOW:
        word = body[0]
        return "flow", word, (body[1] >> 16) == lpcrc(word) and (body[1] & 0xFFFF) == 0
    packet = body[:-1]
    good = (body[-1] >> 16) == vcrc(packet) and (body[-1] & 0xFFFF) == 0
    good = good and packet_length(packet) == len(packet)
    return "data", packet, good


def training_word(kind, lane):
    return ((0xBC00 | kind) << 16) | (lane << 8) | 0x4A


def ts1(lane):
    return training_word(1, lane)


def ts2(lane):
    return training_word(2, lane)


# striping

def stripe(dwords):
    """Dword stream (a multiple of 4) to four lane word lists."""
    if len(dwords) % 4:
        raise ValueError("a stripe holds 4 dwords")
    lanes = [[], [], [], []]
    for base in range(0, len(dwords), 4):
        group = dwords[base:base + 4]
        for lane in range(4):
            word = 0
            for j in range(4):
                word = (word << 8) | ((group[j] >> (24 - 8 * lane)) & 0xFF)
            lanes[lane].append(word)
    return lanes


def destripe(lanes):
    dwords = []
    for words in zip(*lanes):
        for j in range(4):
            dword = 0
            for lane in range(4):
                dword = (dword << 8) | ((words[lane] >> (24 - 8 * j)) & 0xFF)
            dwords.append(dword)
    return dwords


def link_stream(frames):
    """Dword stream of frames packed back to back, with at most one frame
    start per stripe: a frame that would start in a stripe where another
    frame already started waits for the next stripe behind idle dwords."""
    stream = []
    last_start_stripe = None
    for frame in frames:
        if len(stream) // 4 == last_start_stripe:
            stream += [IDLE] * (-len(stream) % 4)
        last_start_stripe = len(stream) // 4
        stream += frame
    stream += [IDLE] * (-len(stream) % 4)
    return stream


def insert_markers(lanes, start=0):
    """Puts a marker stripe into every MARKER_INTERVAL-th stripe slot, counted
    from start (the transmitter's slot count at the first stripe)."""
    out = [[], [], [], []]
    slot = start
    queue = list(zip(*lanes))
    index = 0
    while index < len(queue):
        if slot % MARKER_INTERVAL == MARKER_INTERVAL - 1:
            words = (MARKER,) * 4
        else:
            words = queue[index]
            index += 1
        for lane in range(4):
            out[lane].append(words[lane])
        slot += 1
    return out


# packets

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def packet_length(packet_dwords):
    return ((packet_dwords[1] >> 16) & 0x7FF) if len(packet_dwords) > 1 else 0


def make_packet(vl, pktlen, seed, grh=False):
    """LRH with VL, DLID, PktLen (bytes 4-5) and SLID, then dwords of a xorshift32 sequence."""
    state = seed & 0xFFFFFFFF or 1
    state = xorshift32(state)
    service_level = state >> 28
    lnh = 0x3 if grh else 0x2
    lrh0 = (vl << 28) | (service_level << 20) | (lnh << 16) | (state & 0xFFFF)
    state = xorshift32(state)
    lrh1 = (pktlen << 16) | (state & 0xFFFF)
    dwords = [lrh0, lrh1]
    for _ in range(pktlen - 2):
        state = xorshift32(state)
        dwords.append(state)
    return dwords


def credits_of(pktlen):
    return (pktlen + 15) // 16


def crossbar_words(packet_dwords):
    """128-bit crossbar words of a packet as (data, sop, eop, dwords - 1)."""
    words = []
    count = len(packet_dwords)
    for base in range(0, count, 4):
        group = packet_dwords[base:base + 4]
        data = 0
        for j in range(4):
            data = (data << 32) | (group[j] if j < len(group) else 0)
        last = base + 4 >= count
        words.append((data, base == 0, last, (len(group) - 1) if last else 3))
    return words


def mtu_bytes(code):
    return 128 << code


def mtu_credits(code):
    return (mtu_bytes(code) + 128 + 63) // 64


# credit flow control

def eligible(fccl, granted, credits):
    """Transmit eligibility of a packet of the given credits."""
    return (fccl - (granted + credits)) % COUNTER_MODULUS <= CREDIT_WINDOW


class TransmitCredits:
    def __init__(self):
        self.granted = 0
        self.fctbs = 0
        self.fccl = 0
        self.init = False

    def eligible(self, credits):
        return self.init and eligible(self.fccl, self.granted, credits)

    def grant(self, credits):
        if not self.eligible(credits):
            raise AssertionError("grant without credit")
        self.granted = (self.granted + credits) % COUNTER_MODULUS

    def frame_start(self, credits):
        self.fctbs = (self.fctbs + credits) % COUNTER_MODULUS

    def flow_control(self, fccl):
        self.fccl = fccl
        self.init = True


class ReceiveCredits:
    def __init__(self, size):
        self.size = size
        self.abr = 0
        self.occupied = 0

    @property
    def fccl(self):
        return (self.abr + self.size - self.occupied) % COUNTER_MODULUS

    def frame(self, credits, good):
        """Returns False when the frame is dropped at admission."""
        if self.size - self.occupied < credits:
            return False
        self.abr = (self.abr + credits) % COUNTER_MODULUS
        if good:
            self.occupied += credits
        return True

    def read(self, credits):
        self.occupied -= credits

    def flow_control(self, fctbs):
        self.abr = fctbs


# arbitration

class Arbiter:
    """Grant order of the classes: VL15, configuration, then the data VLs by
    the high- and low-priority tables, or round robin before the low table is
    written. A table is a list of (vl, weight) entries up to its end entry, and
    an entry (vl, weight, True) has bad parity. A bad entry is skipped like one
    of weight 0 and counted in parity_errors once, when the walk first passes
    it; rewriting the entry clears both."""

    def __init__(self, high=None, low=None, high_limit=255):
        self.tables = {"high": [], "low": []}
        self.bad = {"high": set(), "low": set()}
        self.found = {"high": set(), "low": set()}
        for name, table in (("high", high), ("low", low)):
            for index, entry in enumerate(table or []):
                self.tables[name].append(tuple(entry[:2]))
                if len(entry) > 2 and entry[2]:
                    self.bad[name].add(index)
        self.position = {"high": 0, "low": 0}
        self.remaining = {name: self.weight(name, 0) for name in self.tables}
        self.high_limit = high_limit
        self.high_count = 0
        self.next_vl = 0
        self.parity_errors = 0

    def weight(self, name, index):
        if index >= len(self.tables[name]) or index in self.bad[name]:
            return 0
        return self.tables[name][index][1]

    def write_entry(self, name, index, vl, weight, bad=False):
        self.tables[name][index] = (vl, weight)
        self.found[name].discard(index)
        if bad:
            self.bad[name].add(index)
        else:
            self.bad[name].discard(index)
        if index == self.position[name]:
            self.remaining[name] = self.weight(name, index)

    def candidate(self, name, ready):
        table = self.tables[name]
        for step in range(len(table)):
            index = (self.position[name] + step) % len(table)
            vl = table[index][0]
            if index in self.bad[name]:
                if index not in self.found[name]:
                    self.found[name].add(index)
                    self.parity_errors += 1
                continue
            if vl in ready and (self.weight(name, index) > 0 if step else self.remaining[name] > 0):
                return index
        return None

    def take(self, name, index, credits):
        table = self.tables[name]
        if index != self.position[name]:
            self.position[name] = index
            self.remaining[name] = self.weight(name, index)
        self.remaining[name] -= credits
        if self.remaining[name] <= 0:
            self.position[name] = (index + 1) % len(table)
            self.remaining[name] = self.weight(name, self.position[name])
        return table[index][0]

    def grant(self, requests, eligible_vls, credits):
        """requests: classes with a request (0-7 data VLs, 8 VL15, 9 configuration),
        eligible_vls: data VLs with credit for their head packet, credits: head
        packet credits per data VL. Returns the granted class or None."""
        for cls in (8, CONFIG_CLASS):
            if cls in requests:
                return cls
        ready = {vl for vl in range(8) if vl in requests and vl in eligible_vls}
        if not self.tables["low"]:
            for step in range(8):
                vl = (self.next_vl + step) % 8
                if vl in ready:
                    self.next_vl = (vl + 1) % 8
                    return vl
            return None
        high = self.candidate("high", ready) if self.tables["high"] else None
        low = self.candidate("low", ready)
        if high is None:
            self.high_count = 0
        limited = self.high_limit != 255 and self.high_count > 0 and self.high_count >= 64 * self.high_limit
        if high is not None and not (limited and low is not None):
            vl = self.take("high", high, credits[self.tables["high"][high][0]])
            self.high_count += credits[vl]
            return vl
        if low is not None:
            self.high_count = 0
            return self.take("low", low, credits[self.tables["low"][low][0]])
        return None


# cases

class Packet:
    def __init__(self, index, vl, pktlen, seed, error, hold, sent, grh=False):
        self.index = index
        self.vl = vl
        self.pktlen = pktlen
        self.seed = seed
        self.error = error
        self.hold = hold
        self.sent = sent
        self.dwords = make_packet(vl, pktlen, seed, grh)

    @property
    def credits(self):
        return credits_of(self.pktlen)

    @property
    def delivered(self):
        return self.error is None


class Case:
    def __init__(self):
        self.packets = []
        self.partitions = dict(RESET_PARTITIONS)
        self.partitions_changed = set()
        self.mtu = RESET_MTU
        self.mtu_set = False
        self.registers = {}
        self.rows = []
        self.corrupt_flow = 0
        self.grant_order = False
        self.open_credit = False


def parse_fields(tokens, line_number):
    fields = {}
    for token in tokens:
        if "=" not in token:
            raise CaseError("line %d: expected NAME=VALUE, got %r" % (line_number, token))
        name, value = token.split("=", 1)
        fields[name] = value
    return fields


def number(text, line_number):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError("line %d: bad number %r" % (line_number, text))


def parse_case(text):
    case = Case()
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        tokens = line.split()
        keyword = tokens[0]

        if keyword == "packet":
            fields = parse_fields(tokens[1:], line_number)
            unknown = set(fields) - {"vl", "pktlen", "payload", "seed", "error", "hold", "sent", "grh"}
            if unknown:
                raise CaseError("line %d: unknown field %s" % (line_number, sorted(unknown)[0]))
            vl = number(fields.get("vl", "0"), line_number)
            if not (0 <= vl <= 7 or vl == VL15):
                raise CaseError("line %d: VL %d is not a data VL or VL15" % (line_number, vl))
            if ("pktlen" in fields) == ("payload" in fields):
                raise CaseError("line %d: give exactly one of pktlen and payload" % line_number)
            grh = number(fields.get("grh", "0"), line_number)
            if grh not in (0, 1):
                raise CaseError("line %d: grh=0 or grh=1" % line_number)
            if "pktlen" in fields:
                pktlen = number(fields["pktlen"], line_number)
            else:
                pktlen = HEADER_DWORDS + GRH_DWORDS * grh + (number(fields["payload"], line_number) + 3) // 4
            if not MIN_PKTLEN <= pktlen <= MAX_PKTLEN:
                raise CaseError("line %d: PktLen %d out of range" % (line_number, pktlen))
            error = fields.get("error")
            if error not in (None, "vcrc", "gap"):
                raise CaseError("line %d: unknown error %r" % (line_number, error))
            sent = None
            if error == "gap":
                sent = 4 * number(fields.get("sent", "1"), line_number)
                if not 0 < sent < pktlen:
                    raise CaseError("line %d: a gap needs 1 .. PktLen/4 words sent" % line_number)
            elif "sent" in fields:
                raise CaseError("line %d: sent= goes with error=gap" % line_number)
            hold = number(fields.get("hold", "0"), line_number)
            if not 0 <= hold <= 255:
                raise CaseError("line %d: hold is 0 .. 255 cycles" % line_number)
            seed = number(fields.get("seed", str(len(case.packets) + 1)), line_number)
            case.packets.append(Packet(len(case.packets), vl, pktlen, seed, error, hold, sent, bool(grh)))

        elif keyword == "partition":
            if len(tokens) != 4:
                raise CaseError("line %d: partition VL BASE SIZE" % line_number)
            vl, base, size = (number(t, line_number) for t in tokens[1:])
            if not (0 <= vl <= 7 or vl == VL15):
                raise CaseError("line %d: no partition for VL %d" % (line_number, vl))
            case.partitions[vl] = (base, size)
            case.partitions_changed.add(vl)

        elif keyword == "mtu":
            if len(tokens) != 2:
                raise CaseError("line %d: mtu CODE" % line_number)
            case.mtu = number(tokens[1], line_number)
            case.mtu_set = True
            if not 1 <= case.mtu <= 5:
                raise CaseError("line %d: MTU code 1 .. 5" % line_number)

        elif keyword in ("fc_threshold", "err_threshold", "high_limit"):
            if len(tokens) != 2:
                raise CaseError("line %d: %s VALUE" % (line_number, keyword))
            address = {"fc_threshold": REG_FC_THRESHOLD, "err_threshold": REG_ERR_THRESHOLD,
                       "high_limit": REG_HIGH_LIMIT}[keyword]
            case.registers[address] = number(tokens[1], line_number)

        elif keyword == "table":
            # table high|low ROW VL WEIGHT VL WEIGHT [end=0|1] [invert=1|2|3]
            if not 7 <= len(tokens) <= 9 or tokens[1] not in ("high", "low"):
                raise CaseError("line %d: table high|low ROW VL WEIGHT VL WEIGHT [end=N] [invert=N]" % line_number)
            row, vl0, weight0, vl1, weight1 = (number(t, line_number) for t in tokens[2:7])
            fields = parse_fields(tokens[7:], line_number)
            unknown = set(fields) - {"end", "invert"}
            if unknown:
                raise CaseError("line %d: unknown field %s" % (line_number, sorted(unknown)[0]))
            end = number(fields["end"], line_number) if "end" in fields else None
            invert = number(fields.get("invert", "0"), line_number)
            if not 0 <= row < 32 or end not in (None, 0, 1) or not 0 <= invert <= 3:
                raise CaseError("line %d: row 0 .. 31, end=0 or end=1, invert=0 .. 3" % line_number)
            if not (0 <= vl0 <= 15 and 0 <= vl1 <= 15 and 0 <= weight0 <= 255 and 0 <= weight1 <= 255):
                raise CaseError("line %d: VL 0 .. 15, weight 0 .. 255" % line_number)
            case.rows.append((tokens[1], row, [(vl0, weight0, end == 0), (vl1, weight1, end == 1)], invert))

        elif keyword == "grant_order":
            if len(tokens) != 1:
                raise CaseError("line %d: grant_order takes no value" % line_number)
            case.grant_order = True

        elif keyword == "far_end":
            if tokens[1:] != ["open"]:
                raise CaseError("line %d: far_end open" % line_number)
            case.open_credit = True

        elif keyword == "corrupt_fc":
            if len(tokens) != 2 or case.corrupt_flow:
                raise CaseError("line %d: one corrupt_fc N per case" % line_number)
            case.corrupt_flow = number(tokens[1], line_number)
            if not 1 <= case.corrupt_flow <= 0xFFFF:
                raise CaseError("line %d: corrupt_fc 1 .. 65535" % line_number)

        else:
            raise CaseError("line %d: unknown keyword %r" % (line_number, keyword))

    check_case(case)
    return case


def case_tables(case):
    """The tables that the case's row writes leave, as Arbiter entry lists, or
    None for a table that no row with an end flag made valid. A row never
    written holds no entry, and entry 1 of a row that ends at entry 0 is not
    part of the table."""
    tables = {}
    for name in ("high", "low"):
        rows = {}
        end_row = None
        for table, row, entries, invert in case.rows:
            if table != name:
                continue
            rows[row] = (entries, invert)
            if entries[0][2] or entries[1][2]:
                end_row = row
        if end_row is None:
            tables[name] = None
            continue
        walk = []
        for row in range(end_row + 1):
            entries, invert = rows.get(row, ([(0, 0, False), (0, 0, True)], 0))
            for position, (vl, weight, _) in enumerate(entries):
                walk.append((vl, weight if vl <= 7 else 0, bool(invert >> position & 1)))
                if entries[0][2]:
                    break
        tables[name] = walk
    return tables


def check_case(case):
    tables = case_tables(case)
    if tables["low"] is not None:
        named = set()
        for name in ("high", "low"):
            named.update(vl for vl, weight, bad in tables[name] or [] if weight > 0 and not bad)
        for packet in case.packets:
            if packet.vl != VL15 and packet.vl not in named:
                raise CaseError("packet %d: VL%d has no table entry of nonzero weight and good parity, "
                                "so it is never granted" % (packet.index, packet.vl))
    limit = mtu_credits(case.mtu)
    for vl, (base, size) in case.partitions.items():
        if base + size > BUFFER_CREDITS:
            raise CaseError("partition of VL%d ends beyond the buffer" % vl)
        if vl == VL15 and size < 6:
            raise CaseError("VL15 needs at least 6 credits")
        if vl != VL15 and size and size < limit:
            raise CaseError("VL%d partition below the MTU's %d credits" % (vl, limit))
    spans = sorted((base, base + size, vl) for vl, (base, size) in case.partitions.items() if size)
    for (_, end, vl), (start, _, other) in zip(spans, spans[1:]):
        if start < end:
            raise CaseError("partitions of VL%d and VL%d overlap" % (vl, other))
    if case.grant_order and not case.open_credit:
        for vl in range(8):
            total = sum(p.credits for p in case.packets if p.vl == vl)
            if total > case.partitions.get(vl, (0, 0))[1]:
                raise CaseError("grant_order: the packets of VL%d need %d credits, more than its partition, "
                                "so the order would depend on the flow-control timing" % (vl, total))
    for packet in case.packets:
        size = case.partitions.get(packet.vl, (0, 0))[1]
        if packet.error and case.open_credit:
            raise CaseError("packet %d: errors are injected on the loopback, which a case for the far end "
                            "does not use" % packet.index)
        if packet.credits > size and not (case.open_credit and packet.vl != VL15):
            raise CaseError("packet %d needs %d credits, VL%d holds %d"
                            % (packet.index, packet.credits, packet.vl, size))
        if packet.vl != VL15 and 4 * packet.pktlen > mtu_bytes(case.mtu) + 128:
            raise CaseError("packet %d is longer than the MTU allows" % packet.index)


def entry_bits(vl, weight, end):
    low = (end << 12) | (vl << 8) | weight
    parity = bin(low).count("1") & 1
    return (parity << 13) | low


def config_word(command, address, data):
    return (command << 124) | (address << 112) | data


def configuration(case):
    """Configuration commands of the case, in an order the decoder accepts."""
    commands = []
    changed = sorted(case.partitions_changed)
    if not changed and case.mtu_set:
        commands.append(config_word(CMD_WRITE, REG_MTU, case.mtu))
    if changed:
        commands.append(config_word(CMD_WRITE, REG_LINK_CTRL, 1))
        for vl in changed:
            if vl != VL15:
                commands.append(config_word(CMD_WRITE, REG_PARTITION + vl, 0))
        if case.mtu_set:
            commands.append(config_word(CMD_WRITE, REG_MTU, case.mtu))
        for vl in [v for v in changed if v != VL15] + [v for v in changed if v == VL15]:
            base, size = case.partitions[vl]
            address = REG_PARTITION_VL15 if vl == VL15 else REG_PARTITION + vl
            commands.append(config_word(CMD_WRITE, address, (size << 8) | base))
    for address, value in sorted(case.registers.items()):
        commands.append(config_word(CMD_WRITE, address, value))
    for table, row, entries, invert in case.rows:
        command = CMD_HIGH_ROW if table == "high" else CMD_LOW_ROW
        data = (invert << 28) | (entry_bits(*entries[1]) << 14) | entry_bits(*entries[0])
        commands.append(config_word(command, row, data))
    if changed:
        commands.append(config_word(CMD_WRITE, REG_LINK_CTRL, 0))
    return commands


def credit_accounting(case):
    """Per data VL, the credit figures once every packet of the case has been
    framed, received, read and followed by one flow-control packet each way."""
    figures = {}
    for vl in range(8):
        size = case.partitions.get(vl, (0, 0))[1]
        if not size:
            continue
        transmit = TransmitCredits()
        receive = ReceiveCredits(size)
        transmit.flow_control(receive.fccl)
        for packet in (p for p in case.packets if p.vl == vl):
            if not transmit.eligible(packet.credits):
                raise AssertionError("VL%d packet %d can never be granted" % (vl, packet.index))
            transmit.grant(packet.credits)
            transmit.frame_start(packet.credits)
            if not receive.frame(packet.credits, packet.delivered):
                raise AssertionError("VL%d packet %d overflows" % (vl, packet.index))
            if packet.delivered:
                receive.read(packet.credits)
            receive.flow_control(transmit.fctbs)
            transmit.flow_control(receive.fccl)
        figures[vl] = {"granted": transmit.granted, "fctbs": transmit.fctbs,
                       "abr": receive.abr, "fccl": receive.fccl,
                       "packets": sum(1 for p in case.packets if p.vl == vl)}
    return figures


def grant_order(case):
    """The data packets in grant order, with every packet of the case waiting from the start and
    every VL eligible until its last packet is granted."""
    tables = case_tables(case)
    arbiter = Arbiter(tables["high"], tables["low"], case.registers.get(REG_HIGH_LIMIT, 0))
    waiting = {vl: [p for p in case.packets if p.vl == vl] for vl in range(8)}
    order = []
    while any(waiting.values()):
        requests = {vl for vl, packets in waiting.items() if packets}
        credits = {vl: waiting[vl][0].credits for vl in requests}
        vl = arbiter.grant(requests, requests, credits)
        if vl is None:
            raise CaseError("grant_order: no grant for VLs %s" % sorted(requests))
        order.append(waiting[vl].pop(0))
    return order


# expected files

def header(case_path):
    return "// generated by python3 model/wezen_ll_model.py %s, do not edit\n" % case_path


def transmit_file(case, case_path):
    lines = [header(case_path)]
    records = []
    commands = configuration(case)
    for position, command in enumerate(commands):
        records.append((0, CONFIG_CLASS, position == 0, position == len(commands) - 1, 3, command))
    for packet in case.packets:
        words = crossbar_words(packet.dwords)
        cls = 8 if packet.vl == VL15 else packet.vl
        for position, (data, sop, eop, dwords) in enumerate(words):
            wait = packet.hold if sop else 0
            if packet.sent is not None and position == packet.sent // 4:
                wait = 255
            records.append((wait, cls, sop, eop, dwords, data))
    lines.append("%08x\n" % len(records))
    for wait, cls, sop, eop, dwords, data in records:
        control = (cls << 4) | (sop << 3) | (eop << 2) | dwords
        lines.append("%02x%02x%032x\n" % (wait, control, data))
    return "".join(lines)


def receive_file(case, case_path):
    lines = [header(case_path)]
    records = []
    for vl in list(range(8)) + [VL15]:
        for packet in (p for p in case.packets if p.vl == vl and p.delivered):
            for data, sop, eop, dwords in crossbar_words(packet.dwords):
                records.append((vl, sop, eop, dwords, data))
    lines.append("%08x\n" % len(records))
    for vl, sop, eop, dwords, data in records:
        lines.append("%02x%032x\n" % ((vl << 4) | (sop << 3) | (eop << 2) | dwords, data))
    return "".join(lines)


def frames_file(case, case_path):
    lines = [header(case_path)]
    frames = []
    for packet in case.packets:
        frame = data_frame(packet.dwords, packet.sent)
        code = {None: 0, "vcrc": 1, "gap": 2}[packet.error]
        frames.append([(code << 16) | packet.index] + frame)
    lines.append("%08x\n" % ((case.corrupt_flow << 16) | len(frames)))
    for frame in frames:
        lines.extend("%08x\n" % d for d in frame)
    return "".join(lines)


def grants_file(case, case_path):
    lines = [header(case_path)]
    order = grant_order(case)
    lines.append("%08x\n" % len(order))
    for packet in order:
        lines.append("%08x\n" % ((packet.vl << 24) | (packet.credits << 16) | packet.index))
    return "".join(lines)


OUTPUTS = (("tx", transmit_file), ("rx", receive_file), ("frames", frames_file))


def expected_files(case_path):
    with open(case_path) as handle:
        case = parse_case(handle.read())
    stem = os.path.splitext(case_path)[0]
    shown = os.path.relpath(case_path)
    outputs = OUTPUTS + ((("grants", grants_file),) if case.grant_order else ())
    return case, {"%s.%s.hex" % (stem, name): make(case, shown) for name, make in outputs}


def self_test():
    failures = []
    if crc16_register(b"1234") != 0xDA25:
        failures.append("CRC register over '1234' is %04x, not da25" % crc16_register(b"1234"))
    if fsd(FRAME_FLOW, 2) != 0xFB200283 or parse_fsd(fsd(FRAME_DATA, 7)) != (FRAME_DATA, 7):
        failures.append("frame start dword")
    stream = link_stream([data_frame(make_packet(3, 21, 5)), flow_frame(1, 0x123, 3, 0x456)])
    if destripe(stripe(stream)) != stream:
        failures.append("striping round trip")
    if ts1(2) != 0xBC01024A or ts2(3) != 0xBC02034A:
        failures.append("training words")
    marked = insert_markers([[IDLE] * 2047] * 4)
    if [i for i, word in enumerate(marked[0]) if word == MARKER] != [1023, 2047]:
        failures.append("marker positions")
    if stripe([0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F])[1] != [0x0105090D]:
        failures.append("lane byte order")
    kind, _, good = parse_frame(flow_frame(0, 1, 2, 3))
    if kind != "flow" or not good:
        failures.append("flow-control frame check")
    _, _, good = parse_frame(data_frame(make_packet(0, 30, 9), sent=8))
    if good:
        failures.append("a frame with fill passes its VCRC")
    if not eligible(0x005, 0xFFE, 7) or eligible(0x005, 0xFFF, 7):
        failures.append("eligibility across the counter wrap")
    arbiter = Arbiter(low=[(0, 4), (1, 4)])
    order = [arbiter.grant({0, 1}, {0, 1}, {0: 2, 1: 3}) for _ in range(6)]
    if order != [0, 0, 1, 1, 0, 0] or arbiter.grant({0, 1, 8}, {0, 1}, {0: 2, 1: 3}) != 8:
        failures.append("table walk %s" % order)
    arbiter = Arbiter(high=[(3, 8, True)], low=[(0, 4), (1, 4, True), (2, 4)], high_limit=0)
    order = [arbiter.grant({0, 1, 2, 3}, {0, 1, 2, 3}, {0: 2, 1: 2, 2: 2, 3: 2}) for _ in range(8)]
    if order != [0, 0, 2, 2] * 2 or arbiter.parity_errors != 2:
        failures.append("table walk past bad entries %s, %d counted" % (order, arbiter.parity_errors))
    arbiter.write_entry("high", 0, 3, 8)
    if arbiter.grant({3}, {3}, {3: 2}) != 3 or arbiter.parity_errors != 2:
        failures.append("rewritten entry")
    arbiter = Arbiter(high=[(0, 8)], low=[(1, 8)], high_limit=0)
    order = [arbiter.grant({0, 1}, {0, 1}, {0: 2, 1: 2}) for _ in range(4)]
    if order != [0, 1, 0, 1]:
        failures.append("limit of high priority 0 %s" % order)
    if (make_packet(1, 20, 3, grh=True)[0] >> 16) & 0x3 != 0x3 or (make_packet(1, 20, 3)[0] >> 16) & 0x3 != 0x2:
        failures.append("LNH of a packet with and without a GRH")
    case = parse_case("mtu 5\nhigh_limit 1\n")
    if [word >> 112 for word in configuration(case)] != [0x1001, 0x1002]:
        failures.append("settings without a partition change written with the link up")
    for failure in failures:
        print("FAIL: self-test: %s" % failure)
    if not failures:
        print("PASS: self-test")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Wezen-LL reference model")
    parser.add_argument("cases", nargs="*", help="case files (tests/cases/*.case)")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed expected files with fresh ones")
    parser.add_argument("--credits", action="store_true", help="print the credit figures")
    parser.add_argument("--self-test", action="store_true", help="check the encoders")
    options = parser.parse_args()

    ok = True
    if options.self_test or options.check:
        ok = self_test()
    if not options.cases and not options.self_test:
        parser.error("no case file given")

    for case_path in options.cases:
        try:
            case, files = expected_files(case_path)
        except (OSError, CaseError, AssertionError) as error:
            print("FAIL: %s: %s" % (case_path, error))
            ok = False
            continue
        if options.credits:
            for vl, figure in credit_accounting(case).items():
                print("%s VL%d packets %d granted %03x FCTBS %03x ABR %03x FCCL %03x"
                      % (case_path, vl, figure["packets"], figure["granted"],
                         figure["fctbs"], figure["abr"], figure["fccl"]))
        for path, text in files.items():
            if options.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except OSError:
                    same = False
                if not same:
                    print("FAIL: %s differs from a fresh one, run python3 model/wezen_ll_model.py %s"
                          % (path, case_path))
                    ok = False
                else:
                    print("PASS: %s" % path)
            elif not options.credits:
                with open(path, "w") as handle:
                    handle.write(text)
                print("wrote %s" % path)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
