#!/usr/bin/env python3
# HFC reference model

import argparse
import enum
import sys

HASH32_INIT = 0x2B7E1516
HASH32_KEYS = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5D2D1E2F,
               0xC2B2AE35, 0x27D4EB2F, 0x165667B1, 0xD3A2646C)
HASH16_INIT = 0x6A09
HASH16_KEYS = (0x8F1B, 0x3C6E, 0xD2A5, 0x5B97, 0xE4C3, 0x1F2D, 0xA659, 0x74B1)

MASK40 = (1 << 40) - 1
MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF
SCRUB_PERIOD = 1 << 24
COUNT_MAX = 0xFFFF
SCORE_MAX = 0xFFFF
SEQUENCE_MODULUS = 32
FLOWS = 512
LANES = 4

CONTENT_LENGTH_DIGITS = 8
CHUNK_SIZE_DIGITS = 7

PASS = 0
CHALLENGE = 1
RATE_LIMIT = 2
DROP = 3
ACTION_NAMES = ("pass", "challenge", "rate-limit", "drop")


# Hash functions

def rotate_left(value, amount, width):
    amount %= width
    mask = (1 << width) - 1
    return ((value << amount) | (value >> (width - amount))) & mask


def spread(byte, keys):
    value = 0
    for bit, key in enumerate(keys):
        if byte >> bit & 1:
            value ^= key
    return value


SPREAD32 = tuple(spread(byte, HASH32_KEYS) for byte in range(256))
SPREAD16 = tuple(spread(byte, HASH16_KEYS) for byte in range(256))


def hash32_update(state, byte):
    return rotate_left(state, 5, 32) ^ SPREAD32[byte]


def hash16_update(state, byte):
    return rotate_left(state, 3, 16) ^ SPREAD16[byte]


def hash32(data, state=HASH32_INIT):
    for byte in data:
        state = hash32_update(state, byte)
    return state


def hash16(data, state=HASH16_INIT):
    for byte in data:
        state = hash16_update(state, byte)
    return state


def lowercase(byte):
    return byte + 32 if 0x41 <= byte <= 0x5A else byte


def host_hash(data):
    return hash32(bytes(lowercase(byte) for byte in data))


def hash32_beat(state, data):
    count = len(data)
    value = rotate_left(state, 5 * count, 32)
    for position, byte in enumerate(data):
        value ^= rotate_left(SPREAD32[byte], 5 * (count - 1 - position), 32)
    return value


def hash16_beat(state, data):
    count = len(data)
    value = rotate_left(state, 3 * count, 16)
    for position, byte in enumerate(data):
        value ^= rotate_left(SPREAD16[byte], 3 * (count - 1 - position), 16)
    return value


# Parser

class State(enum.IntEnum):
    REQ_START = 0
    METHOD = 1
    URI = 2
    VERSION = 3
    HEADER = 4
    BODY = 5
    CHUNK_SIZE = 6
    CHUNK_DATA = 7
    CHUNK_END = 8
    TRAILER = 9
    LOST = 10


class Field(enum.IntEnum):
    NAME = 0
    VALUE_LEAD = 1
    VALUE = 2
    IGNORE = 3


HEADER_NAMES = {
    b"host": "host",
    b"user-agent": "user_agent",
    b"content-length": "content_length",
    b"transfer-encoding": "transfer_encoding",
}
LONGEST_NAME = max(len(name) for name in HEADER_NAMES)
CHUNKED = b"chunked"
HEX_DIGITS = b"0123456789abcdefABCDEF"


class Request:
    __slots__ = ("lane", "flow", "sequence", "uri_hash", "host_hash", "ua_hash", "src")

    def __init__(self, lane, flow, sequence, uri_hash, host_hash, ua_hash, src):
        self.lane = lane
        self.flow = flow
        self.sequence = sequence
        self.uri_hash = uri_hash
        self.host_hash = host_hash
        self.ua_hash = ua_hash
        self.src = src

    def __repr__(self):
        return ("Request(lane=%d, flow=%d, sequence=%d, uri=%08x, host=%08x, ua=%04x, src=%08x)"
                % (self.lane, self.flow, self.sequence, self.uri_hash, self.host_hash,
                   self.ua_hash, self.src))


class FlowParser:
    def __init__(self, lane=0, flow=0):
        self.lane = lane
        self.flow = flow
        self.sequence = 0
        self.src = 0
        self.state = State.REQ_START
        self.clear_request()

    def clear_request(self):
        self.uri_hash = HASH32_INIT
        self.host_hash = HASH32_INIT
        self.ua_hash = HASH16_INIT
        self.content_length = 0
        self.content_length_valid = True
        self.chunked = False
        self.remaining = 0
        self.start_line()

    def start_line(self):
        self.line_length = 0
        self.line_cr = False
        self.field = Field.NAME
        self.name = bytearray()
        self.header = None
        self.digits = 0
        self.number = 0
        self.value_state = 0

    def begin_segment(self, src, new):
        if new:
            self.sequence = 0
            self.state = State.REQ_START
            self.clear_request()
        self.src = src

    def line_is_empty(self):
        return self.line_length == 0 or (self.line_length == 1 and self.line_cr)

    def feed(self, byte):
        """Absorb one byte and return the request that it completes, if any."""
        state = self.state

        # Skip bodies and lost streams
        if state == State.LOST:
            return None
        if state == State.BODY:
            self.remaining -= 1
            if self.remaining == 0:
                self.state = State.REQ_START
            return None
        if state == State.CHUNK_DATA:
            self.remaining -= 1
            if self.remaining == 0:
                self.state = State.CHUNK_END
                self.value_state = 0
            return None

        # Skip blank lines between requests
        if state == State.REQ_START:
            if byte in (0x0D, 0x0A):
                return None
            self.state = State.METHOD
            return None

        # Split the request line
        if state == State.METHOD:
            if byte == 0x20:
                self.state = State.URI
            elif byte == 0x0A:
                self.state = State.HEADER
                self.start_line()
            return None
        if state == State.URI:
            if byte == 0x20 or byte == 0x0D:
                self.state = State.VERSION
            elif byte == 0x0A:
                self.state = State.HEADER
                self.start_line()
            else:
                self.uri_hash = hash32_update(self.uri_hash, byte)
            return None
        if state == State.VERSION:
            if byte == 0x0A:
                self.state = State.HEADER
                self.start_line()
            return None

        if state == State.HEADER:
            return self.header_byte(byte)
        if state == State.CHUNK_SIZE:
            self.chunk_size_byte(byte)
            return None
        if state == State.CHUNK_END:
            self.chunk_end_byte(byte)
            return None
        if state == State.TRAILER:
            if byte == 0x0A:
                if self.line_is_empty():
                    self.state = State.REQ_START
                self.start_line()
            else:
                self.line_length += 1
                self.line_cr = byte == 0x0D
            return None
        raise AssertionError(state)

    def header_byte(self, byte):
        if byte == 0x0A:
            if self.line_is_empty():
                return self.end_of_headers()
            self.end_value()
            self.start_line()
            return None
        self.line_length += 1
        self.line_cr = byte == 0x0D

        # Match the name
        if self.field == Field.NAME:
            if byte == 0x3A:
                self.header = HEADER_NAMES.get(bytes(self.name).lower()) \
                    if len(self.name) <= LONGEST_NAME else None
                self.open_value()
            elif len(self.name) <= LONGEST_NAME:
                self.name.append(byte)
            return None

        # Drop leading blanks
        if self.field == Field.VALUE_LEAD:
            if byte in (0x20, 0x09):
                return None
            self.field = Field.VALUE

        if self.field == Field.VALUE:
            if byte == 0x0D:
                self.end_value()
            else:
                self.value_byte(byte)
        return None

    def open_value(self):
        self.field = Field.VALUE_LEAD if self.header else Field.IGNORE
        self.digits = 0
        self.number = 0
        self.value_state = 0
        if self.header == "host":
            self.host_hash = HASH32_INIT
        elif self.header == "user_agent":
            self.ua_hash = HASH16_INIT

    def value_byte(self, byte):
        header = self.header
        if header == "host":
            self.host_hash = hash32_update(self.host_hash, lowercase(byte))
        elif header == "user_agent":
            self.ua_hash = hash16_update(self.ua_hash, byte)
        elif header == "content_length":
            self.content_length_byte(byte)
        elif header == "transfer_encoding":
            self.transfer_encoding_byte(byte)

    # Value states: 0 in the digits, 1 in trailing blanks, 2 invalid
    def content_length_byte(self, byte):
        if self.value_state == 0 and 0x30 <= byte <= 0x39:
            self.digits += 1
            self.number = self.number * 10 + byte - 0x30
            if self.digits > CONTENT_LENGTH_DIGITS:
                self.value_state = 2
        elif self.value_state < 2 and byte in (0x20, 0x09):
            self.value_state = 1
        else:
            self.value_state = 2

    # Value states: 0 to 7 letters matched, 8 in trailing blanks, 9 no match
    def transfer_encoding_byte(self, byte):
        matched = self.value_state
        if matched < len(CHUNKED) and lowercase(byte) == CHUNKED[matched]:
            self.value_state += 1
        elif matched >= len(CHUNKED) and matched != 9 and byte in (0x20, 0x09):
            self.value_state = 8
        else:
            self.value_state = 9

    def end_value(self):
        if self.field not in (Field.VALUE_LEAD, Field.VALUE):
            return
        if self.header == "content_length":
            self.content_length = self.number
            self.content_length_valid = (self.value_state < 2
                                         and 1 <= self.digits <= CONTENT_LENGTH_DIGITS)
        elif self.header == "transfer_encoding":
            if self.value_state in (len(CHUNKED), 8):
                self.chunked = True
        self.field = Field.IGNORE

    def end_of_headers(self):
        request = Request(self.lane, self.flow, self.sequence, self.uri_hash,
                          self.host_hash, self.ua_hash, self.src)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        chunked = self.chunked
        valid = self.content_length_valid
        length = self.content_length
        self.clear_request()
        if chunked:
            self.state = State.CHUNK_SIZE
        elif not valid:
            self.state = State.LOST
        elif length > 0:
            self.state = State.BODY
            self.remaining = length
        else:
            self.state = State.REQ_START
        return request

    # Size line states: 0 in the digits, 1 after CR, 2 in an extension
    def chunk_size_byte(self, byte):
        if self.value_state == 0:
            if byte in HEX_DIGITS:
                self.digits += 1
                self.number = self.number * 16 + int(chr(byte), 16)
                if self.digits > CHUNK_SIZE_DIGITS:
                    self.state = State.LOST
                return
            if self.digits == 0:
                self.state = State.LOST
            elif byte == 0x3B:
                self.value_state = 2
            elif byte == 0x0D:
                self.value_state = 1
            elif byte == 0x0A:
                self.end_chunk_size()
            else:
                self.state = State.LOST
        elif self.value_state == 1:
            if byte == 0x0A:
                self.end_chunk_size()
            else:
                self.state = State.LOST
        elif byte == 0x0A:
            self.end_chunk_size()

    def end_chunk_size(self):
        size = self.number
        self.digits = 0
        self.number = 0
        self.value_state = 0
        if size == 0:
            self.state = State.TRAILER
            self.start_line()
        else:
            self.state = State.CHUNK_DATA
            self.remaining = size

    def chunk_end_byte(self, byte):
        if self.value_state == 0 and byte == 0x0D:
            self.value_state = 1
        elif byte == 0x0A:
            self.state = State.CHUNK_SIZE
            self.value_state = 0
            self.digits = 0
            self.number = 0
        else:
            self.state = State.LOST


class LaneParser:
    def __init__(self, lane=0):
        self.lane = lane
        self.flows = {}
        self.held = None

    def clear(self):
        """Return every flow to REQ_START with sequence number 0, as rst_n or a memory test does."""
        self.flows = {}
        self.held = None

    def flow(self, flow):
        if flow not in self.flows:
            self.flows[flow] = FlowParser(self.lane, flow)
        return self.flows[flow]

    def beat(self, flow, data, sos=True, new=False, src=0):
        """Parse the valid bytes of one beat and return the requests that end in it."""
        parser = self.flow(flow)

        # Start the rest of a segment cut by a clear as a new connection, with its own in_src
        if sos or self.held is None:
            parser.begin_segment(src, new or not sos)
        self.held = flow
        requests = []
        for byte in data:
            request = parser.feed(byte)
            if request is not None:
                requests.append(request)
        return requests

    def segment(self, flow, data, new=False, src=0):
        return self.beat(flow, data, True, new, src)


# Counters and decay

def decay(count, stamp, now, half_life):
    """Decay a count stored at stamp (tm_time[23:0]) to now (tm_time, units of 256 cycles)."""
    shift_base = half_life - 8
    elapsed = (now - stamp) & MASK24
    then = (now - elapsed) & MASK32
    # Take the epoch difference modulo 2^(32-k), not 2^32, so that it stays small when
    # tm_time wraps between the two accesses.
    epochs = ((now >> shift_base) - (then >> shift_base)) & (MASK32 >> shift_base)
    return count >> min(epochs, 16)


# The background scrub applies decay with n = 0 and refreshes the stamp. Shifts compose
# ((c >> a) >> b == c >> (a + b), and both sides are 0 once a + b reaches 16) and epoch
# differences telescope across the scrub's time, so a scrubbed entry decays to the same
# count later. The scrub also invalidates entries that reach 0. That is neutral only
# because the client counter treats a valid entry whose decayed count is 0 exactly like an
# invalid one: it never hits and it is replaced first. With a plain valid bit, such an entry
# steers a tie-break to the other way and a later rate differs. The model therefore runs
# the scrub only to keep its 24-bit stamps inside their window on long idle gaps.

class ClientCounter:
    SETS = 256
    WAYS = 2

    def __init__(self):
        self.ways = [[None] * self.SETS for _ in range(self.WAYS)]

    @staticmethod
    def key(src, host):
        return (src ^ rotate_left(host, 16, 32)) & MASK32

    @staticmethod
    def set_and_tag(key):
        return (key & 0xFF) ^ (key >> 8 & 0xFF), key >> 9

    def access(self, src, host, now, half_life):
        """Count one request of (src, host) and return the client rate."""
        index, tag = self.set_and_tag(self.key(src, host))
        decayed = []
        for way in range(self.WAYS):
            entry = self.ways[way][index]
            decayed.append(0 if entry is None else decay(entry[1], entry[2], now, half_life))

        # Pick hit, empty way, then smaller count
        hit = [way for way in range(self.WAYS)
               if decayed[way] and self.ways[way][index][0] == tag]
        if hit:
            way = hit[0]
            count = min(decayed[way] + 1, COUNT_MAX)
        else:
            if decayed[0] == 0:
                way = 0
            elif decayed[1] == 0:
                way = 1
            else:
                way = 0 if decayed[0] <= decayed[1] else 1
            count = 1
        self.ways[way][index] = (tag, count, now & MASK24)
        return count

    def scrub(self, now, half_life):
        for way in range(self.WAYS):
            for index, entry in enumerate(self.ways[way]):
                if entry is None:
                    continue
                count = decay(entry[1], entry[2], now, half_life)
                self.ways[way][index] = (entry[0], count, now & MASK24) if count else None

    def entry(self, src, host):
        index, tag = self.set_and_tag(self.key(src, host))
        for way in range(self.WAYS):
            entry = self.ways[way][index]
            if entry is not None and entry[0] == tag and entry[1]:
                return way, index, entry
        return None


class UriBanks:
    def __init__(self, banks=4):
        assert banks in (2, 4, 8)
        self.banks = banks
        self.table = {}

    def locate(self, uri_hash):
        bank = uri_hash & (self.banks - 1)
        if self.banks == 8:
            index = uri_hash >> 3 & 0x7F
        else:
            index = uri_hash >> 2 & 0xFF
        return bank, index, uri_hash >> 10

    def access(self, uri_hash, now, half_life, joined=1):
        """Add joined requests to one entry and return the count each one gets, in order."""
        bank, index, tag = self.locate(uri_hash)
        entry = self.table.get((bank, index))
        base = 0
        if entry is not None and entry[0] == tag:
            base = decay(entry[1], entry[2], now, half_life)
        counts = [min(base + position, COUNT_MAX) for position in range(1, joined + 1)]
        self.table[(bank, index)] = (tag, counts[-1], now & MASK24)
        return counts

    def scrub(self, now, half_life):
        for place, entry in list(self.table.items()):
            count = decay(entry[1], entry[2], now, half_life)
            if count:
                self.table[place] = (entry[0], count, now & MASK24)
            else:
                del self.table[place]


# Registers

REGISTER_ID = 0x00
REGISTER_WEIGHTS = 0x01
REGISTER_T_CHALLENGE = 0x02
REGISTER_T_LIMIT = 0x03
REGISTER_T_DROP = 0x04
REGISTER_HALF_LIFE = 0x05
REGISTER_MBIST_CONTROL = 0x06
REGISTER_MBIST_STATUS = 0x07
REGISTER_TIME = 0x08

REGISTER_RESET = {
    REGISTER_ID: 0x48464301,
    REGISTER_WEIGHTS: 0x0101,
    REGISTER_T_CHALLENGE: 0x0100,
    REGISTER_T_LIMIT: 0x0400,
    REGISTER_T_DROP: 0x1000,
    REGISTER_HALF_LIFE: 0x1414,
    REGISTER_MBIST_CONTROL: 0,
    REGISTER_MBIST_STATUS: 0,
    REGISTER_TIME: 0,
}
REGISTER_NAMES = {
    REGISTER_ID: "ID",
    REGISTER_WEIGHTS: "WEIGHTS",
    REGISTER_T_CHALLENGE: "T_CHALLENGE",
    REGISTER_T_LIMIT: "T_LIMIT",
    REGISTER_T_DROP: "T_DROP",
    REGISTER_HALF_LIFE: "HALF_LIFE",
    REGISTER_MBIST_CONTROL: "MBIST_CONTROL",
    REGISTER_MBIST_STATUS: "MBIST_STATUS",
    REGISTER_TIME: "TIME",
}
HALF_LIFE_MIN = 8
HALF_LIFE_MAX = 35


def clamp_half_life(value):
    return min(max(value, HALF_LIFE_MIN), HALF_LIFE_MAX)


class TimeBase:
    """The cycle counter of hfc_time, of which tm_time is bits 39:8."""

    def __init__(self):
        self.cycles = 0

    @property
    def now(self):
        return self.cycles >> 8

    def step(self, cycles=1):
        """Count cycles and return the tm_time of every scrub window that opens on the way."""
        start = self.cycles
        self.cycles = start + cycles
        first = (start // SCRUB_PERIOD + 1) * SCRUB_PERIOD
        opened = [(edge >> 8) & MASK32 for edge in range(first, self.cycles + 1, SCRUB_PERIOD)]
        self.cycles &= MASK40
        return opened

    def preset(self, value):
        """Load tm_time at an edge, in place of that edge's count, and return the window it opens."""
        before = self.now
        self.cycles = (value & MASK32) << 8 | (self.cycles + 1) & 0xFF
        if self.now & 0xFFFF == 0 and before & 0xFFFF != 0:
            return [self.now]
        return []


class Registers:
    def __init__(self):
        self.values = dict(REGISTER_RESET)
        self.time = TimeBase()

    def read(self, address):
        if address == REGISTER_TIME:
            return self.time.now
        return self.values.get(address, 0)

    def write(self, address, data):
        """Write a register and return the tm_time of any scrub window that the write opens."""
        data &= MASK32
        if address == REGISTER_TIME:
            return self.time.preset(data)
        if address == REGISTER_WEIGHTS:
            self.values[address] = data & 0xFFFF
        elif address in (REGISTER_T_CHALLENGE, REGISTER_T_LIMIT, REGISTER_T_DROP):
            self.values[address] = data & 0xFFFF
        elif address == REGISTER_HALF_LIFE:
            client = clamp_half_life(data & 0x3F)
            uri = clamp_half_life(data >> 8 & 0x3F)
            self.values[address] = uri << 8 | client
        elif address == REGISTER_MBIST_CONTROL:
            self.values[address] = data & 1
        return []

    @property
    def weight_client(self):
        return self.values[REGISTER_WEIGHTS] & 0xFF

    @property
    def weight_uri(self):
        return self.values[REGISTER_WEIGHTS] >> 8 & 0xFF

    @property
    def thresholds(self):
        return (self.values[REGISTER_T_CHALLENGE], self.values[REGISTER_T_LIMIT],
                self.values[REGISTER_T_DROP])

    @property
    def half_life_client(self):
        return self.values[REGISTER_HALF_LIFE] & 0x3F

    @property
    def half_life_uri(self):
        return self.values[REGISTER_HALF_LIFE] >> 8 & 0x3F


# Scorer and verdict

def score(weight_client, client_rate, weight_uri, uri_rate):
    return min(weight_client * client_rate + weight_uri * uri_rate, SCORE_MAX)


def action(value, thresholds):
    challenge, limit, drop = thresholds
    if value >= drop:
        return DROP
    if value >= limit:
        return RATE_LIMIT
    if value >= challenge:
        return CHALLENGE
    return PASS


def pack_verdict(flow, sequence, verdict_action, verdict_score, ua_hash):
    return (flow << 39 | sequence << 34 | verdict_action << 32 | verdict_score << 16
            | ua_hash)


def unpack_verdict(verdict):
    return {
        "flow": verdict >> 39 & 0x1FF,
        "sequence": verdict >> 34 & 0x1F,
        "action": verdict >> 32 & 0x3,
        "score": verdict >> 16 & 0xFFFF,
        "ua_hash": verdict & 0xFFFF,
    }


# Whole classifier

class Classifier:
    def __init__(self, lanes=LANES, uri_banks=4):
        self.registers = Registers()
        self.parsers = [LaneParser(lane) for lane in range(lanes)]
        self.clients = [ClientCounter() for _ in range(lanes)]
        self.uri_banks = UriBanks(uri_banks)

    def beat(self, lane, flow, data, sos=True, new=False, src=0):
        return self.parsers[lane].beat(flow, data, sos, new, src)

    def erase(self):
        """Clear every flow context and count, as a memory test does."""
        for parser in self.parsers:
            parser.clear()
        self.clients = [ClientCounter() for _ in self.clients]
        self.uri_banks = UriBanks(self.uri_banks.banks)

    def core_reset(self):
        """Return to the state after rst_n and its clearing sweep."""
        self.erase()
        self.registers = Registers()

    def client_rate(self, request, now):
        return self.clients[request.lane].access(request.src, request.host_hash, now,
                                                 self.registers.half_life_client)

    def verdict(self, request, client_rate, uri_rate):
        registers = self.registers
        value = score(registers.weight_client, client_rate, registers.weight_uri, uri_rate)
        return pack_verdict(request.flow, request.sequence,
                            action(value, registers.thresholds), value, request.ua_hash)

    def classify(self, request, now):
        """Score one request served alone by its URI bank."""
        client = self.client_rate(request, now)
        uri = self.uri_banks.access(request.uri_hash, now, self.registers.half_life_uri)[0]
        return self.verdict(request, client, uri)

    def classify_joined(self, requests, now):
        """Score requests of several lanes for one URI entry, joined in round-robin order."""
        clients = [self.client_rate(request, now) for request in requests]
        uris = self.uri_banks.access(requests[0].uri_hash, now,
                                     self.registers.half_life_uri, len(requests))
        return [self.verdict(request, client, uri)
                for request, client, uri in zip(requests, clients, uris)]

    def scrub(self, now):
        for client in self.clients:
            client.scrub(now, self.registers.half_life_client)
        self.uri_banks.scrub(now, self.registers.half_life_uri)

    @property
    def now(self):
        return self.registers.time.now

    # A pass takes up to 16,384 cycles. Scrubbing every entry where its window opens gives the
    # same later counts as long as HALF_LIFE is not written during the pass.
    def advance(self, cycles):
        """Let cycles pass on the time base and run the scrub passes that start meanwhile."""
        for now in self.registers.time.step(cycles):
            self.scrub(now)

    def write(self, address, data):
        """Write a register at the next edge and run the scrub pass that this edge may start."""
        if address == REGISTER_TIME:
            opened = self.registers.write(address, data)
        else:
            opened = self.registers.time.step(1)
            self.registers.write(address, data)
        for now in opened:
            self.scrub(now)


# Command line

def unescape(text):
    return text.encode("latin-1").decode("unicode_escape").encode("latin-1")


def command_hash(arguments):
    for text in arguments.text:
        data = unescape(text)
        print("%-24r hash32 %08x  host %08x  hash16 %04x"
              % (data, hash32(data), host_hash(data), hash16(data)))


def command_parse(arguments):
    if arguments.file == "-":
        data = sys.stdin.buffer.read()
    else:
        with open(arguments.file, "rb") as stream:
            data = stream.read()
    classifier = Classifier()
    for address, value in arguments.write or []:
        classifier.registers.write(int(address, 0), int(value, 0))
    requests = classifier.beat(0, arguments.flow, data, True, True, int(arguments.src, 0))
    for request in requests:
        verdict = classifier.classify(request, 0)
        fields = unpack_verdict(verdict)
        print("%012x  flow %d seq %d %-10s score %5d  ua %04x  uri %08x  host %08x"
              % (verdict, fields["flow"], fields["sequence"], ACTION_NAMES[fields["action"]],
                 fields["score"], fields["ua_hash"], request.uri_hash, request.host_hash))
    parser = classifier.parsers[0].flow(arguments.flow)
    print("final state %s, sequence %d" % (parser.state.name, parser.sequence))


def command_verdict(arguments):
    for text in arguments.verdict:
        fields = unpack_verdict(int(text, 16))
        print("flow %d seq %d %s score %d ua %04x"
              % (fields["flow"], fields["sequence"], ACTION_NAMES[fields["action"]],
                 fields["score"], fields["ua_hash"]))


def command_registers(arguments):
    for address in sorted(REGISTER_RESET):
        print("0x%02x  %-14s 0x%08x" % (address, REGISTER_NAMES[address],
                                        REGISTER_RESET[address]))


def command_decay(arguments):
    print(decay(arguments.count, arguments.stamp & MASK24, arguments.now & MASK32,
                clamp_half_life(arguments.half_life)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="HFC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    hashing = commands.add_parser("hash", help="hash strings (backslash escapes allowed)")
    hashing.add_argument("text", nargs="+")
    hashing.set_defaults(run=command_hash)

    parsing = commands.add_parser("parse", help="classify a byte stream as one flow")
    parsing.add_argument("file", help="payload file, or - for standard input")
    parsing.add_argument("--flow", type=int, default=0)
    parsing.add_argument("--src", default="0")
    parsing.add_argument("--write", nargs=2, action="append", metavar=("ADDRESS", "DATA"),
                         help="register write before the traffic")
    parsing.set_defaults(run=command_parse)

    verdict = commands.add_parser("verdict", help="decode 48-bit verdicts")
    verdict.add_argument("verdict", nargs="+")
    verdict.set_defaults(run=command_verdict)

    registers = commands.add_parser("registers", help="print the register reset values")
    registers.set_defaults(run=command_registers)

    decaying = commands.add_parser("decay", help="decay a count from stamp to now")
    decaying.add_argument("count", type=int)
    decaying.add_argument("stamp", type=lambda text: int(text, 0))
    decaying.add_argument("now", type=lambda text: int(text, 0))
    decaying.add_argument("half_life", type=int)
    decaying.set_defaults(run=command_decay)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)


if __name__ == "__main__":
    main()
