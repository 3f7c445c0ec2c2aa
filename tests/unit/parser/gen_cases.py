#!/usr/bin/env python3
"""Parser unit cases and their byte-serial reference"""

import os
import random
import sys

K32 = [0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5D2D1E2F,
       0xC2B2AE35, 0x27D4EB2F, 0x165667B1, 0xD3A2646C]
K16 = [0x8F1B, 0x3C6E, 0xD2A5, 0x5B97, 0xE4C3, 0x1F2D, 0xA659, 0x74B1]
H32_INIT = 0x2B7E1516
H16_INIT = 0x6A09

CR, LF, SP, HTAB = 0x0D, 0x0A, 0x20, 0x09
NAMES = {b"host": "host", b"user-agent": "ua", b"content-length": "cl",
         b"transfer-encoding": "te"}
HEXDIGITS = b"0123456789abcdefABCDEF"


def rotl(value, amount, width):
    mask = (1 << width) - 1
    amount %= width
    return ((value << amount) | (value >> (width - amount))) & mask


def spread(value, keys):
    result = 0
    for bit in range(8):
        if value >> bit & 1:
            result ^= keys[bit]
    return result


def hash32(h, value):
    return rotl(h, 5, 32) ^ spread(value, K32)


def hash16(h, value):
    return rotl(h, 3, 16) ^ spread(value, K16)


def lower(value):
    return value | 0x20 if 0x41 <= value <= 0x5A else value


class Flow:
    """Per-flow state of the byte-serial reference."""

    def __init__(self):
        self.mode = "RS"
        self.seq = 0
        self.clear_request()

    def clear_request(self):
        self.uri = H32_INIT
        self.host = H32_INIT
        self.ua = H16_INIT
        self.cl = 0
        self.cl_invalid = False
        self.chunked = False
        self.sub = None
        self.name = b""
        self.field = None
        self.value = b""

    def end_value(self):
        if self.field == "cl":
            text = self.value
            digits = text.rstrip(b" \t")
            if 1 <= len(digits) <= 8 and digits.isdigit():
                self.cl = int(digits)
                self.cl_invalid = False
            else:
                self.cl_invalid = True
        elif self.field == "te":
            if self.value.rstrip(b" \t").lower() == b"chunked":
                self.chunked = True
        self.field = None

    def step(self, value, flow_id, src, records):
        mode = self.mode
        if mode == "LOST":
            return
        if mode == "RS":
            if value in (CR, LF):
                return
            self.mode = "RL"
            self.sub = "METHOD"
            self.uri = H32_INIT
            return
        if mode == "RL":
            if self.sub == "METHOD":
                if value == SP:
                    self.sub = "URI"
                elif value == LF:
                    self.mode = "HS"
            elif self.sub == "URI":
                if value in (SP, CR):
                    self.sub = "VERSION"
                elif value == LF:
                    self.mode = "HS"
                else:
                    self.uri = hash32(self.uri, value)
            else:
                if value == LF:
                    self.mode = "HS"
            return
        if mode in ("HS", "HC"):
            if value == LF:
                self.end_of_headers(flow_id, src, records)
                return
            if mode == "HS" and value == CR:
                self.mode = "HC"
                return
            self.mode = "HL"
            self.name = b""
            if mode == "HC":
                self.sub = "SKIP"
                return
            self.sub = "NAME"
            mode = "HL"
        if mode == "HL":
            if self.sub == "NAME":
                if value == LF:
                    self.mode = "HS"
                elif value == ord(":"):
                    field = NAMES.get(self.name.lower())
                    if field is None:
                        self.sub = "SKIP"
                    else:
                        self.field = field
                        self.value = b""
                        self.sub = "LWS"
                        if field == "host":
                            self.host = H32_INIT
                        elif field == "ua":
                            self.ua = H16_INIT
                else:
                    self.name += bytes([value])
            elif self.sub in ("LWS", "VALUE"):
                if value in (CR, LF):
                    self.end_value()
                    if value == LF:
                        self.mode = "HS"
                    else:
                        self.sub = "SKIP"
                elif self.sub == "LWS" and value in (SP, HTAB):
                    pass
                else:
                    self.sub = "VALUE"
                    self.value += bytes([value])
                    if self.field == "host":
                        self.host = hash32(self.host, lower(value))
                    elif self.field == "ua":
                        self.ua = hash16(self.ua, value)
            else:
                if value == LF:
                    self.mode = "HS"
            return
        if mode == "BODY":
            self.remaining -= 1
            if self.remaining == 0:
                self.mode = "RS"
            return
        if mode == "CSIZE":
            if value in HEXDIGITS:
                self.digits += 1
                self.size = self.size * 16 + int(chr(value), 16)
                if self.digits > 7:
                    self.mode = "LOST"
            elif self.digits == 0:
                self.mode = "LOST"
            elif value == ord(";"):
                self.mode = "CEXT"
            elif value == CR:
                self.mode = "CSIZECR"
            elif value == LF:
                self.end_size()
            else:
                self.mode = "LOST"
            return
        if mode == "CEXT":
            if value == LF:
                self.end_size()
            return
        if mode == "CSIZECR":
            if value == LF:
                self.end_size()
            else:
                self.mode = "LOST"
            return
        if mode == "CDATA":
            self.remaining -= 1
            if self.remaining == 0:
                self.mode = "CEND"
            return
        if mode == "CEND":
            if value == CR:
                self.mode = "CENDLF"
            elif value == LF:
                self.start_size()
            else:
                self.mode = "LOST"
            return
        if mode == "CENDLF":
            if value == LF:
                self.start_size()
            else:
                self.mode = "LOST"
            return
        if mode in ("TRS", "TRC"):
            if value == LF:
                self.mode = "RS"
            elif mode == "TRS" and value == CR:
                self.mode = "TRC"
            else:
                self.mode = "TRL"
            return
        if mode == "TRL":
            if value == LF:
                self.mode = "TRS"
            return
        raise AssertionError(mode)

    def start_size(self):
        self.mode = "CSIZE"
        self.digits = 0
        self.size = 0

    def end_size(self):
        if self.size == 0:
            self.mode = "TRS"
        else:
            self.mode = "CDATA"
            self.remaining = self.size

    def end_of_headers(self, flow_id, src, records):
        records.append((flow_id, self.seq, self.uri, self.host, self.ua, src))
        self.seq = (self.seq + 1) % 32
        if self.chunked:
            self.start_size()
        elif self.cl_invalid:
            self.mode = "LOST"
        elif self.cl > 0:
            self.mode = "BODY"
            self.remaining = self.cl
        else:
            self.mode = "RS"
        self.clear_request()


def reference(beats):
    """Run the beats through the byte-serial rules; return the request records in order."""
    flows = {}
    records = []
    src = {}
    held = None
    for index, beat in enumerate(beats):
        flow_id = beat["flow"]
        # A beat without in_sos that finds no flow held starts its flow afresh
        if beat["sos"] or held is None:
            src[flow_id] = beat["src"]
            if beat["new"] or not beat["sos"] or flow_id not in flows:
                flows[flow_id] = Flow()
            held = flow_id
        state = flows[flow_id]
        before = len(records)
        for value in beat["data"]:
            state.step(value, flow_id, src[flow_id], records)
        for number in range(before, len(records)):
            records[number] = records[number] + (index,)
    return records


class Stream:
    """Builds beats: payload cut into segments, segments cut into beats."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []

    def segment(self, flow_id, payload, new=False, cuts=None, idle=0, src=None):
        if src is None:
            src = self.rng.getrandbits(32)
        if cuts is None:
            cuts = []
            position = 0
            while position < len(payload):
                size = min(16, len(payload) - position)
                cuts.append(size)
                position += size
        position = 0
        for index, size in enumerate(cuts):
            chunk = payload[position:position + size]
            position += size
            self.beats.append({
                "flow": flow_id, "sos": index == 0, "eos": index == len(cuts) - 1,
                "new": new and index == 0, "src": src, "data": chunk,
                "idle": idle if index == 0 else 0,
            })
        assert position == len(payload)

    def stream(self, flow_id, payload, segment_size, first=None, new_first=False, rng_cuts=False):
        """Cut payload into segments of segment_size (the first may be `first` bytes)."""
        position = 0
        index = 0
        while position < len(payload):
            size = segment_size if (index > 0 or first is None) else first
            size = min(size, len(payload) - position)
            part = payload[position:position + size]
            cuts = None
            if rng_cuts:
                cuts = []
                left = len(part)
                while left:
                    take = min(left, self.rng.randint(1, 16))
                    cuts.append(take)
                    left -= take
            self.segment(flow_id, part, new=(new_first and index == 0), cuts=cuts)
            position += size
            index += 1


def word(rng, low, high, alphabet=b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-._~/"):
    return bytes(rng.choice(alphabet) for _ in range(rng.randint(low, high)))


def request(rng, minimum=18, extra_headers=True, host=True, ua=True, crlf=True, body=None):
    eol = b"\r\n" if crlf else b"\n"
    method = rng.choice([b"GET", b"HEAD", b"POST", b"PUT", b"OPTIONS", b"G"])
    uri = b"/" + word(rng, 0, 30)
    parts = [method + b" " + uri + b" HTTP/1.1" + eol]
    headers = []
    if host:
        name = rng.choice([b"Host", b"host", b"HOST", b"hOsT"])
        headers.append(name + b":" + rng.choice([b"", b" ", b"  ", b"\t"]) + word(rng, 0, 20) + eol)
    if ua:
        name = rng.choice([b"User-Agent", b"user-agent", b"USER-AGENT"])
        headers.append(name + b":" + rng.choice([b" ", b""]) + word(rng, 0, 40) + eol)
    if extra_headers:
        for _ in range(rng.randint(0, 3)):
            name = rng.choice([b"Accept", b"Connection", b"Content-Type", b"Hostname", b"X-Host",
                               b"Cookie", b"Content-Len", b"Transfer-Enc", b"User-Agents"])
            headers.append(name + b": " + word(rng, 0, 12) + eol)
    rng.shuffle(headers)
    if body is not None:
        headers.append(body[0])
    text = b"".join(parts + headers) + eol
    if body is not None:
        text += body[1]
    while len(text) < minimum:
        text = text[:-len(eol)] + b"X-Pad: " + word(rng, 1, 8) + eol + eol
    return text


def header_only_stream(rng, count, minimum=18):
    return b"".join(request(rng, minimum=minimum, crlf=rng.random() < 0.8) for _ in range(count))


def write_case(folder, name, beats, note):
    records = reference(beats)
    with open(os.path.join(folder, name + ".beats"), "w") as handle:
        handle.write(f"# {note}\n")
        for beat in beats:
            data = bytes(beat["data"]) + bytes(16 - len(beat["data"]))
            value = int.from_bytes(data, "little")
            handle.write("%x %x %x %x %x %x %08x %032x\n" % (
                beat["idle"], len(beat["data"]) & 0x1F, beat["flow"], beat["sos"], beat["eos"],
                beat["new"], beat["src"], value))
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write(f"# {note}\n")
        for flow_id, seq, uri, host, ua, src, index in records:
            handle.write("%03x %02x %08x %08x %04x %08x %x\n" % (flow_id, seq, uri, host, ua, src, index))
    return len(beats), len(records)


def case_split(rng):
    """Header-only requests with the stream cut at every byte offset across beats and segments."""
    stream = Stream(rng)
    payload = header_only_stream(rng, 6)
    for offset in range(1, 17):
        flow_id = offset
        stream.segment(flow_id, payload[:offset], new=True)
        rest = payload[offset:]
        stream.stream(flow_id, rest, 64)
    for offset in range(1, 40):
        flow_id = 100 + offset
        stream.segment(flow_id, payload[:offset], new=True, cuts=[min(offset, 16)] * (offset // 16) + ([offset % 16] if offset % 16 else []))
        stream.stream(flow_id, payload[offset:], 48, rng_cuts=True)
    return stream.beats


def case_backtoback(rng):
    """Requests of 18 bytes and more ending mid-beat, back to back on one flow."""
    stream = Stream(rng)
    payload = b"".join(request(rng, minimum=18, host=rng.random() < 0.7, ua=rng.random() < 0.5,
                               extra_headers=False, crlf=rng.random() < 0.5) for _ in range(80))
    payload += b"GET /ab HTTP/1.1\n\nGET /cd HTTP/1.1\n\n"
    stream.stream(7, payload, 64, new_first=True)
    return stream.beats


def case_hashes(rng):
    """Field values with case, spacing, empty values and repeated headers."""
    stream = Stream(rng)
    texts = [
        b"GET / HTTP/1.1\r\nHost: Example.COM\r\nUser-Agent: curl/8.0\r\n\r\n",
        b"GET /x HTTP/1.1\r\nHost:\r\nUser-Agent:\r\n\r\n",
        b"GET /x HTTP/1.1\r\nHost: a\r\nHost: b\r\nUser-Agent: one\r\nuser-agent: two  \r\n\r\n",
        b"GET\r\nhost:\t \tspaced value \r\n\r\n",
        b"GET  /double-space HTTP/1.1\r\n\r\n",
        b"\r\n\r\nGET /after-empty-lines HTTP/1.1\r\nHOST: UPPER\r\n\r\n",
        b"GET /cr\rin HTTP/1.1\r\nHost: a\rb\r\n\r\n",
        b"GET /noversion\r\nHost : notahost\r\nHostx: no\r\n\r\n",
        b"G\n\n",
        b"GET /lf-only HTTP/1.1\nHost: lf\nUser-Agent: x\n\n",
        b"GET /bare-cr-line HTTP/1.1\r\n\r\r\nHost: still-headers\r\n\r\n",
        b" /leading-space HTTP/1.1\r\n\r\n",
    ]
    for _ in range(40):
        texts.append(request(rng, minimum=18, crlf=rng.random() < 0.5))
    payload = b"".join(texts)
    stream.stream(3, payload, 64, new_first=True, rng_cuts=True)
    return stream.beats


def body_request(rng, length, form="digits"):
    body = bytes(rng.getrandbits(8) for _ in range(length))
    value = str(length).encode()
    if form == "zeros":
        value = value.rjust(8, b"0")
    header = rng.choice([b"Content-Length", b"content-length", b"CONTENT-LENGTH"]) + b": " + value
    header += rng.choice([b"", b" ", b"\t "]) + b"\r\n"
    return request(rng, minimum=18, body=(header, body))


def case_bodies(rng):
    """Content-Length bodies: split, large, zero, leading zeros, repeated headers."""
    stream = Stream(rng)
    texts = [body_request(rng, n) for n in (1, 2, 3, 15, 16, 17, 31, 33, 64, 100)]
    texts.append(body_request(rng, 5000))
    texts.append(body_request(rng, 7, form="zeros"))
    texts.append(b"GET / HTTP/1.1\r\nContent-Length: 0\r\n\r\nGET /z HTTP/1.1\r\n\r\n")
    texts.append(b"POST / HTTP/1.1\r\nContent-Length: x\r\nContent-Length: 4\r\n\r\nabcdGET /w HTTP/1.1\r\n\r\n")
    texts.append(b"POST / HTTP/1.1\r\nContent-Length: 3\r\n\r\nGETGET /v HTTP/1.1\r\n\r\n")
    for _ in range(30):
        texts.append(body_request(rng, rng.randint(1, 200)))
        texts.append(request(rng, minimum=18))
    payload = b"".join(texts)
    stream.stream(9, payload, 64, new_first=True, rng_cuts=True)
    stream.stream(10, payload, 37, new_first=True)
    return stream.beats


def chunked_request(rng, sizes, extension=False, trailer=False, lf_only=False):
    eol = b"\n" if lf_only else b"\r\n"
    te = rng.choice([b"Transfer-Encoding: chunked", b"transfer-encoding:chunked  ",
                     b"TRANSFER-ENCODING: CHUNKED"])
    head = b"POST /c HTTP/1.1" + eol + b"Host: h" + eol + te + eol + eol
    body = b""
    for size in sizes:
        digits = b"%x" % size
        if rng.random() < 0.3:
            digits = digits.upper()
        body += digits + (b";name=value" if extension else b"") + eol
        body += bytes(rng.getrandbits(8) for _ in range(size)) + eol
    body += b"0" + eol
    if trailer:
        body += b"X-Trailer: t" + eol
    body += eol
    return head + body


def case_chunked(rng):
    """Chunked bodies, one-byte chunks at every alignment, extensions and trailers."""
    stream = Stream(rng)
    for shift in range(16):
        flow_id = 20 + shift
        payload = b"x" * 0 + b"GET /pad HTTP/1.1\r\nX: " + b"p" * shift + b"\r\n\r\n"
        payload += chunked_request(rng, [1] * 20)
        payload += chunked_request(rng, [1, 2, 3, 1, 16, 1], extension=True, trailer=True)
        payload += chunked_request(rng, [17, 1, 1], lf_only=True)
        payload += request(rng, minimum=18)
        stream.stream(flow_id, payload, 64, new_first=True, rng_cuts=shift % 2 == 1)
    return stream.beats


def case_lost(rng):
    """LOST on bad framing, recovery only through in_new, in_new dropping a partial request."""
    stream = Stream(rng)
    bad = [
        b"POST / HTTP/1.1\r\nContent-Length: 123456789\r\n\r\n",
        b"POST / HTTP/1.1\r\nContent-Length: 12a\r\n\r\n",
        b"POST / HTTP/1.1\r\nContent-Length: 1 2\r\n\r\n",
        b"POST / HTTP/1.1\r\nContent-Length:\r\n\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\nzz\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n12345678\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n1\r\nxyz\r\n",
        b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n1\r\r\n",
    ]
    for index, text in enumerate(bad):
        flow_id = 200 + index
        stream.segment(flow_id, text, new=True)
        stream.segment(flow_id, b"GET /ignored HTTP/1.1\r\n\r\n")
        stream.segment(flow_id, b"GET /recovered HTTP/1.1\r\n\r\n", new=True)
    stream.segment(210, b"GET /partial HTTP/1.1\r\nHost: dropped", new=True)
    stream.segment(210, b"GET /fresh HTTP/1.1\r\nHost: kept\r\n\r\n", new=True)
    stream.segment(211, b"GET /seq HTTP/1.1\r\n\r\n" * 40, new=True)
    return stream.beats


def case_interleave(rng):
    """Interleaved flows: A,B,A one-beat segments, flows on both macros, same address."""
    stream = Stream(rng)
    flows = [5, 6, 5 + 256, 6 + 256, 300]
    payloads = {f: header_only_stream(rng, 8) for f in flows}
    positions = {f: 0 for f in flows}
    started = set()
    order = []
    for _ in range(400):
        order.append(rng.choice(flows))
    order = [5, 6, 5, 6, 5, 261, 5, 261, 5] + order
    for flow_id in order:
        payload = payloads[flow_id]
        position = positions[flow_id]
        if position >= len(payload):
            continue
        size = min(rng.choice([1, 3, 16, 16, 16, 24, 32]), len(payload) - position)
        stream.segment(flow_id, payload[position:position + size], new=flow_id not in started)
        started.add(flow_id)
        positions[flow_id] = position + size
    return stream.beats


def case_alternate(rng):
    """One-beat segments alternating between flows, A,B,A and A,B,C,A, on one macro and on both."""
    stream = Stream(rng)
    groups = [[5, 6], [7, 263], [8, 9, 10], [11, 267, 12]]
    for flows in groups:
        payloads = {f: header_only_stream(rng, 6) for f in flows}
        positions = {f: 0 for f in flows}
        started = set()
        while any(positions[f] < len(payloads[f]) for f in flows):
            for flow_id in flows:
                payload = payloads[flow_id]
                if positions[flow_id] >= len(payload):
                    continue
                size = min(rng.randint(1, 16), len(payload) - positions[flow_id])
                stream.segment(flow_id, payload[positions[flow_id]:positions[flow_id] + size],
                               new=flow_id not in started)
                started.add(flow_id)
                positions[flow_id] += size
    return stream.beats


def case_samesegments(rng):
    """Back-to-back segments of one flow, one beat each and longer."""
    stream = Stream(rng)
    payload = header_only_stream(rng, 30)
    position = 0
    first = True
    while position < len(payload):
        size = min(rng.choice([1, 2, 5, 16, 16, 20]), len(payload) - position)
        stream.segment(11, payload[position:position + size], new=first)
        first = False
        position += size
    return stream.beats


def case_double(rng):
    """Two and more ends of headers within one beat."""
    stream = Stream(rng)
    texts = [b"G\n\n", b"G /a\n\n", b"GET /\r\n\r\n", b"\r\nG\r\n\r\n", b"G / H\nHost:x\n\n"]
    payload = b"".join(rng.choice(texts) for _ in range(200))
    stream.stream(12, payload, 64, new_first=True, rng_cuts=True)
    payload = b"".join(rng.choice(texts) + request(rng, minimum=18) for _ in range(30))
    stream.stream(13, payload, 64, new_first=True)
    return stream.beats


def case_workload(rng):
    """64-byte segments of header-only requests of 53 bytes and more, for the throughput check."""
    stream = Stream(rng)
    flows = rng.sample(range(512), 8)
    pieces = {}
    for flow_id in flows:
        texts = []
        while sum(len(t) for t in texts) < 64 * 50:
            texts.append(request(rng, minimum=53, extra_headers=rng.random() < 0.5))
        payload = b"".join(texts)
        cut = len(payload) - len(payload) % 64
        pieces[flow_id] = [payload[i:i + 64] for i in range(0, cut, 64)]
    started = set()
    for index in range(min(len(p) for p in pieces.values())):
        for flow_id in flows:
            stream.segment(flow_id, pieces[flow_id][index], new=flow_id not in started)
            started.add(flow_id)
    return stream.beats


def case_random(rng):
    """Mixed traffic on several flows with random cuts."""
    stream = Stream(rng)
    flows = [rng.randrange(512) for _ in range(6)]
    payloads = {}
    for flow_id in flows:
        texts = []
        for _ in range(25):
            pick = rng.random()
            if pick < 0.6:
                texts.append(request(rng, minimum=rng.choice([3, 18, 40])))
            elif pick < 0.8:
                texts.append(body_request(rng, rng.randint(1, 70)))
            else:
                texts.append(chunked_request(rng, [rng.randint(1, 20) for _ in range(rng.randint(1, 4))],
                                             extension=rng.random() < 0.3, trailer=rng.random() < 0.3,
                                             lf_only=rng.random() < 0.3))
        payloads[flow_id] = b"".join(texts)
    positions = {f: 0 for f in flows}
    started = set()
    while any(positions[f] < len(payloads[f]) for f in flows):
        flow_id = rng.choice(flows)
        payload = payloads[flow_id]
        if positions[flow_id] >= len(payload):
            continue
        size = min(rng.randint(1, 80), len(payload) - positions[flow_id])
        cuts = []
        left = size
        while left:
            take = min(left, rng.randint(1, 16))
            cuts.append(take)
            left -= take
        stream.segment(flow_id, payload[positions[flow_id]:positions[flow_id] + size],
                       new=flow_id not in started, cuts=cuts, idle=rng.choice([0, 0, 0, 1, 3]))
        started.add(flow_id)
        positions[flow_id] += size
    return stream.beats


def case_shortflows(rng):
    """Back-to-back 18-byte requests, one a segment, on interleaved flows of one and of both macros, at the admission spacing."""
    stream = Stream(rng)
    flows = [506, 311, 137, 40, 300]
    order = [506, 311, 137] * 40 + [506, 311] * 20 + [rng.choice(flows) for _ in range(200)]
    started = set()
    for flow_id in order:
        uri = bytes([rng.choice(b"abcdefghijklmnopqrstuvwxyz*.<")])
        stream.segment(flow_id, b"GET " + uri + b" HTTP/1.0\r\n\r\n", new=flow_id not in started,
                       idle=rng.choice([0, 1, 1, 2]))
        started.add(flow_id)
    return stream.beats


def case_rules(rng):
    """The rest of a segment before any flow is held, request lines opening with SP, and a
    Content-Length line after a value that ends at a beat's first byte."""
    stream = Stream(rng)

    # Start with a segment's rest, then continue its flow, leave it and come back
    rest = b"1\r\nHost: cut.example\r\n\r\nGET /after HTTP/1.1\r\n\r\n"
    stream.segment(400, rest, src=0x0C0FFEE0)
    stream.beats[0]["sos"] = False
    stream.segment(400, b"GET /next HTTP/1.1\r\n\r\n")
    stream.segment(401, b"GET /other HTTP/1.1\r\n\r\n", new=True)
    stream.segment(400, b"GET /back HTTP/1.1\r\n\r\n")

    # Open request lines with SP at a segment start, behind CR LF, behind a body and at every
    # place in a beat, the last byte among them
    get = b"GET /zz HTTP/1.1\r\n\r\n"
    stream.segment(402, b" " + get, new=True)
    stream.segment(402, b"\r\n " + get)
    stream.segment(402, b"POST /p HTTP/1.1\r\nContent-Length: 3\r\n\r\nabc " + get)
    stream.segment(402, b"  /two-sp HTTP/1.1\r\n\r\n")
    for place in range(16):
        payload = b"GET /a HTTP/1.1\n\n" + b"\n" * place + b" " + get + b" " + get
        stream.segment(403 + place % 2, payload, new=True, cuts=[min(16, len(payload))] + [
            16] * ((len(payload) - 16) // 16) + ([len(payload) % 16] if len(payload) % 16 else []))
        stream.segment(403 + place % 2, b" M GET HTTP/1.1\r\n\r\n", cuts=[1, 15, 3])

    # Follow a Content-Length line whose colon ends a beat, right after a value that ended at
    # the beat's first byte, in one segment and across segments
    tail = b"GET /two HTTP/1.1\n\nGET /three HTTP/1.1\n\n"
    heads = [
        (b"Content-Length: ", b" 5\n\nabcde"),
        (b"Content-Length:7", b" 5\n\nabcde"),
        (b"Content-Length:7", b" x\n\n"),
        (b"Content-Length:7", b"\n\n"),
        (b"Content-Length:7", b" 123456789\n\n"),
        (b"Content-Length:1 ", b"2\n\nab"),
        (b"Content-Length: x", b"0\n\n"),
    ]
    for number, (first, second) in enumerate(heads):
        flow_id = 420 + number
        payload = b"POST / HTTP/1.1\n" + first + b"\nContent-Length:" + second + tail
        stream.segment(flow_id, payload, new=True)
        stream.segment(flow_id, payload[:32], new=True)
        stream.segment(flow_id, payload[32:48])
        stream.segment(flow_id, payload[48:])
        stream.segment(flow_id, b"GET /fresh HTTP/1.1\r\n\r\n", new=True)
    return stream.beats


CASES = [
    ("split", case_split, 1),
    ("backtoback", case_backtoback, 2),
    ("hashes", case_hashes, 3),
    ("bodies", case_bodies, 4),
    ("chunked", case_chunked, 5),
    ("lost", case_lost, 6),
    ("interleave", case_interleave, 7),
    ("samesegments", case_samesegments, 8),
    ("alternate", case_alternate, 12),
    ("double", case_double, 9),
    ("workload", case_workload, 10),
    ("random", case_random, 11),
    ("shortflows", case_shortflows, 13),
    ("rules", case_rules, 14),
]


def main():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    os.makedirs(folder, exist_ok=True)
    selected = sys.argv[1:]
    for name, builder, seed in CASES:
        if selected and name not in selected:
            continue
        beats = builder(random.Random(seed))
        count, records = write_case(folder, name, beats, (builder.__doc__ or name).strip())
        print(f"case {name}: {count} beats, {records} requests")


if __name__ == "__main__":
    main()
