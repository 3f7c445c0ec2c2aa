#!/usr/bin/env python3
# Bench vector generator

import argparse
import os
import random
import sys
from collections import deque
from math import gcd

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hfc_model as model

GENERATOR = "model/gen_vectors.py"
FORMAT_VERSION = 1
MAX_BEATS = 32768
MAX_VERDICTS = 4096
MAX_WRITES = 64
BEAT_BYTES = 16
HALF_LIFE_NO_DECAY = 0x2323
RUN_SEEDS = {"workload": 101, "virus": 202, "hot_uri": 303, "latency": 404,
             "segments": 505, "random": 606, "ingress": 707}

CHECK_EXACT = 0
CHECK_HOT_URI = 1

URI_CHARACTERS = b"abcdefghijklmnopqrstuvwxyz0123456789-_./"
HOST_WORDS = ("shop", "api", "cdn", "mail", "static", "video", "news", "auth", "img", "docs")
HOST_DOMAINS = ("example.com", "example.net", "linseyan.org", "test.io")
AGENTS = (b"Mozilla/5.0 (X11; Linux x86_64)", b"curl/8.4.0", b"Wget/1.21.4",
          b"python-requests/2.31", b"Go-http-client/1.1", b"bot/0.1",
          b"Mozilla/5.0 (Windows NT 10.0; Win64; x64) AppleWebKit/537.36")


class Beat:
    __slots__ = ("idle", "phase", "new", "eos", "sos", "data", "flow", "src", "ends", "fill")

    def __init__(self, idle, phase, new, eos, sos, data, flow, src, fill):
        self.idle = idle
        self.phase = phase
        self.new = new
        self.eos = eos
        self.sos = sos
        self.data = data
        self.flow = flow
        self.src = src
        self.ends = 0
        self.fill = fill

    def line(self):
        control = self.phase << 8 | self.new << 2 | self.eos << 1 | self.sos
        payload = self.data + self.fill[len(self.data):]
        return "%04x%04x%04x%04x%04x0000%08x%032x" % (
            self.idle, control, len(self.data), self.flow, self.ends, self.src,
            int.from_bytes(payload, "little"))


class LaneTraffic:
    def __init__(self, lane, rng, random_src=False):
        self.lane = lane
        self.rng = rng
        self.random_src = random_src
        self.beats = []
        self.cycle_count = 0
        self.estimate = 0

    def segment(self, flow, data, src, new=False, idle=0, phase=0, first_beat=BEAT_BYTES,
                inside_idle=None, sizes=None):
        """Append one segment. inside_idle(k) gives the idle cycles before beat k > 0, and sizes, where
        given, the byte count of every beat."""
        assert data, "empty segment"
        if sizes is None:
            sizes = []
            offset = 0
            size = min(first_beat, BEAT_BYTES)
            while offset < len(data):
                sizes.append(min(size, len(data) - offset))
                offset += sizes[-1]
                size = BEAT_BYTES
        assert sum(sizes) == len(data) and all(1 <= size <= BEAT_BYTES for size in sizes)
        offset = 0
        for position, size in enumerate(sizes):
            first = position == 0
            last = position == len(sizes) - 1
            beat_src = src if first or not self.random_src else self.rng.getrandbits(32)
            beat_idle = idle if first else (inside_idle(position) if inside_idle else 0)
            fill = bytes(self.rng.getrandbits(8) for _ in range(BEAT_BYTES))
            self.beats.append(Beat(beat_idle, phase, int(new and first), int(last), int(first),
                                   data[offset:offset + size], flow, beat_src, fill))
            self.cycle_count += beat_idle + 1 + int(last)
            offset += size

    def cycles(self):
        return self.cycle_count


class Run:
    def __init__(self, name, seed, random_src=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.lanes = [LaneTraffic(lane, self.rng, random_src) for lane in range(model.LANES)]
        self.weights = (1, 1)
        self.writes = []
        self.hot_uri = False
        self.bank_per_lane = False
        self.phases = {}
        self.scored_beats = None


# Request text

def request_bytes(method, uri, headers=(), version=b"HTTP/1.1", ending=b"\r\n"):
    text = method + b" " + uri + b" " + version + ending
    for name, value in headers:
        text += name + b": " + value + ending
    return text + ending


def owned(uri_hash, lane, bank_per_lane):
    if bank_per_lane and uri_hash & 3 != lane:
        return False
    return uri_hash >> 2 & 3 == lane


def make_uri(rng, lane, bank_per_lane=False, shortest=1, longest=24):
    while True:
        length = rng.randint(shortest, longest)
        uri = b"/" + bytes(rng.choice(URI_CHARACTERS) for _ in range(length - 1))
        if owned(model.hash32(uri), lane, bank_per_lane):
            return uri


def make_host(rng):
    host = "%s%d.%s" % (rng.choice(HOST_WORDS), rng.randint(0, 9), rng.choice(HOST_DOMAINS))
    return "".join(letter.upper() if rng.random() < 0.2 else letter for letter in host).encode()


def uri_pool(rng, lane, size, bank_per_lane=False, longest=24):
    return [make_uri(rng, lane, bank_per_lane, 1, longest) for _ in range(size)]


def long_request(rng, uri, host, agent, shortest=53):
    method = rng.choice((b"GET", b"GET", b"HEAD"))
    headers = [(b"Host", host), (b"User-Agent", agent)]
    if rng.random() < 0.5:
        headers.append((b"Accept", b"*/*"))
    text = request_bytes(method, uri, headers)
    if len(text) < shortest:
        headers.append((b"Accept-Language", b"en" + b"x" * (shortest - len(text))))
        text = request_bytes(method, uri, headers)
    return text


def padded_stream(requests, size=64):
    """Join requests, lengthening the last one by a header so the stream fills whole segments."""
    stream = b"".join(requests[:-1])
    last = requests[-1]
    pad = (-(len(stream) + len(last))) % size
    if 0 < pad < 10:
        pad += size
    if pad:
        last = last[:-2] + b"X-Pad: " + b"x" * (pad - 9) + b"\r\n" + last[-2:]
    return stream + last


def random_field(rng, length, forbidden):
    allowed = [byte for byte in range(256) if byte not in forbidden]
    return bytes(rng.choice(allowed) for _ in range(length))


def emit_segments(traffic, flow, stream, src, new, size, phase=0, idle=0):
    """Cut a flow's stream into segments of the given size."""
    for offset in range(0, len(stream), size):
        traffic.segment(flow, stream[offset:offset + size], src,
                        new and offset == 0, idle if offset == 0 else 0, phase)


def interleave(rng, traffic, connections, size, phase=0):
    """Send several flows' streams as segments in random order, one segment at a time."""
    cursors = [[flow, stream, src, 0] for flow, stream, src in connections]
    while cursors:
        cursor = rng.choice(cursors)
        flow, stream, src, offset = cursor
        traffic.segment(flow, stream[offset:offset + size], src, offset == 0, 0, phase)
        cursor[3] = offset + size
        if cursor[3] >= len(stream):
            cursors.remove(cursor)


# Runs

def build_workload(run):
    rng = run.rng
    run.weights = (3, 2)
    for traffic in run.lanes:
        uris = uri_pool(rng, traffic.lane, 48, longest=40)
        hosts = [make_host(rng) for _ in range(6)]
        sources = [rng.getrandbits(32) for _ in range(24)]
        def connection():
            host = rng.choice(hosts)
            agent = rng.choice(AGENTS)
            stream = padded_stream([long_request(rng, rng.choice(uris), host, agent)
                                    for _ in range(rng.randint(8, 20))])
            return [stream, rng.choice(sources), 0]

        # Send 64-byte segments of random flows, opening a new connection when one ends
        connections = {flow: connection() for flow in rng.sample(range(model.FLOWS), 8)}
        flows = sorted(connections)
        while traffic.cycles() < 9000:
            flow = rng.choice(flows)
            stream, src, offset = connections[flow]
            traffic.segment(flow, stream[offset:offset + 64], src, offset == 0, 0, 1)
            connections[flow][2] = offset + 64
            if connections[flow][2] >= len(stream):
                connections[flow] = connection()
    run.phases = {1: "lane_bytes_per_cycle"}


# Ingress admission at line rate: loads that the ingress must take at one beat a cycle with one
# lost cycle a segment, each in its own phase
INGRESS_NAMES = ((b"Connection", (b"keep-alive", b"close")),
                 (b"Cache-Control", (b"no-cache", b"max-age=0", b"no-store")),
                 (b"Cookie", (b"id=4f2a", b"session=a81c0d; theme=dark", b"t=1")),
                 (b"TE", (b"trailers",)),
                 (b"Traceparent", (b"00-4bf92f3577b34da6a3ce929d0e0e4736-00f067aa0ba902b7-01",)))


def name_start_request(rng, uri, host, agent):
    """A request whose header lines begin like the framing names without being one."""
    headers = [(b"Host", host), (b"User-Agent", agent)]
    for name, values in rng.sample(INGRESS_NAMES, rng.randint(3, 5)):
        headers.append((name, rng.choice(values)))
    rng.shuffle(headers)
    return request_bytes(rng.choice((b"GET", b"HEAD")), uri, headers)


def framing_name_get(rng, uri, host, length):
    """A header-only GET of the given length with Host, Connection, Cache-Control, Cookie, TE and
    Traceparent in random order, the Cookie value taking up the length. None if the URI and host
    leave no room."""
    headers = [(b"Host", host)] + [(name, rng.choice(values)) for name, values in INGRESS_NAMES]
    rng.shuffle(headers)
    fill = length - len(request_bytes(b"GET", uri, headers))
    cookie = [index for index, (name, _) in enumerate(headers) if name == b"Cookie"][0]
    fill += len(headers[cookie][1])
    if fill < 3:
        return None
    headers[cookie] = (b"Cookie", b"s=" + bytes(rng.choice(URI_CHARACTERS) for _ in range(fill - 2)))
    return request_bytes(b"GET", uri, headers)


# Chunk data of an upload: text lines of 20 to 80 bytes ended by CR LF, or bytes of which a tenth
# are CR or LF
TEXT_CHARACTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 ,.;:-"
BINARY_CHARACTERS = bytes(byte for byte in range(256) if byte not in (0x0A, 0x0D))


def text_lines(rng, size):
    data = b""
    while len(data) < size:
        data += bytes(rng.choice(TEXT_CHARACTERS) for _ in range(rng.randint(18, 78))) + b"\r\n"
    return data[:size]


def line_end_bytes(rng, size):
    return bytes(rng.choice(b"\r\n") if rng.random() < 0.1 else rng.choice(BINARY_CHARACTERS)
                 for _ in range(size))


def chunked_upload(rng, uri, host, agent):
    """A POST with a chunked body of large chunks, as an upload sends it, each chunk's data text
    lines or bytes dense with line ends."""
    head = request_bytes(b"POST", uri, [(b"Host", host), (b"User-Agent", agent),
                                        (b"Transfer-Encoding", b"chunked")])
    body = b""
    for _ in range(rng.randint(6, 12)):
        size = rng.randint(128, 512)
        data = text_lines(rng, size) if rng.random() < 0.5 else line_end_bytes(rng, size)
        body += b"%x\r\n" % size + data + b"\r\n"
    return head + body + b"0\r\n\r\n"


def length_post(rng, uri, host, agent):
    """A POST with a short Content-Length body."""
    body = bytes(rng.choice(URI_CHARACTERS) for _ in range(rng.randint(4, 40)))
    return request_bytes(b"POST", uri, [(b"Host", host), (b"User-Agent", agent),
                                        (b"Content-Length", b"%d" % len(body))]) + body


def build_ingress(run):
    rng = run.rng
    run.weights = (3, 2)
    for traffic in run.lanes:
        uris = uri_pool(rng, traffic.lane, 32, longest=40)
        hosts = [make_host(rng) for _ in range(6)]
        sources = [rng.getrandbits(32) for _ in range(48)]
        flows = rng.sample(range(model.FLOWS), 40)
        started = set()

        def plain_stream():
            host = rng.choice(hosts)
            agent = rng.choice(AGENTS)
            return padded_stream([long_request(rng, rng.choice(uris), host, agent)
                                  for _ in range(rng.randint(4, 10))])

        # Draw two to four GETs of 205 to 255 bytes, the last two of lengths that fill whole segments
        def framing_name_stream():
            host = rng.choice(hosts)
            lengths = [rng.randint(205, 255) for _ in range(rng.randint(0, 2))]
            while True:
                last = rng.randint(205, 255)
                fill = -(sum(lengths) + last) % 64
                fill += 64 * ((205 - fill + 63) // 64)
                if fill <= 255:
                    lengths += [last, fill]
                    break
            requests = []
            for length in lengths:
                text = None
                while text is None:
                    text = framing_name_get(rng, rng.choice(uris), host, length)
                requests.append(text)
            return b"".join(requests)

        def send(flow, piece, phase, idle=0):
            traffic.segment(flow, piece, source_of[flow], flow not in started, idle, phase)
            started.add(flow)

        source_of = {flow: rng.choice(sources) for flow in flows}

        # Phase 1: header lines that begin like cont or tran, eight flows
        def name_start_stream():
            host = rng.choice(hosts)
            agent = rng.choice(AGENTS)
            return padded_stream([name_start_request(rng, rng.choice(uris), host, agent)
                                  for _ in range(rng.randint(4, 10))])

        streams = {flow: name_start_stream() for flow in flows[:8]}
        start = traffic.cycles()
        while traffic.cycles() - start < 2400:
            flow = rng.choice(flows[:8])
            send(flow, streams[flow][:64], 1)
            streams[flow] = streams[flow][64:] or name_start_stream()
        for flow, stream in streams.items():
            for offset in range(0, len(stream), 64):
                send(flow, stream[offset:offset + 64], 1)

        # Phase 2: seventeen flows in turn, more than the line-end history holds, with header lines
        # that begin like cont or tran and are cut anywhere by segment ends
        group = flows[8:25]
        streams = {flow: framing_name_stream() for flow in group}
        while any(streams.values()):
            for flow in group:
                if streams[flow]:
                    send(flow, streams[flow][:64], 2)
                    streams[flow] = streams[flow][64:]

        # Phase 3: thirty-two flows in random order, the same requests
        group = flows[8:40]
        streams = {flow: framing_name_stream() for flow in group}
        while any(streams.values()):
            flow = rng.choice([flow for flow in group if streams[flow]])
            send(flow, streams[flow][:64], 3)
            streams[flow] = streams[flow][64:]

        # Phase 4: one chunked upload among eight flows
        group = flows[:8]
        streams = {flow: plain_stream() for flow in group[1:]}
        host = rng.choice(hosts)
        agent = rng.choice(AGENTS)
        streams[group[0]] = padded_stream([chunked_upload(rng, rng.choice(uris), host, agent),
                                           long_request(rng, rng.choice(uris), host, agent)])
        while streams[group[0]]:
            flow = rng.choice(group)
            if not streams[flow]:
                streams[flow] = plain_stream()
            send(flow, streams[flow][:64], 4)
            streams[flow] = streams[flow][64:]
        for flow in group[1:]:
            for offset in range(0, len(streams[flow]), 64):
                send(flow, streams[flow][offset:offset + 64], 4)

        # Phase 5: plain requests on eight flows in 16-byte segments, each flow opened by a
        # POST with a body in phase 6, whose decision holds the port
        group = flows[8:16]
        streams = {}
        for flow in group:
            host = rng.choice(hosts)
            agent = rng.choice(AGENTS)
            emit_segments(traffic, flow, length_post(rng, rng.choice(uris), host, agent),
                          source_of[flow], flow not in started, 16, 6)
            started.add(flow)
            streams[flow] = padded_stream([long_request(rng, rng.choice(uris), host, agent)
                                           for _ in range(6)], 16)
        # Start after the last POST's decision, which would otherwise count in the phase
        idle = 20
        while any(streams.values()):
            flow = rng.choice([flow for flow in group if streams[flow]])
            send(flow, streams[flow][:16], 5, idle)
            streams[flow] = streams[flow][16:]
            idle = 0

    # Append after every lane's phases, so that the traffic before stays as it was
    run.scored_beats = [len(traffic.beats) for traffic in run.lanes]
    for traffic in run.lanes:
        small_chunk_phase(run, traffic)
    for traffic in run.lanes:
        after_upload_phase(run, traffic)
    for case in (post_flood_phases, content_header_phase, get_post_mix_phase, chunked_post_phase):
        for traffic in run.lanes:
            case(run, traffic)
    run.phases = {1: "line rate", 2: "line rate", 3: "line rate", 4: "line rate", 5: "line rate",
                  6: "opening POSTs of phase 5", 7: "line rate, figure only", 8: "line rate",
                  9: "opening uploads of phase 8", 10: "POST flood on 8 flows, figure only",
                  11: "POST flood on 17 flows, figure only", 12: "POST flood on 32 flows, figure only",
                  13: "GETs with content headers, figure only",
                  14: "GETs and POSTs with placed body ends, figure only",
                  15: "chunked POST flood, figure only"}


def after_upload_phase(run, traffic):
    """Send plain requests of short header lines on eight flows in 64-byte segments, in phase 8,
    after each of the flows has finished a chunked upload, in phase 9."""
    rng = run.rng
    uris = uri_pool(rng, traffic.lane, 16, longest=40)
    hosts = [make_host(rng) for _ in range(4)]
    group = rng.sample(range(model.FLOWS), 8)
    source_of = {flow: rng.getrandbits(32) for flow in group}
    started = set()

    def send(flow, piece, phase, idle=0):
        traffic.segment(flow, piece, source_of[flow], flow not in started, idle, phase)
        started.add(flow)

    def plain_stream():
        host = rng.choice(hosts)
        agent = rng.choice(AGENTS)
        return padded_stream([name_start_request(rng, rng.choice(uris), host, agent)
                              for _ in range(rng.randint(4, 10))])

    # Each flow's upload, whose trailer the loop reports done before phase 8 begins
    idle = 20
    for flow in group:
        head = request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts)),
                                                         (b"Transfer-Encoding", b"chunked")])
        body = b"".join(b"%x\r\n" % size + b"u" * size + b"\r\n"
                        for size in (rng.randint(100, 200), rng.randint(100, 200)))
        stream = padded_stream([head + body + b"0\r\n\r\n"])
        for offset in range(0, len(stream), 64):
            send(flow, stream[offset:offset + 64], 9, idle)
            idle = 0
    streams = {flow: plain_stream() for flow in group}
    idle = 20
    start = traffic.cycles()
    while traffic.cycles() - start < 1600:
        flow = rng.choice(group)
        send(flow, streams[flow][:64], 8, idle)
        streams[flow] = streams[flow][64:] or plain_stream()
        idle = 0
    for flow, stream in streams.items():
        for offset in range(0, len(stream), 64):
            send(flow, stream[offset:offset + 64], 8)


def small_chunk_upload(rng, uri, host, agent):
    """A POST with a chunked body of 1- to 15-byte chunks."""
    head = request_bytes(b"POST", uri, [(b"Host", host), (b"User-Agent", agent),
                                        (b"Transfer-Encoding", b"chunked")])
    body = b""
    for _ in range(rng.randint(160, 200)):
        size = rng.randint(1, 15)
        body += b"%x\r\n" % size + bytes(rng.choice(URI_CHARACTERS) for _ in range(size)) + b"\r\n"
    return head + body + b"0\r\n\r\n"


def small_chunk_phase(run, traffic):
    """Send one upload of small chunks among eight flows in 64-byte segments, in phase 7."""
    rng = run.rng
    uris = uri_pool(rng, traffic.lane, 16, longest=40)
    hosts = [make_host(rng) for _ in range(4)]
    group = rng.sample(range(model.FLOWS), 8)
    source_of = {flow: rng.getrandbits(32) for flow in group}
    started = set()

    def plain_stream():
        host = rng.choice(hosts)
        agent = rng.choice(AGENTS)
        return padded_stream([long_request(rng, rng.choice(uris), host, agent)
                              for _ in range(rng.randint(4, 10))])

    def send(flow, piece, idle=0):
        traffic.segment(flow, piece, source_of[flow], flow not in started, idle, 7)
        started.add(flow)

    streams = {flow: plain_stream() for flow in group[1:]}
    host = rng.choice(hosts)
    agent = rng.choice(AGENTS)
    streams[group[0]] = padded_stream([small_chunk_upload(rng, rng.choice(uris), host, agent),
                                       long_request(rng, rng.choice(uris), host, agent)])

    # Start after phase 5's last segments have been parsed
    idle = 20
    while streams[group[0]]:
        flow = rng.choice(group)
        if not streams[flow]:
            streams[flow] = plain_stream()
        send(flow, streams[flow][:64], idle)
        streams[flow] = streams[flow][64:]
        idle = 0
    for flow in group[1:]:
        for offset in range(0, len(streams[flow]), 64):
            send(flow, streams[flow][offset:offset + 64])


# Request floods with framing headers, appended after phase 9: each flow a keep-alive stream of
# 64-byte segments, the flows in random order, each phase opened after the last one is parsed
FLOOD_CYCLES = 2400
FLOOD_LONGEST = 128
FLOOD_AGENTS = (b"curl/8.4.0", b"Wget/1.21.4", b"bot/0.1", b"okhttp/4.12.0", b"python-requests/2.31",
                b"Go-http-client/1.1", b"axios/1.6.8")
FORM_TYPES = (b"application/x-www-form-urlencoded", b"application/json", b"text/plain",
              b"text/plain; charset=utf-8", b"text/csv", b"application/xml")
FORM_CHARACTERS = b"abcdefghijklmnopqrstuvwxyz0123456789-_.%+=&"
CONTENT_TYPES = (b"text/html; charset=utf-8", b"application/json", b"text/plain", b"image/webp",
                 b"application/octet-stream")
CONTENT_ENCODINGS = (b"gzip", b"br", b"deflate", b"gzip, br", b"identity")
CONTENT_LANGUAGES = (b"en", b"en-US", b"de-DE", b"fr-CH, fr", b"da, en-GB;q=0.8")


def short_host(rng):
    if rng.random() < 0.3:
        return b"192.0.2.%d" % rng.randint(1, 254)
    return rng.choice(HOST_WORDS).encode() + rng.choice((b".io", b".net", b".dev"))


def form_body(rng, size):
    return bytes(rng.choice(FORM_CHARACTERS) for _ in range(size))


def form_head(rng, uri, host, agent, framing=None):
    """Return the head of a form POST for a body length, with its headers in random order. With
    framing, that header stands in for Content-Length."""
    content_type = rng.choice(FORM_TYPES)
    order = rng.sample(range(4), 4)

    def head(size):
        headers = [(b"Host", host), (b"User-Agent", agent), (b"Content-Type", content_type),
                   framing or (b"Content-Length", b"%d" % size)]
        return request_bytes(b"POST", uri, [headers[index] for index in order])
    return head


class FloodPool:
    """URIs, hosts and agents of one lane's floods, and their requests, natural or of an exact size."""

    def __init__(self, rng, lane):
        self.rng = rng
        self.lane = lane
        self.uris = uri_pool(rng, lane, 32, longest=12)
        self.hosts = [make_host(rng) for _ in range(3)] + [short_host(rng) for _ in range(3)]

    def pick(self):
        return rng_pick(self.rng, self.uris, self.hosts, FLOOD_AGENTS)

    def form_post(self, size=None):
        """A POST of at most FLOOD_LONGEST bytes with a body of 0 to 48, or of exactly size bytes."""
        for _ in range(200):
            head = form_head(self.rng, *self.pick())
            if size is None:
                # Draw the body first, so that long bodies are not crowded out by long heads
                body = self.rng.randint(0, 48)
                for _ in range(20):
                    if len(head(body)) + body <= FLOOD_LONGEST:
                        return head(body) + form_body(self.rng, body)
                    head = form_head(self.rng, *self.pick())
                continue
            fits = [body for body in range(49) if len(head(body)) + body == size]
            if fits:
                return head(fits[0]) + form_body(self.rng, fits[0])
        return None

    def chunked_post(self, size=None):
        """A chunked POST with one chunk of 1 to 32 bytes and the last chunk."""
        for _ in range(200):
            head = form_head(self.rng, *self.pick(), framing=(b"Transfer-Encoding", b"chunked"))(0)
            if size is None:
                chunk = self.rng.randint(1, 32)
            else:
                fits = [chunk for chunk in range(1, 33) if len(head) + len(b"%x" % chunk) + chunk + 9 == size]
                if not fits:
                    continue
                chunk = fits[0]
            return head + b"%x\r\n" % chunk + form_body(self.rng, chunk) + b"\r\n0\r\n\r\n"
        return None

    def content_get(self, size=None):
        """The shortest GET with Content-Type, Content-Encoding and Content-Language and no body: Host
        and User-Agent besides them, the shortest values and a URI of 5 to 34 bytes, which takes the
        length for an exact size."""
        rng = self.rng
        for _ in range(200):
            headers = [(b"Host", rng.choice(self.hosts)), (b"User-Agent", b"bot/0.1"),
                       (b"Content-Type", b"text/csv"), (b"Content-Encoding", b"br"),
                       (b"Content-Language", b"en")]
            rng.shuffle(headers)
            length = rng.randint(5, 34) if size is None else size - len(request_bytes(b"GET", b"", headers))
            if 5 <= length <= 34:
                return request_bytes(b"GET", make_uri(rng, self.lane, False, length, length), headers)
        return None

    def plain_get(self, size=None):
        """A GET with Host and User-Agent of 53 bytes or more. For an exact size the URI takes the
        length."""
        rng = self.rng
        for _ in range(200):
            uri, host, agent = rng_pick(rng, self.uris, self.hosts, AGENTS)
            headers = [(b"Host", host), (b"User-Agent", agent)]
            if size is None:
                if rng.random() < 0.5:
                    headers.append((b"Accept", b"*/*"))
                text = request_bytes(b"GET", uri, headers)
                if len(text) >= 53:
                    return text
                continue
            length = size - len(request_bytes(b"GET", b"", headers))
            if size >= 53 and 4 <= length <= 40:
                return request_bytes(b"GET", make_uri(rng, self.lane, False, length, length), headers)
        return None


def rng_pick(rng, uris, hosts, agents):
    return rng.choice(uris), rng.choice(hosts), rng.choice(agents)


def fitted_stream(rng, requests, exact, low, high, size=64):
    """Join requests and end them with one to three of exactly the sizes that fill whole segments."""
    gap = -sum(len(text) for text in requests) % size
    if gap == 0:
        return b"".join(requests)
    for count in (1, 2, 3):
        totals = [gap + size * k for k in range(4 * count + 1) if count * low <= gap + size * k <= count * high]
        if totals:
            break
    for _ in range(100):
        left = rng.choice(totals)
        sizes = []
        for index in range(count - 1, 0, -1):
            part = rng.randint(max(low, left - index * high), min(high, left - index * low))
            sizes.append(part)
            left -= part
        made = [exact(part) for part in sizes + [left]]
        if all(made):
            return b"".join(requests + made)
    raise AssertionError("no fill of %d bytes" % gap)


def flood_phase(run, traffic, phase, flows, stream):
    """Send the streams of the given number of flows in random order as 64-byte segments for
    FLOOD_CYCLES cycles, then the rest of every stream, and start after 20 idle cycles so that the
    phase before is parsed."""
    rng = run.rng
    group = rng.sample(range(model.FLOWS), flows)
    source_of = {flow: rng.getrandbits(32) for flow in group}
    started = set()
    streams = {flow: stream() for flow in group}
    idle = 20
    start = traffic.cycles()
    while True:
        open_flows = [flow for flow in group if streams[flow]]
        if not open_flows:
            break
        flow = rng.choice(open_flows)
        traffic.segment(flow, streams[flow][:64], source_of[flow], flow not in started, idle, phase)
        started.add(flow)
        idle = 0
        streams[flow] = streams[flow][64:]
        if not streams[flow] and traffic.cycles() - start < FLOOD_CYCLES:
            streams[flow] = stream()


def post_flood_phases(run, traffic):
    """Send POSTs with Content-Length bodies on 8, 17 and 32 flows, in phases 10, 11 and 12."""
    rng = run.rng
    pool = FloodPool(rng, traffic.lane)

    def stream():
        requests = [pool.form_post() for _ in range(rng.randint(4, 10))]
        return fitted_stream(rng, requests, pool.form_post, 106, FLOOD_LONGEST)

    for phase, flows in ((10, 8), (11, 17), (12, 32)):
        flood_phase(run, traffic, phase, flows, stream)


def content_header_phase(run, traffic):
    """Send GETs with Content-Type, Content-Encoding and Content-Language on eight flows, in phase 13."""
    rng = run.rng
    pool = FloodPool(rng, traffic.lane)

    def stream():
        requests = [pool.content_get() for _ in range(rng.randint(6, 14))]
        return fitted_stream(rng, requests, pool.content_get, 133, 161)

    flood_phase(run, traffic, 13, 8, stream)


# Places in a flow's stream where phase 14 ends a body: the last beat of a segment, the first beat
# of the next segment, or inside another beat so that the next request follows in it
BODY_END_PLACES = ("last beat", "next segment", "inside a beat")


def body_end_place(start, end, size=64):
    """Name the place of a body from stream offset start to end, both inclusive, or None."""
    offset = end % size
    if offset >= size - BEAT_BYTES:
        return "last beat"
    if offset < BEAT_BYTES and start // size < end // size:
        return "next segment"
    if BEAT_BYTES <= offset < size - BEAT_BYTES and offset % BEAT_BYTES != BEAT_BYTES - 1:
        return "inside a beat"
    return None


def get_post_mix_phase(run, traffic):
    """Send GETs and POSTs mixed on eight flows, in phase 14, each body ending at a place drawn from
    BODY_END_PLACES among those that its head leaves within reach."""
    rng = run.rng
    pool = FloodPool(rng, traffic.lane)

    def placed_post(offset):
        head = form_head(rng, *pool.pick())
        places = {}
        for body in range(1, 49):
            start = offset + len(head(body))
            place = body_end_place(start, start + body - 1)
            if place:
                places.setdefault(place, []).append(body)
        body = rng.choice(places[rng.choice(sorted(places))])
        return head(body) + form_body(rng, body)

    def stream():
        requests = []
        offset = 0
        for _ in range(rng.randint(4, 10)):
            text = placed_post(offset) if rng.random() < 0.5 else pool.plain_get()
            requests.append(text)
            offset += len(text)
        return fitted_stream(rng, requests, pool.plain_get, 60, 110)

    flood_phase(run, traffic, 14, 8, stream)


def chunked_post_phase(run, traffic):
    """Send chunked POSTs of one chunk of 1 to 32 bytes on eight flows, in phase 15."""
    rng = run.rng
    pool = FloodPool(rng, traffic.lane)

    def stream():
        requests = [pool.chunked_post() for _ in range(rng.randint(4, 10))]
        return fitted_stream(rng, requests, pool.chunked_post, 130, 170)

    flood_phase(run, traffic, 15, 8, stream)


# Virus load: every lane takes a beat in every cycle but the one after each segment, and ends a
# request every four cycles, which is the verdict rate. Requests are therefore as short as the
# lane can take at full rate (51.2 bytes on average with 64-byte segments).
VIRUS_SEGMENT = 64
VIRUS_SLOTS = 1800
VIRUS_WARM_SLOTS = 12
VIRUS_FLOWS = 8
VIRUS_HOSTS = 16
VIRUS_URIS_PER_BANK = 12
VIRUS_RECENT = 4
VIRUS_HEAD = 39

# Symbols that the protocol allows: pchar and "/" in the URI, reg-name in Host, tchar in User-Agent
VIRUS_URI_SYMBOLS = (b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"
                     b"-._~!$&'()*+,;=:@/")
VIRUS_HOST_SYMBOLS = (b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"
                      b"-._~!$&'()*+,;=")
VIRUS_AGENT_SYMBOLS = (b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"
                       b"!#$%&'*+-.^_`|~")


def virus_grid(segment):
    """Return the lane's request ends in one period of its grid, one every four cycles, and the
    period in slots and in bytes."""
    beats = segment // BEAT_BYTES
    period = 4 // gcd(beats + 1, 4)
    span = segment * period
    ends = [(4 * segment * (number + 1)) // (beats + 1) - 1
            for number in range(span * (beats + 1) // (4 * segment))]
    return ends, period, span


def virus_schedule(rng, flows, slots, period):
    """Give every segment slot a flow. Consecutive slots of a flow lie 1 apart modulo the grid's
    period, so that the flow's own request ends stay on the lane's grid. The flow changes at every
    slot where another one can take it."""
    sent = {}
    shift = {}
    order = []
    for slot in range(slots):
        fresh = [flow for flow in flows if flow not in sent]
        if fresh:
            flow = fresh[0]
            sent[flow] = 0
            shift[flow] = slot % period
        else:
            eligible = [flow for flow in flows if (slot - sent[flow]) % period == shift[flow]]
            others = [flow for flow in eligible if not order or flow != order[-1]]
            flow = rng.choice(others or eligible)
        order.append(flow)
        sent[flow] += 1
    return order, shift


def virus_uri(rng, lane, bank, length):
    while True:
        uri = b"/" + bytes(rng.choice(VIRUS_URI_SYMBOLS) for _ in range(length - 1))
        uri_hash = model.hash32(uri)
        if uri_hash & 3 == bank and owned(uri_hash, lane, False):
            return uri


def virus_request(rng, uri, host, length):
    agent = bytes(rng.choice(VIRUS_AGENT_SYMBOLS)
                  for _ in range(length - VIRUS_HEAD - len(uri) - len(host)))
    text = request_bytes(b"GET", uri, [(b"Host", host), (b"User-Agent", agent)])
    assert len(text) == length and agent, (length, text)
    return text


def build_virus(run):
    rng = run.rng
    run.weights = (rng.randint(128, 255), rng.randint(128, 255))
    grid, period, span = virus_grid(VIRUS_SEGMENT)
    for traffic in run.lanes:
        lane = traffic.lane

        # Draw URIs with distinct entries in every bank, and short random hosts
        pools = []
        for bank in range(4):
            pool = []
            while len(pool) < VIRUS_URIS_PER_BANK:
                uri = virus_uri(rng, lane, bank, rng.randint(2, 6))
                if all(model.hash32(uri) & 0x3FF != model.hash32(other) & 0x3FF for other in pool):
                    pool.append(uri)
            pools.append(pool)
        hosts = [bytes(rng.choice(VIRUS_HOST_SYMBOLS) for _ in range(rng.randint(1, 4)))
                 for _ in range(VIRUS_HOSTS)]
        flows = rng.sample(range(model.FLOWS), VIRUS_FLOWS)
        sources = {flow: rng.getrandbits(32) for flow in flows}
        order, shift = virus_schedule(rng, flows, VIRUS_SLOTS, period)

        # Place each flow's request ends on the lane's grid, skipping those too close to its start
        ends = {}
        for flow in flows:
            offset = VIRUS_SEGMENT * shift[flow]
            sent = order.count(flow) * VIRUS_SEGMENT
            positions = [cycle * span + end - offset for cycle in range(sent // span + 2)
                         for end in grid]
            ends[flow] = [end for end in positions if end + 1 >= VIRUS_HEAD + 3]

        # Number the completed requests by their place on the lane's grid
        slot_of = {flow: [slot for slot, owner in enumerate(order) if owner == flow]
                   for flow in flows}
        finished = []
        for flow in flows:
            for number, end in enumerate(ends[flow]):
                segment = end // VIRUS_SEGMENT
                if segment >= len(slot_of[flow]):
                    break
                place = end + VIRUS_SEGMENT * (slot_of[flow][segment] - segment)
                cycle, position = divmod(place, span)
                finished.append((cycle * len(grid) + grid.index(position), flow, number))
        finished.sort()

        # Write requests in the order they end, sending each to the banks in turn and never to
        # one of the last words that its bank used, so every bank reads and writes its SRAM
        texts = {flow: {} for flow in flows}
        recent = [deque(maxlen=VIRUS_RECENT) for _ in range(4)]
        for place, flow, number in finished:
            bank = (place + lane) % 4
            uri = rng.choice([uri for uri in pools[bank] if uri not in recent[bank]])
            recent[bank].append(uri)
            length = ends[flow][number] - (ends[flow][number - 1] if number else -1)
            budget = length - VIRUS_HEAD - len(uri)
            host = rng.choice([host for host in hosts if len(host) < budget])
            texts[flow][number] = virus_request(rng, uri, host, length)

        # Fill the rest of each flow's last segment with the start of a request that never ends
        streams = {}
        for flow in flows:
            stream = b""
            for number in range(len(ends[flow])):
                if number not in texts[flow]:
                    length = ends[flow][number] - (ends[flow][number - 1] if number else -1)
                    bank = rng.randrange(4)
                    texts[flow][number] = virus_request(rng, rng.choice(pools[bank]), hosts[0],
                                                        length)
                stream += texts[flow][number]
                if len(stream) >= len(slot_of[flow]) * VIRUS_SEGMENT:
                    break
            streams[flow] = stream

        # Send the segments in slot order
        sent = {flow: 0 for flow in flows}
        for slot, flow in enumerate(order):
            offset = sent[flow] * VIRUS_SEGMENT
            traffic.segment(flow, streams[flow][offset:offset + VIRUS_SEGMENT], sources[flow],
                            offset == 0, 0, int(slot >= VIRUS_WARM_SLOTS))
            sent[flow] += 1
    run.phases = {1: "lane_cycles_per_verdict"}


def build_hot_uri(run):
    rng = run.rng
    run.hot_uri = True
    run.weights = (0, 1)
    for traffic in run.lanes:
        flows = rng.sample(range(model.FLOWS), 4)
        connections = []
        for flow in flows:
            stream = b"".join(rng.choice((b"GET", b"PUT")) + b" / HTTP/1." + rng.choice(b"01")
                              .to_bytes(1, "big") + b"\r\n\r\n" for _ in range(250))
            connections.append((flow, stream, rng.getrandbits(32)))
        interleave(rng, traffic, connections, 64, 1)

        hosts = [make_host(rng) for _ in range(4)]
        connections = []
        for flow in flows:
            stream = padded_stream([long_request(rng, b"/", rng.choice(hosts), rng.choice(AGENTS))
                                    for _ in range(120)])
            connections.append((flow, stream, rng.getrandbits(32)))
        start = len(traffic.beats)
        interleave(rng, traffic, connections, 64, 2)
        traffic.beats[start].idle = 64
        traffic.cycle_count += 64
    run.phases = {1: "lane_cycles_per_verdict", 2: "lane_bytes_per_cycle"}


def build_latency(run):
    rng = run.rng
    run.bank_per_lane = True
    run.weights = (2, 2)
    for traffic in run.lanes:
        lane = traffic.lane
        uris = uri_pool(rng, lane, 16, True)
        hosts = [make_host(rng) for _ in range(3)]
        flows = rng.sample(range(model.FLOWS), 4)
        sources = {flow: rng.getrandbits(32) for flow in flows}
        started = set()

        # Send single requests after idle gaps
        for number in range(40):
            flow = rng.choice(flows)
            text = long_request(rng, rng.choice(uris), rng.choice(hosts), rng.choice(AGENTS),
                                rng.randint(18, 100))
            if number % 4 == 3:
                # End the request in a segment of its own after another flow's request
                other = rng.choice([candidate for candidate in flows if candidate != flow])
                cut = len(text) - rng.randint(1, 2)
                traffic.segment(flow, text[:cut], sources[flow], flow not in started, 40, 1)
                started.add(flow)
                traffic.segment(other, request_bytes(b"GET", rng.choice(uris)), sources[other],
                                other not in started, 40, 1)
                started.add(other)
                traffic.segment(flow, text[cut:], sources[flow], False, 40, 1)
            else:
                traffic.segment(flow, text, sources[flow], flow not in started, 40, 1)
                started.add(flow)

        # Send back-to-back shortest requests on one flow
        shortest = []
        while len(shortest) < 8:
            uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
            if owned(model.hash32(uri), lane, True):
                shortest.append(b"GET " + uri + b" HTTP/1.0\r\n\r\n")
        flow = flows[0]
        stream = b"".join(rng.choice(shortest) for _ in range(160))
        emit_segments(traffic, flow, stream, sources[flow], False, 64, 2, 60)

        # Send shortest requests on interleaved flows, one a segment
        for number in range(160):
            flow = flows[number % 3]
            traffic.segment(flow, rng.choice(shortest), sources[flow], False,
                            60 if number == 0 else 0, 3)

    # Append after every lane's phases, so that the traffic before stays as it was
    for traffic in run.lanes:
        bodies_then_shortest(run, traffic)
    for traffic in run.lanes:
        large_chunks_then_shortest(run, traffic)
    run.scored_beats = [len(traffic.beats) for traffic in run.lanes]
    for traffic in run.lanes:
        bodies_then_other_get(run, traffic)
    for traffic in run.lanes:
        backlog_cases(run, traffic)
    for traffic in run.lanes:
        continued_framing_cases(run, traffic)
    for traffic in run.lanes:
        admission_cases(run, traffic)
    for traffic in run.lanes:
        stale_report_cases(run, traffic)
    run.phases = {phase: "verdict_latency_cycles" for phase in range(1, 22)}


LATENCY_BODY_LENGTHS = (1, 6, 16)
LATENCY_CHUNKS = (b"2\r\nab\r\n0\r\n\r\n", b"1\r\nx\r\n3\r\nabc\r\n0\r\n\r\n")


def bodies_then_shortest(run, traffic):
    """Send a POST with a body and then the shortest GET on one flow, with the body's last byte
    at each byte of a beat: Content-Length bodies in phase 4, chunked bodies in phase 5. Then
    send another flow's shortest GET between the segments of a chunked body, in phase 6."""
    rng = run.rng
    lane = traffic.lane
    flow = rng.randrange(model.FLOWS)
    source = rng.getrandbits(32)
    host = make_host(rng)
    gets = []
    while len(gets) < 4:
        uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
        if owned(model.hash32(uri), lane, True):
            gets.append(b"GET " + uri + b" HTTP/1.1\r\n\r\n")
    first = True
    cases = []
    for length in LATENCY_BODY_LENGTHS:
        cases.append((4, [(b"Content-Length", b"%d" % length)], b"b" * length))
    for chunks in LATENCY_CHUNKS:
        cases.append((5, [(b"Transfer-Encoding", b"chunked")], chunks))

    # Pick the URI length that puts the body's last byte at each byte of a beat
    for phase, framing, body in cases:
        for alignment in range(BEAT_BYTES):
            base = len(request_bytes(b"POST", b"", [(b"Host", host)] + framing) + body)
            uri_length = (alignment + 1 - base) % BEAT_BYTES + BEAT_BYTES
            uri = make_uri(rng, lane, True, uri_length, uri_length)
            head = request_bytes(b"POST", uri, [(b"Host", host)] + framing)
            assert (len(head) + len(body) - 1) % BEAT_BYTES == alignment
            traffic.segment(flow, head + body + rng.choice(gets), source, first, 40, phase)
            first = False

    # Send the shortest GET of another flow after each segment of a chunked body, in phase 6
    other = rng.choice([candidate for candidate in range(model.FLOWS) if candidate != flow])
    other_source = rng.getrandbits(32)
    uri = make_uri(rng, lane, True, 2, 8)
    head = request_bytes(b"POST", uri, [(b"Host", host), (b"Transfer-Encoding", b"chunked")])
    chunks = b"".join(b"1\r\n" + bytes([rng.choice(b"xyz")]) + b"\r\n" for _ in range(24))
    stream = head + chunks + b"0\r\n\r\n"
    for number, offset in enumerate(range(0, len(stream), 32)):
        traffic.segment(flow, stream[offset:offset + 32], source, False, 40 if number == 0 else 0, 6)
        traffic.segment(other, rng.choice(gets), other_source, number == 0, 0, 6)


def large_chunks_then_shortest(run, traffic):
    """Send a chunked body of 20- to 70-byte chunks in 32-byte segments, many of them without an
    LF, and the shortest GET of another flow after each segment, in phase 7."""
    rng = run.rng
    lane = traffic.lane
    flow, other = rng.sample(range(model.FLOWS), 2)
    source = rng.getrandbits(32)
    other_source = rng.getrandbits(32)
    gets = []
    while len(gets) < 4:
        uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
        if owned(model.hash32(uri), lane, True):
            gets.append(b"GET " + uri + b" HTTP/1.1\r\n\r\n")
    uri = make_uri(rng, lane, True, 2, 8)
    head = request_bytes(b"POST", uri, [(b"Host", make_host(rng)), (b"Transfer-Encoding", b"chunked")])
    chunks = b""
    for _ in range(24):
        size = rng.randint(20, 70)
        chunks += b"%x\r\n" % size + bytes(rng.choice(URI_CHARACTERS) for _ in range(size)) + b"\r\n"
    stream = head + chunks + b"0\r\n\r\n"
    for number, offset in enumerate(range(0, len(stream), 32)):
        traffic.segment(flow, stream[offset:offset + 32], source, number == 0, 40 if number == 0 else 0, 7)
        traffic.segment(other, rng.choice(gets), other_source, number == 0, 0, 7)


def bodies_then_other_get(run, traffic):
    """Send a POST with a body and then the shortest GET of another flow, with the POST's end of
    headers at each byte of a beat, in phase 8. Every body has a fixed length, so its last byte
    also falls on each byte of a beat."""
    rng = run.rng
    lane = traffic.lane
    flow, other = rng.sample(range(model.FLOWS), 2)
    source = rng.getrandbits(32)
    other_source = rng.getrandbits(32)
    host = make_host(rng)
    gets = []
    while len(gets) < 4:
        uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
        if owned(model.hash32(uri), lane, True):
            gets.append(b"GET " + uri + b" HTTP/1.1\r\n\r\n")
    cases = [([(b"Content-Length", b"%d" % length)], b"b" * length) for length in LATENCY_BODY_LENGTHS]
    cases += [([(b"Transfer-Encoding", b"chunked")], chunks) for chunks in LATENCY_CHUNKS]
    first = True
    for framing, body in cases:
        for alignment in range(BEAT_BYTES):
            base = len(request_bytes(b"POST", b"", [(b"Host", host)] + framing))
            uri_length = (alignment + 1 - base) % BEAT_BYTES + BEAT_BYTES
            uri = make_uri(rng, lane, True, uri_length, uri_length)
            head = request_bytes(b"POST", uri, [(b"Host", host)] + framing)
            assert (len(head) - 1) % BEAT_BYTES == alignment
            traffic.segment(flow, head + body, source, first, 32, 8)
            traffic.segment(other, rng.choice(gets), other_source, first, 0, 8)
            first = False


def shortest_gets(rng, lane, count=4):
    """Shortest GETs with one-byte URIs in the lane's own bank."""
    gets = []
    while len(gets) < count:
        uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
        if owned(model.hash32(uri), lane, True):
            gets.append(b"GET " + uri + b" HTTP/1.1\r\n\r\n")
    return gets


def short_uri(rng, lane, length):
    """A URI of one or two bytes in the lane's own bank."""
    prefix = b"/" if length == 2 else b""
    while True:
        uri = prefix + random_field(rng, 1, (0x20, 0x0D, 0x0A))
        if owned(model.hash32(uri), lane, True):
            return uri


def aligned_head(rng, lane, method, headers, alignment, span=BEAT_BYTES):
    """Pick the URI length that puts the end of headers at the given byte of a span."""
    base = len(request_bytes(method, b"", headers))
    uri_length = (alignment + 1 - base - 16) % span + 16
    head = request_bytes(method, make_uri(rng, lane, True, uri_length, uri_length), headers)
    assert (len(head) - 1) % span == alignment
    return head


class CaseFlows:
    """Flows of one lane's appended cases, each opened with in_new at its first segment."""

    def __init__(self, traffic, phase):
        self.traffic = traffic
        self.phase = phase
        self.sources = {}

    def send(self, flow, data, idle=0):
        opening = flow not in self.sources
        if opening:
            self.sources[flow] = self.traffic.rng.getrandbits(32)
        self.traffic.segment(flow, data, self.sources[flow], opening, idle, self.phase)


BURST_HEADER_ENDS = (3, 7, 10, 13)
BURST_BODY_LENGTHS = (1, 2, 3, 4)
LATER_BEAT_HEADER_ENDS = (1, 6, 11, 15)
LF_CHUNKS = (b"6\r\nhello\n\r\n", b"6\r\n\nhello\r\n", b"8\r\nab\r\n\r\ncd\r\n")
NAME_SPLITS = (1, 2, 3, 4, 5, 6)


def backlog_cases(run, traffic):
    """Send the cases that load the ingress backlog in phases 9 to 15, one case a phase."""
    rng = run.rng
    lane = traffic.lane
    gets = shortest_gets(rng, lane)
    host = make_host(rng)

    # Phase 9: a burst of four request ends in consecutive beats right behind a Content-Length
    # body that ends a segment, the body's end of headers at bytes 3, 7, 10 and 13 of its beat
    cases = CaseFlows(traffic, 9)
    burst, poster = rng.sample(range(model.FLOWS), 2)
    burst_tail = b""
    post_tail = b""
    for header_end in BURST_HEADER_ENDS:
        for length in BURST_BODY_LENGTHS:
            if post_tail:
                cases.send(poster, post_tail, 40)
            cases.send(burst, burst_tail + rng.choice(gets)[:16], 40)
            framing = [(b"Host", host), (b"Content-Length", b"%d" % length)]
            head = aligned_head(rng, lane, b"POST", framing, header_end)
            stream = head + b"b" * length + rng.choice(gets)
            cut = len(head) + BEAT_BYTES - 1 - header_end
            cases.send(poster, stream[:cut], 40)
            group = [rng.choice(gets) for _ in range(4)]
            cases.send(burst, b"\r\n" + group[0] + group[1] + group[2] + group[3][:8])
            burst_tail = group[3][8:]
            post_tail = stream[cut:]
    cases.send(poster, post_tail, 40)
    cases.send(burst, burst_tail)

    # Phase 10: a Content-Length body that ends at bytes 0 to 3 of a later beat than its headers,
    # then four shortest GETs in the same segment, or in another flow's segment right after it
    cases = CaseFlows(traffic, 10)
    poster, other = rng.sample(range(model.FLOWS), 2)
    for header_end in LATER_BEAT_HEADER_ENDS:
        for body_end in range(4):
            for later in (1, 2):
                length = BEAT_BYTES - 1 - header_end + BEAT_BYTES * (later - 1) + body_end + 1
                framing = [(b"Host", host), (b"Content-Length", b"%d" % length)]
                head = aligned_head(rng, lane, b"POST", framing, header_end)
                four = b"".join(rng.choice(gets) for _ in range(4))
                cases.send(poster, head + b"b" * length + four, 40)
                head = aligned_head(rng, lane, b"POST", framing, header_end)
                cases.send(poster, head + b"b" * length, 40)
                cases.send(other, b"".join(rng.choice(gets) for _ in range(4)))

    # Phase 11: chunked uploads whose first chunk has an LF at the end or start of its data, or
    # an empty line inside it, then 24 one-byte chunks, in 32-byte segments with another flow's
    # shortest GET after each
    cases = CaseFlows(traffic, 11)
    poster, other = rng.sample(range(model.FLOWS), 2)
    framing = [(b"Host", host), (b"Transfer-Encoding", b"chunked")]
    for first_chunk in LF_CHUNKS:
        for alignment in (2, 11, 20, 29):
            head = aligned_head(rng, lane, b"POST", framing, alignment, 32)
            stream = head + first_chunk + b"1\r\nx\r\n" * 24 + b"0\r\n\r\n"
            for number, offset in enumerate(range(0, len(stream), 32)):
                cases.send(poster, stream[offset:offset + 32], 40 if number == 0 else 0)
                cases.send(other, rng.choice(gets))

    # Phase 12: a flow that leaves the 16-entry history inside a Content-Length line, and comes
    # back with the line's LF, its body and a GET in one segment, among 24 flows
    cases = CaseFlows(traffic, 12)
    flows = rng.sample(range(model.FLOWS), 24)
    for _ in range(4):
        order = rng.sample(flows, 22)
        poster, other, passing = order[0], order[1], order[2:]
        uri = short_uri(rng, lane, 2)
        cases.send(poster, b"POST " + uri + b" HTTP/1.1\r\nContent-Length: 5\r", 40)
        for flow in passing:
            cases.send(flow, rng.choice(gets))
        cases.send(poster, b"\nHost: abcdefghi" + b"\r\n\r\nhello" + rng.choice(gets))
        cases.send(other, rng.choice(gets))

    # Phase 13: back-to-back segments of one flow split inside the Content-Length name, the
    # second one right after the first
    cases = CaseFlows(traffic, 13)
    poster = rng.randrange(model.FLOWS)
    for split in NAME_SPLITS:
        for _ in range(2):
            uri = make_uri(rng, lane, True, 17, 17)
            value = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(7 - split))
            first = b"POST " + uri + b" HTTP/1.1\r" + b"\nHost: " + value + b"\r\n"
            first += b"Content-Length"[:split]
            assert len(first) == 48
            cases.send(poster, first, 40)
            cases.send(poster, b"Content-Length: 1\r\n\r\n"[split:] + b"x" + rng.choice(gets))

    # Phase 14: a segment whose first beat ends the headers of a request with a body at an idle
    # port, where the bench shows another flow while the beat waits
    cases = CaseFlows(traffic, 14)
    poster, other = rng.sample(range(model.FLOWS), 2)
    for _ in range(4):
        uri = short_uri(rng, lane, 1)
        length_head = b"POST " + uri + b" HTTP/1.1\r\nContent-Length: 1\r\n"
        chunked_head = b"POST " + uri + b" HTTP/1.1\r\nTransfer-Encoding: chunked\r\n"
        get = rng.choice(gets)
        variants = [
            (length_head, b"\r\nx" + get[:13], get[13:]),
            (chunked_head, b"\r\n1\r\nA\r\n0\r\n\r\n" + get[:3], get[3:]),
            (chunked_head, b"\r\n1\r\nA\r\n1\r\nB\r\n0\r", b"\n\r\n" + get),
        ]
        for earlier, first, second in variants:
            assert len(first) == BEAT_BYTES
            cases.send(poster, earlier, 40)
            cases.send(poster, first + second, 16)
            cases.send(other, rng.choice(gets))

    # Phase 15: a GET with a Content-Type header and no body, its end of headers at each byte of
    # a beat, then another flow's shortest GET
    cases = CaseFlows(traffic, 15)
    sender, other = rng.sample(range(model.FLOWS), 2)
    for alignment in range(BEAT_BYTES):
        head = aligned_head(rng, lane, b"GET", [(b"Host", host), (b"Content-Type", b"text/plain")],
                            alignment)
        cases.send(sender, head, 40)
        cases.send(other, rng.choice(gets))


def continued_framing_cases(run, traffic):
    """Send framing headers that a continued segment carries on, in phase 13 after its other cases,
    each with another flow's burst of four shortest GETs right behind it."""
    rng = run.rng
    lane = traffic.lane
    gets = shortest_gets(rng, lane)
    host = make_host(rng)

    def burst():
        group = [rng.choice(gets) for _ in range(4)]
        return b"\r\n" + group[0] + group[1] + group[2] + group[3]

    # A Content-Length line ends a segment, and the next segment of the flow, sent back to back,
    # opens with the end of headers at byte 1, 6, 9 or 13 and a short body
    cases = CaseFlows(traffic, 13)
    poster, other = rng.sample(range(model.FLOWS), 2)
    for header_end in (1, 6, 9, 13):
        for length in (1, 3):
            head = request_bytes(b"POST", make_uri(rng, lane, True, 4, 8),
                                 [(b"Host", host), (b"Content-Length", b"%d" % length)])
            cases.send(poster, head[:-2], 40)
            line = b"" if header_end == 1 else b"Y: " + b"y" * (header_end - 6) + b"\r\n"
            cases.send(poster, line + b"\r\n" + b"b" * length + rng.choice(gets))
            cases.send(other, burst())

    # The first letters of Content-Length end a segment, one or two more follow in a segment of one
    # or two bytes, and the rest of the name in the next segment
    cases = CaseFlows(traffic, 13)
    poster, other = rng.sample(range(model.FLOWS), 2)
    name = b"Content-Length"
    for split in (1, 2, 3):
        for short in (1, 2):
            for length in (1, 4):
                head = request_bytes(b"POST", make_uri(rng, lane, True, 4, 8),
                                     [(b"Host", host), (b"Content-Length", b"%d" % length)])
                start = head.index(name)
                cases.send(poster, head[:start + split], 40)
                cases.send(poster, head[start + split:start + split + short], 0)
                cases.send(poster, head[start + split + short:] + b"b" * length + rng.choice(gets), 0)
                cases.send(other, burst(), 0)


ADMISSION_IDLES = (20, 21, 22, 23)


def admission_cases(run, traffic):
    """Send the body and lookup cases of the admission in phases 16 to 20, one case a phase. Each
    case is sent after four idle gaps of 20 to 23 cycles, so that the bucket's refill falls on each
    of its four phases, and every repetition takes new flows."""
    rng = run.rng
    lane = traffic.lane

    def uri():
        return short_uri(rng, lane, 1)

    def get():
        return b"GET " + uri() + b" HTTP/1.1\r\n\r\n"

    def beats(*parts):
        for part in parts[:-1]:
            assert len(part) % BEAT_BYTES == 0, part
        return b"".join(parts)

    def fresh(cases, count):
        return rng.sample([flow for flow in range(model.FLOWS) if flow not in cases.sources], count)

    def two_length_ends(rest):
        return beats(b"POST " + uri() + b" HTTP/1.1\r\nHost: bbbb\r\nContent-Length:1\r\n\r",
                     b"\nxPOST " + uri() + b" HTTP/1.",
                     b"1\r\nContent-Lengt",
                     b"h:1\r\n\r\ny" + rest)

    # Phase 16: a Content-Length body that ends in the first beat of a continued segment, offered in
    # the gap right behind another flow's segment of two length-only ends of headers, each with a
    # one-byte body inside its beat
    cases = CaseFlows(traffic, 16)
    for owed in (1, 2):
        for idle in ADMISSION_IDLES:
            poster, backlog = fresh(cases, 2)
            cases.send(poster, b"POST " + uri() + b" HTTP/1.1\r\nHost: aaaa\r\nContent-Length:%d\r\n\r\n"
                       % (owed + 1) + b"v", 20)
            cases.send(backlog, two_length_ends(get()[:8]), idle)
            last = get()
            cases.send(poster, beats(b"w" * owed + last[:BEAT_BYTES - owed], last[BEAT_BYTES - owed:]))
            cases.send(backlog, b"TP/1.1\r\n\r\n", 20)

    # Phase 17: a POST of another flow whose GET ends in the beat after its body, then a segment that
    # opens with a length-only end of headers and ends a GET two beats later. The other flow's POST
    # ends in its segment or in the segment before.
    cases = CaseFlows(traffic, 17)
    for earlier in (False, True):
        for idle in ADMISSION_IDLES:
            poster, other = fresh(cases, 2)
            cases.send(poster, b"POST " + uri() + b" HTTP/1.1\r\nHost: aaaa\r\nContent-Length:1\r\n\r", 20)
            head = b"POST " + uri() + b" HTTP/1.1\r\nHost: bbbb\r\nContent-Length:1\r\n\r"
            last = get()
            if earlier:
                cases.send(other, head + b"\n", 20)
                cases.send(other, beats(b"x" + last[:15], last[15:]), idle)
            else:
                cases.send(other, beats(head[:16], head[16:32], head[32:], b"\nx" + last[:14], last[14:]), idle)
            last = get()
            cases.send(poster, beats(b"\ny" + last[:14], last[14:]))

    # Phase 18: a segment's first beat that ends chunked headers, a last chunk and its trailer and
    # starts a GET, taken with no lookup ready, at an idle port or one cycle after another flow's
    # segment that ends in a length-only end of headers. The bench shows another flow while this
    # phase's beats wait.
    cases = CaseFlows(traffic, 18)
    behind = (None,
              (b"Host: bbbb\r\nContent-Length:1\r\n\r", b"\nx"),
              (b"Host: bbbbbbb\r\nContent-Length:1", b"\r\n\r\nx"))
    for before in behind:
        for idle in ADMISSION_IDLES:
            poster, other = fresh(cases, 2)
            cases.send(poster, b"POST " + short_uri(rng, lane, 2) + b" HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r",
                       20)
            last = get()
            text = beats(b"\n0\r\n\r\n" + last[:10], last[10:])
            if before is None:
                cases.send(poster, text, idle)
                continue
            headers, opening = before
            first = b"POST " + uri() + b" HTTP/1.1\r\n" + headers
            assert len(first) == 48
            tail = get()
            cut = BEAT_BYTES - len(opening)
            cases.send(other, first + opening + tail[:cut], idle)
            cases.send(poster, text, 1)
            cases.send(other, tail[cut:], 20)

    # Phase 19: a Content-Length line that ends a segment, another flow's segment, and the flow's
    # next segment with the end of headers, the one-byte body and a GET
    cases = CaseFlows(traffic, 19)
    for long_other in (False, True):
        for idle in ADMISSION_IDLES:
            poster, other = fresh(cases, 2)
            cases.send(poster, b"POST " + uri() + b" HTTP/1.1\r\nContent-Length:1\r\n", idle)
            if long_other:
                cases.send(other, b"GET " + uri() + b" HTTP/1.1\r\nHost: bbbbbbbbbbbbbbbbbbbbbbbbbb\r\n\r\n")
            else:
                cases.send(other, get())
            last = get()
            cases.send(poster, beats(b"\r\nx" + last[:13], last[13:]))

    # Phase 20: back-to-back segments of one flow, the first one ending with CR LF and the
    # Content-Length name, the second with the colon, the value, the end of headers, a one-byte
    # body and a GET. The first segment is a bare request line, or holds two length-only ends of
    # headers with one-byte bodies ahead of it, or follows another flow's segment of two such ends.
    cases = CaseFlows(traffic, 20)
    for backlog in ("none", "own", "other"):
        for idle in ADMISSION_IDLES:
            poster, other = fresh(cases, 2)
            if backlog == "own":
                cases.send(poster, two_length_ends(b"POST " + uri() + b" HTTP/1.1\r\nHost: q\r\nContent-Length"),
                           idle)
            else:
                if backlog == "other":
                    cases.send(other, two_length_ends(get()[:8]), idle)
                bare = beats(b"POST " + short_uri(rng, lane, 2) + b" HTTP/1.1", b"\r\nContent-Length")
                cases.send(poster, bare, idle if backlog == "none" else 0)
            last = get()
            cases.send(poster, beats(b":1\r\n\r\nz" + last[:9], last[9:]))
            if backlog == "other":
                cases.send(other, b"TP/1.1\r\n\r\n", 20)


STALE_REPORT_CUTS = (1, 2, 3)
STALE_REPORT_IDLES = (4, 8, 16)


def stale_report_cases(run, traffic):
    """Send a chunked upload whose first segment ends right behind a 240-byte chunk size line, at an
    idle port, and whose next segment of one to three beats of that chunk follows back to back, so
    that the loop reports the first segment end after the second one is recorded. The third segment
    carries the rest of the chunk, 1-byte chunks, the last chunk and shortest GETs, and another
    flow's burst of shortest GETs follows it, in phase 21."""
    rng = run.rng
    lane = traffic.lane
    gets = shortest_gets(rng, lane)
    host = make_host(rng)
    cases = CaseFlows(traffic, 21)
    framing = [(b"Host", host), (b"Transfer-Encoding", b"chunked")]
    for cut in STALE_REPORT_CUTS:
        for idle in STALE_REPORT_IDLES:
            poster, other = rng.sample([flow for flow in range(model.FLOWS) if flow not in cases.sources], 2)
            data = bytes(rng.choice(URI_CHARACTERS) for _ in range(240))
            cases.send(poster, aligned_head(rng, lane, b"POST", framing, 11) + b"f0\r\n", 40)
            cases.send(poster, data[:BEAT_BYTES * cut])
            small = b"".join(b"1\r\n" + bytes([rng.choice(b"xyz")]) + b"\r\n" for _ in range(8))
            four = b"".join(rng.choice(gets) for _ in range(4))
            cases.send(poster, data[BEAT_BYTES * cut:] + b"\r\n" + small + b"0\r\n\r\n" + four, idle)
            cases.send(other, b"".join(rng.choice(gets) for _ in range(4)))


def segments_scenarios(run, traffic):
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 12)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 64))

    def pick_source():
        return rng.choice(sources)

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    # Split one request at every offset over two segments
    flow = next(flows)
    text = long_request(rng, rng.choice(uris), rng.choice(hosts), rng.choice(AGENTS), 70)
    source = pick_source()
    traffic.segment(flow, get(), source, True)
    for cut in range(1, len(text)):
        traffic.segment(flow, text[:cut], source, False, 0, 0, 1 + cut * 7 % 16)
        traffic.segment(flow, text[cut:], source, False, 0, 0, 1 + cut * 5 % 16)

    # Send keep-alive POSTs with bodies split across segments, each followed by a GET
    flow = next(flows)
    source = pick_source()
    traffic.segment(flow, get(), source, True)
    for length in (0, 1, 11, 15, 16, 17, 33, 64, 100):
        body = bytes(rng.choice(b"abcdefghij=&\r\n") for _ in range(length))
        head = request_bytes(b"POST", rng.choice(uris),
                             [(b"Host", rng.choice(hosts)), (b"Content-Length", b"%d" % length)])
        stream = head + body + get()
        cuts = sorted(set(rng.sample(range(1, len(stream)), 3) + [len(head) + length // 2 + 1]))
        previous = 0
        for cut in cuts + [len(stream)]:
            if cut > previous:
                traffic.segment(flow, stream[previous:cut], source, False, 0, 0,
                                rng.randint(1, 16))
            previous = cut

    # Carry three live hashes and an eight-digit length across a segment boundary
    flow = next(flows)
    source = pick_source()
    traffic.segment(flow, get(), source, True)
    for split in ("after length", "inside length", "inside agent"):
        body = b"GET /body HTTP/1.1\r\nHost: x\r\n\r\n" + b"q" * 9
        head = request_bytes(b"POST", rng.choice(uris),
                             [(b"Host", rng.choice(hosts)), (b"User-Agent", rng.choice(AGENTS)),
                              (b"Content-Length", b"%08d" % len(body))])
        tail = b"Accept: */*\r\n\r\n"
        if split == "after length":
            cut = len(head) - 2
        elif split == "inside length":
            cut = head.index(b"Content-Length") + 20
        else:
            cut = head.index(b"User-Agent") + 15
        stream = head[:-2] + tail + body + get()
        traffic.segment(flow, stream[:cut], source, False, 0, 0, rng.randint(1, 16))
        traffic.segment(flow, stream[cut:], source, False, 0, 0, rng.randint(1, 16))

    # Parse Content-Length forms, last occurrence winning
    flow = next(flows)
    source = pick_source()
    forms = [
        (11, [(b"Content-Length", b"0011")]),
        (5, [(b"Content-Length", b"5 \t")]),
        (4, [(b"Content-Length", b"abc"), (b"content-length", b"4")]),
        (3, [(b"CONTENT-LENGTH", b"\t 3")]),
    ]
    traffic.segment(flow, get(), source, True)
    for length, headers in forms:
        text = request_bytes(b"POST", rng.choice(uris), headers) + b"Z" * length + get()
        traffic.segment(flow, text, source, False, 0, 0, rng.randint(1, 16))

    # Skip 99999999 bytes after a length split inside its digits
    flow = next(flows)
    source = pick_source()
    head = request_bytes(b"PUT", rng.choice(uris), [(b"Content-Length", b"99999999")])
    cut = head.index(b"9999") + 4
    traffic.segment(flow, head[:cut], source, True)
    traffic.segment(flow, head[cut:] + get(), source, False)
    traffic.segment(flow, get() + get(), source, False)
    traffic.segment(flow, get(), source, True)

    # Lose a flow to a nine-digit length, then restart it
    flow = next(flows)
    source = pick_source()
    head = request_bytes(b"POST", rng.choice(uris), [(b"Content-Length", b"100000000")])
    traffic.segment(flow, get() + head[:20], source, True)
    traffic.segment(flow, head[20:] + get(), source, False)
    traffic.segment(flow, get(), source, False)
    traffic.segment(flow, get() + get(), source, True)

    # Send one-byte chunks at every alignment
    flow = next(flows)
    source = pick_source()
    traffic.segment(flow, get(), source, True)
    for alignment in range(16):
        head = request_bytes(b"POST", rng.choice(uris),
                             [(b"Transfer-Encoding", b"chunked"), (b"X-Pad", b"p" * alignment)])
        chunks = b"".join(b"1\r\n" + bytes([rng.choice(b"xyz\r\n")]) + b"\r\n" for _ in range(9))
        stream = head + chunks + b"0\r\n\r\n" + get()
        emit_segments(traffic, flow, stream, source, False, rng.choice((16, 23, 64, 200)))

    # Use extensions, lone LF, hex sizes and trailers
    flow = next(flows)
    source = pick_source()
    chunked = [(b"Transfer-Encoding", b"Chunked  "), (b"Content-Length", b"xx")]
    bodies = [
        b"a;name=value\r\n0123456789\r\n1F\r\n" + b"q" * 31 + b"\n0\r\n\r\n",
        b"1\n!\n2;x\n!!\n0\nX-Checksum: 1\nAnother: two\n\n",
        b"A\r\n" + b"\r\n" * 5 + b"\r\n0;end\r\nTrailer-One: a\r\n\r\n",
    ]
    traffic.segment(flow, get(), source, True)
    for body in bodies:
        stream = request_bytes(b"POST", rng.choice(uris), chunked) + body + get()
        emit_segments(traffic, flow, stream, source, False, rng.randint(5, 40))
    traffic.segment(flow, request_bytes(b"POST", rng.choice(uris),
                                        [(b"Transfer-Encoding", b"gzip")]) + get(), source)

    # Lose flows to bad chunk framing, each restarted by in_new
    bad_bodies = (b"xyz\r\n", b"1\r\nXY\r\n", b"12345678\r\n", b"1 \r\nA\r\n", b"\r\n",
                  b"2\r\nab\rX")
    for body in bad_bodies:
        flow = next(flows)
        source = pick_source()
        stream = request_bytes(b"POST", rng.choice(uris), [(b"Transfer-Encoding", b"chunked")])
        stream += body + get() + get()
        emit_segments(traffic, flow, stream, source, True, 32)
        traffic.segment(flow, get(), source, True)

    # Drop a partial request and a partial body with in_new
    flow = next(flows)
    source = pick_source()
    text = get()
    traffic.segment(flow, get() + text[:len(text) // 2], source, True)
    traffic.segment(flow, get(), source, True)
    head = request_bytes(b"POST", rng.choice(uris), [(b"Content-Length", b"40")])
    traffic.segment(flow, head + b"b" * 20, source, False)
    traffic.segment(flow, get(), source, True)

    # Send one-beat segments of one flow back to back
    flow = next(flows)
    source = pick_source()
    stream = b"".join(get() for _ in range(6))
    for offset in range(0, len(stream), 16):
        traffic.segment(flow, stream[offset:offset + 16], source, offset == 0)

    # Alternate flows A, B, A in one-beat segments
    flow_a = next(flows)
    flow_b = next(flows)
    streams = {flow_a: b"".join(get() for _ in range(5)), flow_b: b"".join(get() for _ in range(5))}
    offsets = {flow_a: 0, flow_b: 0}
    pattern = [flow_a, flow_b, flow_a, flow_a, flow_b, flow_b, flow_a]
    step = 0
    while any(offsets[flow] < len(streams[flow]) for flow in streams):
        flow = pattern[step % len(pattern)]
        step += 1
        if offsets[flow] >= len(streams[flow]):
            continue
        size = rng.randint(1, 16)
        traffic.segment(flow, streams[flow][offsets[flow]:offsets[flow] + size],
                        sources[flow == flow_b], offsets[flow] == 0)
        offsets[flow] += size

    # Match header names and values
    flow = next(flows)
    source = pick_source()
    uri = rng.choice(uris)
    odd_requests = [
        b"\r\n\r\nGET " + uri + b" HTTP/1.1\r\nHOST: Shop.EXAMPLE.com\r\nuser-AGENT: a\r\n\r\n",
        b"GET " + uri + b" HTTP/1.1\r\nHost: first.example\r\nHost: \t Second.Example \r\n"
        b"User-Agent: one\r\nUser-Agent: two\r\n\r\n",
        b"GET " + uri + b" HTTP/1.1\r\nHost : ignored\r\nno colon line\r\nX-Host: ignored\r\n\r\n",
        b"GET " + uri + b" HTTP/1.1\nHost: lf.example\nUser-Agent: lf\n\n",
        b"GET " + uri + b"\r\nHost: one-space\r\n\r\n",
        b"GET " + uri + b"\rtail HTTP/1.1\r\nHost:\r\nUser-Agent:\r\n\r\n",
        b"GET " + uri + b" HTTP/1.1\r\n\rHost: not-empty\r\n\r\n",
    ]
    traffic.segment(flow, b"".join(odd_requests[:3]), source, True, 0, 0, 7)
    traffic.segment(flow, b"".join(odd_requests[3:]), source, False, 0, 0, 3)

    # End two requests within one beat
    flow = next(flows)
    source = pick_source()
    tiny = [b"G " + make_uri(rng, lane, False, 2, 3) + b"\n\n" for _ in range(4)]
    stream = b"".join(tiny[number % len(tiny)] for number in range(8))
    emit_segments(traffic, flow, stream, source, True, 48)
    if lane == 1:
        emit_segments(traffic, flow, b"A\n\nB\r\n\r\nGET\r\n\r\n", source, True, 16)

    # Wrap the sequence number and saturate the score with one client
    flow = next(flows)
    source = pick_source()
    host = rng.choice(hosts)
    stream = b"".join(request_bytes(b"GET", rng.choice(uris), [(b"Host", host)])
                      for _ in range(320))
    emit_segments(traffic, flow, stream, source, True, 100)


def chunked_boundaries(run, traffic):
    rng = run.rng
    uri = make_uri(rng, traffic.lane)
    source = rng.getrandbits(32)
    flow = rng.randrange(model.FLOWS)
    get = request_bytes(b"GET", uri, [(b"Host", make_host(rng))])

    # End the value chunked exactly at a beat, then exactly at a segment, with and without
    # trailing white space
    traffic.segment(flow, get, source, True)
    for value in (b"chunked", b"chunked \t"):
        for pad in range(BEAT_BYTES):
            head = request_bytes(b"POST", uri, [(b"X-Pad", b"p" * pad), (b"Transfer-Encoding", value)])
            if (head.index(b"chunked") + 7) % BEAT_BYTES == 0:
                break
        cut = head.index(b"chunked") + 7
        stream = head + b"3\r\nabc\r\n0\r\n\r\n" + get
        traffic.segment(flow, stream, source, False)
        traffic.segment(flow, stream[:cut], source, False)
        traffic.segment(flow, stream[cut:], source, False)


def framing_splits(run, traffic):
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 40))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def data(size):
        return bytes(rng.choice(b"abcdefghij=&\r\n") for _ in range(size))

    def chunked_head():
        return request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts)),
                                                         (b"Transfer-Encoding", b"chunked")])

    def split(flow, other, source, stream, cut):
        # Cut at a beat boundary inside one segment, then between segments back to back, then
        # between segments with another flow's segment in between
        traffic.segment(flow, stream, source, False, 0, 0, cut % BEAT_BYTES or BEAT_BYTES)
        traffic.segment(flow, stream[:cut], source, False)
        traffic.segment(flow, stream[cut:], source, False)
        traffic.segment(flow, stream[:cut], source, False)
        traffic.segment(other, get(), source, False)
        traffic.segment(flow, stream[cut:], source, False)

    # Split chunk size lines after each of their bytes
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    traffic.segment(other, get(), source, True)
    for line in (b"2c\r\n", b"000003A\r\n", b"2C\n"):
        size = int(line.split(b"\r")[0].split(b"\n")[0], 16)
        for offset in range(1, len(line)):
            head = chunked_head()
            stream = head + b"3\r\nabc\r\n" + line + data(size) + b"\r\n0\r\n\r\n" + get()
            split(flow, other, source, stream, len(head) + 8 + offset)

    # Split Content-Length values between their digits
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    traffic.segment(other, get(), source, True)
    for value in (b"137", b"00000045"):
        for offset in range(1, len(value)):
            head = request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts)),
                                                             (b"Content-Length", value)])
            stream = head + data(int(value)) + get()
            split(flow, other, source, stream, head.index(b"Content-Length: ") + 16 + offset)

    # Carry chunked bodies in back-to-back one-beat segments of one flow, of 16 bytes and then of
    # 1 to 16 bytes
    flow = next(flows)
    source = rng.choice(sources)
    for whole in (True, False):
        body = b""
        for _ in range(12):
            size = rng.randint(1, 40)
            body += b"%x\r\n" % size + data(size) + b"\r\n"
        stream = chunked_head() + body + b"0\r\n\r\n" + get()
        offset = 0
        while offset < len(stream):
            size = BEAT_BYTES if whole else rng.randint(1, BEAT_BYTES)
            traffic.segment(flow, stream[offset:offset + size], source, whole and offset == 0)
            offset += size

    # Send chunked bodies on twenty flows in turn, more than the line-end history holds
    group = [next(flows) for _ in range(20)]
    streams = {}
    for flow in group:
        body = b""
        for _ in range(rng.randint(3, 6)):
            size = rng.choice((1, 2, 3, rng.randint(4, 40)))
            body += b"%x\r\n" % size + data(size) + b"\r\n"
        streams[flow] = chunked_head() + body + b"0\r\n\r\n" + get() + get()
    size_of = {flow: 16 + 8 * (number % 3) for number, flow in enumerate(group)}
    source_of = {flow: rng.choice(sources) for flow in group}
    started = set()
    while any(streams.values()):
        for flow in group:
            if streams[flow]:
                traffic.segment(flow, streams[flow][:size_of[flow]], source_of[flow], flow not in started)
                started.add(flow)
                streams[flow] = streams[flow][size_of[flow]:]

    # Follow size lines with an extension by small and large chunks
    flow = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    for _ in range(2):
        body = b""
        for large in (False, True, False, False, True, False):
            size = rng.randint(200, 700) if large else rng.randint(1, 15)
            body += b"%x;name=value\r\n" % size + data(size) + b"\r\n"
        stream = chunked_head() + body + b"0\r\n\r\n" + get()
        offset = 0
        while offset < len(stream):
            size = rng.randint(16, 64)
            traffic.segment(flow, stream[offset:offset + size], source, False)
            offset += size


def short_end_beats(run, traffic):
    """End a segment with a short beat while the body or chunk that the beat before it reaches into runs
    on past the segment's end, by fewer bytes than a beat; the rest of it opens the flow's next
    segment, with another flow's segment in between or not."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 8))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def data(size):
        return bytes(rng.choice(b"abcdefghij=&\r\n") for _ in range(size))

    for chunked in (False, True):
        flow = next(flows)
        other = next(flows)
        source = rng.choice(sources)
        traffic.segment(flow, get(), source, True)
        traffic.segment(other, get(), source, True)
        for last_bytes in range(1, BEAT_BYTES - 1):
            for end in sorted({last_bytes + 1, rng.randint(last_bytes + 1, BEAT_BYTES - 1), BEAT_BYTES - 1}):
                for between in (False, True):
                    # Headers, a chunk's size line included, end before the segment's last two beats
                    uri = rng.choice(uris)
                    host = rng.choice(hosts)
                    if chunked:
                        def head_of(size):
                            return request_bytes(b"POST", uri, [(b"Host", host), (b"Transfer-Encoding", b"chunked")]) \
                                + b"%04x\r\n" % size
                    else:
                        def head_of(size):
                            return request_bytes(b"POST", uri, [(b"Host", host), (b"Content-Length", b"%03d" % size)])
                    beats = -(-len(head_of(0)) // BEAT_BYTES) + 1
                    cut = BEAT_BYTES * beats + last_bytes
                    size = BEAT_BYTES * beats + end - len(head_of(0))
                    head = head_of(size)
                    if chunked:
                        stream = head + data(size) + b"\r\n0\r\n\r\n" + get()
                    else:
                        stream = head + data(size) + get()
                    assert len(head) + size - cut == end - last_bytes
                    traffic.segment(flow, stream[:cut], source, False)
                    if between:
                        traffic.segment(other, get(), source, False)
                    traffic.segment(flow, stream[cut:], source, False)


def field_end_beats(run, traffic):
    """Split requests of one flow between two segments inside the URI, the Host value and the User-Agent
    value, so that the first segment ends in a short beat of 1 to 11 bytes while the field runs on, with
    another flow's request in between or not."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8, longest=40)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 8))
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))]), source, True)
    traffic.segment(other, request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))]), source, True)
    for field in (b"uri", b"Host", b"User-Agent"):
        for last_bytes in range(1, 12):
            for between in (False, True):
                uri = rng.choice(uris)
                host = rng.choice(hosts)
                agent = rng.choice(AGENTS)
                stream = request_bytes(b"GET", uri, [(b"Host", host), (b"User-Agent", agent)])
                if field == b"uri":
                    first, last = 4, 4 + len(uri)
                else:
                    first = stream.index(field + b": ") + len(field) + 2
                    last = stream.index(b"\r\n", first)
                # A cut inside the field, at a beat whose length is last_bytes
                cuts = [cut for cut in range(first + 1, last) if cut % BEAT_BYTES == last_bytes]
                if not cuts:
                    continue
                cut = rng.choice(cuts)
                traffic.segment(flow, stream[:cut], source, False)
                if between:
                    traffic.segment(other, request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))]),
                                    source, False)
                traffic.segment(flow, stream[cut:], source, False)



def length_value_cases(run, traffic):
    """Send Content-Length values split over beats and segments, value forms, header combinations,
    placed body ends and flows that leave the history inside a Content-Length line."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 64))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def shortest():
        while True:
            uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
            if owned(model.hash32(uri), lane, False):
                return b"GET " + uri + b" HTTP/1.1\r\n\r\n"

    def data(size):
        return bytes(rng.choice(b"abcdefghij=&\r\n") for _ in range(size))

    def post(headers, body=b""):
        return request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts))] + headers) + body

    def opened():
        flow = next(flows)
        source = rng.choice(sources)
        traffic.segment(flow, get(), source, True)
        return flow, source

    # Split at a beat inside one segment, over back-to-back segments, and around another flow's segment
    def split(flow, other, source, stream, cut):
        traffic.segment(flow, stream, source, False, 0, 0, cut % BEAT_BYTES or BEAT_BYTES)
        traffic.segment(flow, stream[:cut], source, False)
        traffic.segment(flow, stream[cut:], source, False)
        traffic.segment(flow, stream[:cut], source, False)
        traffic.segment(other, get(), source, False)
        traffic.segment(flow, stream[cut:], source, False)

    # Split the value 42 after its first digit, and the name after Content-Le
    flow, source = opened()
    other, _ = opened()
    for mark in (b"Content-Length: 4", b"Content-Le"):
        head = post([(b"Content-Length", b"42")])
        stream = head + data(42) + get()
        split(flow, other, source, stream, head.index(mark) + len(mark))

    # Send value forms, each followed by GETs, and open the flow again after each one
    flow, source = opened()
    forms = ((b"Content-Length: 00000042", 42), (b"Content-Length: 000000001", 1),
             (b"Content-Length: 4x2", 2), (b"Content-Length: 42 x", 2), (b"Content-Length: -1", 1),
             (b"Content-Length:", 0), (b"Content-Length: ", 0))
    for line, length in forms:
        head = post([])
        head = head[:-2] + line + b"\r\n\r\n"
        traffic.segment(flow, head + data(length) + shortest() + get(), source)
        traffic.segment(flow, get(), source, True)

    # Let the last of two Content-Length headers win, with or without a Transfer-Encoding header
    flow, source = opened()
    chunks = b"5\r\nabcde\r\n0\r\n\r\n"
    combinations = (
        ([(b"Content-Length", b"5"), (b"Content-Length", b"3")], data(3)),
        ([(b"Content-Length", b"3"), (b"Content-Length", b"5")], data(5)),
        ([(b"Content-Length", b"7"), (b"Transfer-Encoding", b"chunked")], chunks),
        ([(b"Transfer-Encoding", b"chunked"), (b"Content-Length", b"7")], chunks),
        ([(b"Content-Length", b"6"), (b"Transfer-Encoding", b"gzip")], data(6)),
        ([(b"Transfer-Encoding", b"gzip"), (b"Content-Length", b"6")], data(6)),
    )
    for headers, body in combinations:
        traffic.segment(flow, post(headers, body) + shortest() + get(), source)

    # End a body at a beat's last byte, at a segment's last byte, one byte into the next beat and one
    # byte into the next segment, with the shortest GET right behind it
    flow, source = opened()
    for place in ("beat end", "segment end", "next beat", "next segment"):
        for length in (1, 5, 20):
            head = post([(b"Content-Length", b"%d" % length)])
            stream = head + data(length) + shortest() + get()
            end = len(head) + length
            if place == "beat end":
                traffic.segment(flow, stream, source, False, 0, 0, (end - 1) % BEAT_BYTES + 1)
            elif place == "segment end":
                traffic.segment(flow, stream[:end], source)
                traffic.segment(flow, stream[end:], source)
            elif place == "next beat":
                traffic.segment(flow, stream, source, False, 0, 0, (end - 2) % BEAT_BYTES + 1)
            else:
                traffic.segment(flow, stream[:end - 1], source)
                traffic.segment(flow, stream[end - 1:], source)

    # Follow a POST with the shortest GET of its flow in the same beat and in the next beat
    flow, source = opened()
    for body_end in range(BEAT_BYTES):
        head = post([(b"Content-Length", b"2")])
        traffic.segment(flow, head + data(2) + shortest(), source, False, 0, 0,
                        (len(head) + 2 - 1 - body_end) % BEAT_BYTES or BEAT_BYTES)

    # Carry one body over three back-to-back segments of its flow
    flow, source = opened()
    head = post([(b"Content-Length", b"40")])
    stream = head + data(40) + get()
    cuts = (len(head) + 5, len(head) + 30)
    traffic.segment(flow, stream[:cuts[0]], source)
    traffic.segment(flow, stream[cuts[0]:cuts[1]], source)
    traffic.segment(flow, stream[cuts[1]:], source)

    # Leave the history inside a Content-Length name and inside its value, and come back after 17
    # other flows with the rest of the line, the body and keep-alive GETs
    group = [opened() for _ in range(17)]
    for mark, length in ((b"Content-Le", 2), (b"Content-Length: 4", 42)):
        flow, source = opened()
        head = post([(b"Content-Length", b"%d" % length)])
        cut = head.index(mark) + len(mark)
        traffic.segment(flow, head[:cut], source)
        for passing, passing_source in group:
            traffic.segment(passing, get(), passing_source)
        traffic.segment(flow, head[cut:] + data(length) + get() + shortest() + get(), source)


def short_beats_in_bodies(run, traffic):
    """Follow a beat that a Content-Length body or a chunk runs past by 1 to 15 bytes with a shorter beat
    that the body or chunk fills, inside the segment or as its last one. The body is reached from an end
    of headers whose value came in an earlier beat, from an end of headers in the value's own beat, and
    from a body beat. The rest of a Content-Length body behind the short beat holds a space as its second
    byte, so that a parser taking it as a request start would hash another URI."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(4)]
    flows = iter(rng.sample(range(model.FLOWS), 4))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def data(size):
        return bytes(rng.choice(b"abcdefghij=&") for _ in range(size))

    def send(flow, other, source, stream, body_end, reach, short, inner, between):
        # End a whole beat reach bytes before the body's end, then send the short beat
        cut = body_end - reach
        first = cut % BEAT_BYTES or BEAT_BYTES
        sizes = [first] + [BEAT_BYTES] * ((cut - first) // BEAT_BYTES) + [short]
        assert cut - first >= BEAT_BYTES and short <= reach
        if inner:
            rest = len(stream) - cut - short
            sizes += [BEAT_BYTES] * (rest // BEAT_BYTES) + ([rest % BEAT_BYTES] if rest % BEAT_BYTES else [])
            traffic.segment(flow, stream, source, False, sizes=sizes)
            return
        traffic.segment(flow, stream[:cut + short], source, False, sizes=sizes)
        if between:
            traffic.segment(other, get(), source, False)
        traffic.segment(flow, stream[cut + short:], source, False)

    # Content-Length bodies
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    traffic.segment(other, get(), source, True)
    for reach in range(3, BEAT_BYTES):
        for number, placement in enumerate(("earlier", "same", "body")):
            uri = rng.choice(uris)
            host = rng.choice(hosts)
            offset = rng.randint(0, BEAT_BYTES - 1) if placement == "earlier" else rng.randint(7, BEAT_BYTES - 2)
            size = reach + BEAT_BYTES - 1 - offset
            headers = [(b"Host", host), (b"Content-Length", b"%d" % size)]
            if placement == "earlier":
                headers.append((b"X-Pad", b"p" * rng.randint(18, 30)))
            if placement == "body":
                size = reach + BEAT_BYTES + rng.randint(1, 30)
                headers[1] = (b"Content-Length", b"%d" % size)
            head = request_bytes(b"POST", uri, headers)
            short = rng.randint(1, reach - 2)
            body = bytearray(data(size))
            body[size - reach + short] = rng.choice(b"abcdefghij")
            body[size - reach + short + 1] = 0x20
            stream = head + bytes(body) + get()
            body_end = len(head) + size
            if placement != "body":
                # The end of headers stands at the offset within the beat before the short one
                assert (len(head) - 1) % BEAT_BYTES == (body_end - reach + offset) % BEAT_BYTES
                assert body_end - reach - BEAT_BYTES <= len(head) - 1 < body_end - reach
            if placement == "earlier":
                value_end = head.index(b"\r\n", head.index(b"Content-Length")) + 2
                assert value_end <= body_end - reach - BEAT_BYTES
            if placement == "same":
                assert head.index(b"Content-Length") + 14 >= body_end - reach - BEAT_BYTES
                assert len(head) - 1 < body_end - reach - 1
            send(flow, other, source, stream, body_end, reach, short, (reach + number) % 2 == 0, reach % 3 == number)

    # Chunks, filled by the short beat or run on past it
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    traffic.segment(other, get(), source, True)
    number = 0
    for reach in range(1, BEAT_BYTES):
        for short in sorted({reach, rng.randint(1, reach)}):
            size = reach + BEAT_BYTES + rng.randint(1, 24)
            head = request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts)),
                                                           (b"Transfer-Encoding", b"chunked")])
            head += b"%x\r\n" % size
            stream = head + data(size) + b"\r\n0\r\n\r\n" + get()
            send(flow, other, source, stream, len(head) + size, reach, short, number % 2 == 0, number % 4 == 1)
            number += 1


def length_spacing_cases(run, traffic):
    """Send Content-Length values of 0 to 7 leading and trailing SP or HTAB around 1 to 8 digits, with
    and without leading zeros, so that the value's line meets a beat boundary after each of its bytes.
    The beat before the boundary ends at a varied byte of its beat, so that each of the value's runs
    also ends a beat at many places. Two values with 9 and 11 leading blanks are placed at every offset
    of a beat, and some lines are cut between segments, with another flow's segment in between or not.
    Invalid values, with white space between digits or nine digits, lose their flow until a segment
    with in_new. A body is a row of short requests and a GET follows it, so that a body taken shorter
    or longer changes the number of requests and so the sequence numbers of the flow's verdicts."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    sources = [rng.getrandbits(32) for _ in range(8)]
    flows = iter(rng.sample(range(model.FLOWS), 16))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def shortest():
        while True:
            uri = random_field(rng, 1, (0x20, 0x0D, 0x0A))
            if owned(model.hash32(uri), lane, False):
                return b"GET " + uri + b" HTTP/1.1\r\n\r\n"

    def blanks(count):
        return bytes(rng.choice(b" \t") for _ in range(count))

    def body(size):
        return (b"b /b\n\n" * (size // 6 + 1))[-size:]

    # Place the line after the colon at a beat offset, through a pad header ahead of the name
    def head_at(value, offset):
        start = b"POST " + rng.choice(uris) + b" HTTP/1.1\r\nHost: " + rng.choice(hosts) + b"\r\n"
        pad = (offset - len(start) - len(b"X-Pad: \r\nContent-Length:")) % BEAT_BYTES or BEAT_BYTES
        tail = b"Accept: */*\r\n" if rng.random() < 0.3 else b""
        head = start + b"X-Pad: " + b"p" * pad + b"\r\nContent-Length:" + value + b"\r\n" + tail + b"\r\n"
        return head, len(start) + pad + len(b"X-Pad: \r\nContent-Length:")

    # End a beat of last + 1 bytes right before the byte at cut, in whole beats otherwise
    def beats_to(length, cut, last):
        begin = cut - last - 1
        first = begin % BEAT_BYTES or BEAT_BYTES
        sizes = [first] + [BEAT_BYTES] * ((begin - first) // BEAT_BYTES) + [last + 1]
        rest = length - cut
        return sizes + [BEAT_BYTES] * (rest // BEAT_BYTES) + ([rest % BEAT_BYTES] if rest % BEAT_BYTES else [])

    # Make valid values, each run length once in every lane, and two with long leading runs
    forms = []
    for number in range(8):
        leading = number
        digits = 1 + (3 * number + 2 * lane) % 8
        trailing = (5 * number + 3 * lane + 1) % 8
        size = rng.randint(4, 9) if digits == 1 else rng.randint(10, 60)
        if digits == 2 and number % 2 == 0:
            text = b"%d" % size
        else:
            text = b"%0*d" % (digits, size)
        forms.append((blanks(leading) + text + blanks(trailing), size))
    first, second = rng.randint(10, 60), rng.randint(4, 9)
    long_forms = [(blanks(9) + b"%d" % first + blanks(2), first)]
    value = blanks(9) + b"%d" % second + blanks(2)
    long_forms.append((blanks(2) + value, second))

    # Cross a beat after each byte of the line, ending the beat before at a varied offset
    flow = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    for number, (value, size) in enumerate(forms + long_forms):
        for cut in range(len(value) + 2):
            head, start = head_at(value, 0)
            stream = head + body(size) + shortest()
            last = (5 * cut + 3 * number + 7 * lane) % BEAT_BYTES
            traffic.segment(flow, stream, source, sizes=beats_to(len(stream), start + cut, last))

    # Place the long leading runs at every offset of a beat
    flow = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    for value, size in long_forms:
        for offset in range(BEAT_BYTES):
            head, start = head_at(value, offset)
            traffic.segment(flow, head + body(size) + shortest(), source)

    # Cut the line between segments in the leading run, the digits and the trailing run, and before
    # CR and LF
    flow = next(flows)
    other = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    traffic.segment(other, get(), source, True)
    for number, (value, size) in enumerate(forms):
        leading = len(value) - len(value.lstrip(b" \t"))
        trailing = len(value) - len(value.rstrip(b" \t"))
        digits = len(value) - leading - trailing
        cuts = {rng.randint(0, leading), leading + rng.randint(1, digits), len(value) - rng.randint(0, trailing),
                len(value), len(value) + 1}
        for cut in sorted(cuts):
            head, start = head_at(value, rng.randrange(BEAT_BYTES))
            stream = head + body(size) + shortest()
            traffic.segment(flow, stream[:start + cut], source)
            if (cut + number) % 2:
                traffic.segment(other, get(), source)
            traffic.segment(flow, stream[start + cut:], source)

    # Lose the flow to invalid values, then open it again. The values with long blank runs between
    # digits stand at every offset of a beat, and the others end a beat at every fourth byte of their
    # line.
    long_invalid = (b"12" + blanks(5) + b"3", b"06" + blanks(12) + b"1", b"3" + blanks(16) + b"5")
    short_invalid = (blanks(1) + b"4" + blanks(1) + b"2" + blanks(2), b"7" + blanks(7) + b"00000009",
                     b"000000005", blanks(2) + b"000000012" + blanks(1), b"1" + blanks(1) + b"23456789")
    placements = [(value, offset, None) for value in long_invalid for offset in range(BEAT_BYTES)]
    placements += [(value, 0, cut) for value in short_invalid for cut in range(len(value) % 4, len(value) + 2, 4)]
    flow = next(flows)
    source = rng.choice(sources)
    traffic.segment(flow, get(), source, True)
    for value, offset, cut in placements:
        head, start = head_at(value, offset)
        stream = head + body(12) + shortest() + get()
        sizes = None
        if cut is not None:
            sizes = beats_to(len(stream), start + cut, (3 * cut + 5 * lane + len(value)) % BEAT_BYTES)
        traffic.segment(flow, stream, source, sizes=sizes)
        traffic.segment(flow, get(), source)
        traffic.segment(flow, get(), source, True)


CHUNK_TAIL_PLACES = ("headers end at a beat end", "headers end in the beat", "CR LF opens the beat",
                     "LF opens the beat", "size digits carried", "size extension carried", "size CR carried",
                     "size line opens a segment", "data carried from the size line", "data carried over segments",
                     "data carried around another flow", "data carried from a whole beat")
CHUNK_TAIL_BYTES = b"x0aZ ;\t\x00\xff"
CHUNK_TAIL_AFTER_CR = b"x0\r \t"
CHUNK_TAIL_REST = ("same segment", "next segment", "around another flow")


def chunk_end_tails(run, traffic):
    """End a chunk's data one byte before a beat's last byte with a byte other than CR or LF behind it, and two
    bytes before it with CR and a byte other than LF, so that the flow is lost. The size line ends in the same
    beat, or the beat's pass starts in CHUNK_DATA. A last chunk and two GETs follow on the flow and get no
    verdict, then a segment with in_new brings a GET that does. The same beats ending in an LF, a CR LF, or a
    CR whose LF opens the next beat keep the flow in step, and their GETs are answered."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 8)
    hosts = [make_host(rng) for _ in range(3)]
    flows = rng.sample(range(model.FLOWS), 4)
    other = flows.pop()
    source_of = {flow: rng.getrandbits(32) for flow in flows + [other]}

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", rng.choice(hosts))])

    def data(size):
        return bytes(rng.choice(b"abcdefghij=&") for _ in range(size))

    def whole(stream):
        return [stream[offset:offset + BEAT_BYTES] for offset in range(0, len(stream), BEAT_BYTES)]

    def size_line(size):
        return b"%x\r\n" % size

    def send(flow, beats, new=False):
        traffic.segment(flow, b"".join(beats), source_of[flow], new, sizes=[len(beat) for beat in beats])

    # Open every flow
    for flow in flows + [other]:
        send(flow, whole(get()), True)

    tails = []
    for fill in ("full", "short"):
        tails.append((bytes([rng.choice(CHUNK_TAIL_BYTES)]), fill))
        tails.append((b"\r" + bytes([rng.choice(CHUNK_TAIL_AFTER_CR)]), fill))
    tails += [(b"\n", "full"), (b"\r\n", "full"), (b"\r", "full")]

    number = 0
    for place in CHUNK_TAIL_PLACES:
        for tail, fill in tails:
            flow = flows[number % len(flows)]
            rest_mode = CHUNK_TAIL_REST[number // len(flows) % len(CHUNK_TAIL_REST)]
            number += 1
            room = BEAT_BYTES - len(tail)

            def fitted(left):
                return left if fill == "full" else rng.randint(1, 3)

            head = request_bytes(b"POST", rng.choice(uris), [(b"Host", rng.choice(hosts)),
                                                           (b"Transfer-Encoding", b"chunked")])

            # Lay out the segments, the target beat last, which ends with the tail
            leading = []
            if place == "headers end at a beat end":
                size = fitted(room - 3)
                beats = whole(head) + [size_line(size) + data(size) + tail]
            elif place == "headers end in the beat":
                kept = rng.randint(2, 6) if fill == "full" else 2
                size = fitted(room - kept - 3)
                beats = whole(head[:-kept]) + [head[-kept:] + size_line(size) + data(size) + tail]
            elif place in ("CR LF opens the beat", "LF opens the beat"):
                end = b"\r\n" if place == "CR LF opens the beat" else b"\n"
                size = fitted(room - len(end) - 3)
                beats = whole(head) + [size_line(13) + data(13), end + size_line(size) + data(size) + tail]
            elif place == "size digits carried":
                size = fitted(room - 3)
                beats = whole(head) + [size_line(3) + data(3) + b"\r\n0", size_line(size) + data(size) + tail]
            elif place == "size extension carried":
                size = fitted(room - 4)
                beats = whole(head) + [size_line(3) + data(3) + b"\r\n%x;e" % size, b"=1\r\n" + data(size) + tail]
            elif place == "size CR carried":
                size = fitted(room - 1)
                beats = whole(head) + [size_line(3) + data(3) + b"\r\n%x\r" % size, b"\n" + data(size) + tail]
            elif place == "size line opens a segment":
                size = fitted(room - 3)
                leading.append((flow, whole(head + size_line(3) + data(3) + b"\r\n")))
                beats = [size_line(size) + data(size) + tail]
            elif place == "data carried from the size line":
                size = fitted(room)
                beats = whole(head) + [size_line(12 + size) + data(12), data(size) + tail]
            elif place in ("data carried over segments", "data carried around another flow"):
                size = fitted(room)
                early = rng.randint(1, 20)
                leading.append((flow, whole(head + size_line(early + size) + data(early))))
                if place == "data carried around another flow":
                    leading.append((other, whole(get())))
                beats = [data(size) + tail]
            else:
                size = fitted(room)
                leading.append((flow, whole(head) + [size_line(28 + size) + data(12), data(16)]))
                beats = [data(size) + tail]
            assert all(1 <= len(beat) <= BEAT_BYTES for _, segment in leading for beat in segment + beats)
            assert beats[-1].endswith(tail) and len(beats[-1]) - len(tail) > 0

            # Follow with the last chunk and two GETs, then restart the flow
            rest = b"\n" if tail == b"\r" else b""
            rest += rng.choice((b"0\r\n\r\n", b"5\r\n" + data(5) + b"\r\n0\r\n\r\n")) + get() + get()
            for leading_flow, segment in leading:
                send(leading_flow, segment)
            if rest_mode == "same segment":
                send(flow, beats + whole(rest))
            else:
                send(flow, beats)
                if rest_mode == "around another flow":
                    send(other, whole(get()))
                send(flow, whole(rest))
            send(flow, whole(get()), True)


def build_segments(run):
    run.weights = (220, 3)
    for traffic in run.lanes:
        segments_scenarios(run, traffic)

    # Append after every lane's scenarios, so that the traffic before stays as it was
    for traffic in run.lanes:
        chunked_boundaries(run, traffic)
    run.scored_beats = [len(traffic.beats) for traffic in run.lanes]
    for traffic in run.lanes:
        framing_splits(run, traffic)
    for traffic in run.lanes:
        short_end_beats(run, traffic)
    for traffic in run.lanes:
        field_end_beats(run, traffic)
    for traffic in run.lanes:
        length_value_cases(run, traffic)
    for traffic in run.lanes:
        short_beats_in_bodies(run, traffic)
    for traffic in run.lanes:
        length_spacing_cases(run, traffic)
    for traffic in run.lanes:
        chunk_end_tails(run, traffic)
    for traffic in run.lanes:
        parse_rule_cases(run, traffic)
    for traffic in run.lanes:
        write_back_bursts(run, traffic)
    for traffic in run.lanes:
        carried_name_cases(run, traffic)


def parse_rule_cases(run, traffic):
    """Send request lines that open with SP, and Content-Length lines whose colon ends a beat
    right after a value that ended at the beat's first byte."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 4)
    host = make_host(rng)
    source = rng.getrandbits(32)
    flows = iter(rng.sample(range(model.FLOWS), 32))

    def get(uri, lead=b""):
        return lead + request_bytes(b"GET", uri, [(b"Host", host)])

    # Open request lines with SP at a segment start, behind CR LF, behind a body, as a one-byte
    # method and with a second SP, each followed by a plain request of the same URI
    flow = next(flows)
    uri = uris[0]
    stream = (get(uri, b" ") + get(uri) + b"\r\n" + get(uri, b" ")
              + request_bytes(b"POST", uri, [(b"Content-Length", b"3")]) + b"abc" + get(uri, b" ")
              + b" M " + uri + b" HTTP/1.1\r\n\r\n" + b"  " + uri + b" HTTP/1.1\n\n" + get(uri))
    traffic.segment(flow, stream, source, True)
    emit_segments(traffic, flow, stream, source, False, 21)

    # Put the SP at every place of a beat, the last byte among them
    flow = next(flows)
    uri = uris[1]
    traffic.segment(flow, get(uri), source, True)
    for place in range(BEAT_BYTES):
        stream = b"\n" * place + get(uri, b" ") + get(uri)
        traffic.segment(flow, stream, source, False)
    traffic.segment(flow, b" ", source, False)
    traffic.segment(flow, b"M " + uri + b" HTTP/1.1\r\n\r\n", source, False)

    # Follow the last Content-Length value in 16-byte beats, in one segment and across segments.
    # An invalid last value loses the flow until in_new.
    tail = get(uris[2]) + get(uris[3])
    heads = [(b"Content-Length: ", b" 5\n\nabcde"), (b"Content-Length:7", b" 5\n\nabcde"),
             (b"Content-Length:7", b" x\n\n"), (b"Content-Length:7", b"\n\n"),
             (b"Content-Length:7", b" 123456789\n\n"), (b"Content-Length:9", b" 00000002\r\n\r\nab")]
    def pieces(length):
        return [BEAT_BYTES] * (length // BEAT_BYTES) + ([length % BEAT_BYTES] if length % BEAT_BYTES else [])

    line = b"POST " + uris[2] + b" HTTP/1.1\n"
    middle = b"\nContent-Length:"
    for first, second in heads:
        flow = next(flows)
        rest = second + tail
        traffic.segment(flow, line + first + middle + rest, source, True,
                        sizes=pieces(len(line)) + [BEAT_BYTES, BEAT_BYTES] + pieces(len(rest)))
        traffic.segment(flow, line + first, source, True, sizes=pieces(len(line)) + [BEAT_BYTES])
        traffic.segment(flow, middle, source, False)
        traffic.segment(flow, rest, source, False)
        traffic.segment(flow, get(uris[3]), source, True)


def carried_name_cases(run, traffic):
    """Carry a header name that differs from transfer-encoding in one letter over a beat edge, with two to
    eleven of its bytes before the edge, inside one segment and between back-to-back segments. The name is
    ignored, so its value chunked does not make the request chunked, although a real Transfer-Encoding
    header with another value makes the request wait for the field stage. The next GET is answered."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 4)
    host = make_host(rng)
    source = rng.getrandbits(32)
    flow = rng.choice(range(model.FLOWS))

    def get():
        return request_bytes(b"GET", rng.choice(uris), [(b"Host", host)])

    # Cross the edge after each carried count, the letter c of the name replaced
    traffic.segment(flow, get(), source, True)
    for carried in range(2, 12):
        for split in (False, True):
            head = (b"GET " + rng.choice(uris) + b" HTTP/1.1\r\nHost: " + host
                    + b"\r\nTransfer-Encoding: gzip\r\n")
            stream = head + b"Transfer-Enxoding: chunked\r\n\r\n" + get()
            edge = len(head) + carried
            if split:
                traffic.segment(flow, stream[:edge], source, False)
                traffic.segment(flow, stream[edge:], source, False)
            else:
                traffic.segment(flow, stream, source, False, 0, 0, (edge - 1) % BEAT_BYTES + 1)


def random_body(rng):
    choice = rng.random()
    if choice < 0.5:
        return [], b""
    if choice < 0.75:
        length = rng.choice((0, 1, 2, rng.randint(3, 40), rng.randint(41, 300)))
        body = bytes(rng.getrandbits(8) for _ in range(length))
        return [(b"Content-Length", b"%d" % length)], body
    body = b""
    for _ in range(rng.randint(0, 5)):
        size = rng.choice((1, 1, 2, rng.randint(3, 60)))
        extension = rng.choice((b"", b";a=b", b";chunk-ext"))
        ending = rng.choice((b"\r\n", b"\n"))
        digits = (b"%x" if rng.random() < 0.5 else b"%X") % size
        body += digits + extension + ending + bytes(rng.getrandbits(8) for _ in range(size)) + ending
    body += b"0" + rng.choice((b"\r\n", b"\n"))
    if rng.random() < 0.3:
        body += b"X-Trailer: t\r\n"
    body += rng.choice((b"\r\n", b"\n"))
    return [(b"Transfer-Encoding", rng.choice((b"chunked", b"CHUNKED", b"chunked \t")))], body


def random_request(rng, uris, hosts):
    headers = []
    if rng.random() < 0.9:
        headers.append((rng.choice((b"Host", b"host", b"HOST")), rng.choice(hosts)))
    if rng.random() < 0.7:
        headers.append((b"User-Agent", rng.choice(AGENTS)))
    if rng.random() < 0.1:
        headers.append((b"Host", rng.choice(hosts)))
    if rng.random() < 0.3:
        headers.append((b"Accept", b"text/html"))
    framing, body = random_body(rng)
    headers += framing
    rng.shuffle(headers)
    method = b"POST" if body or framing else rng.choice((b"GET", b"HEAD", b"DELETE"))
    ending = b"\n" if rng.random() < 0.1 else b"\r\n"
    text = request_bytes(method, rng.choice(uris), headers, b"HTTP/1.1", ending) + body
    if rng.random() < 0.03:
        text += b"\r\n"
    return text


def build_random(run):
    rng = run.rng
    run.weights = (rng.randint(0, 255), rng.randint(0, 255))
    for traffic in run.lanes:
        uris = uri_pool(rng, traffic.lane, 24)

        # Add URIs that share a bank entry but not its tag
        base = model.hash32(uris[0]) & 0x3FF
        while len(uris) < 28:
            uri = make_uri(rng, traffic.lane, False, 2, 4)
            if model.hash32(uri) & 0x3FF == base and uri not in uris:
                uris.append(uri)
        hosts = [make_host(rng) for _ in range(5)]

        # Add sources that fall in one client set
        sources = [rng.getrandbits(32) for _ in range(10)]
        host = model.host_hash(hosts[0])
        for _ in range(4):
            high = rng.getrandbits(24) << 8
            key = high | (0x5A ^ (high >> 8 & 0xFF))
            sources.append(key ^ model.rotate_left(host, 16, 32))

        flows = rng.sample(range(model.FLOWS), 8)
        progress = {flow: b"" for flow in flows}
        source_of = {flow: rng.choice(sources) for flow in flows}
        started = set()

        def inside(position):
            return rng.choice((0, 0, 0, 0, 1, rng.randint(2, 9)))

        # Open, continue or abandon a connection, then send its next segment
        while traffic.cycles() < 9000:
            flow = rng.choice(flows)
            new = False
            if not progress[flow] or rng.random() < 0.02:
                new = flow not in started or bool(progress[flow]) or rng.random() < 0.3
                started.add(flow)
                if new:
                    source_of[flow] = rng.choice(sources)
                progress[flow] = b"".join(random_request(rng, uris, hosts)
                                          for _ in range(rng.randint(1, 6)))
                if rng.random() < 0.04:
                    progress[flow] += request_bytes(b"POST", rng.choice(uris),
                                                    [(b"Content-Length", b"123456789")])
            size = rng.choice((rng.randint(1, 16), rng.randint(17, 64), 64, rng.randint(65, 200)))
            piece = progress[flow][:size]
            progress[flow] = progress[flow][size:]
            idle = rng.choice((0, 0, 0, 1, rng.randint(2, 30)))
            traffic.segment(flow, piece, source_of[flow], new, idle, 0, rng.randint(1, 16),
                            inside)


BUILDERS = {
    "workload": build_workload,
    "virus": build_virus,
    "hot_uri": build_hot_uri,
    "latency": build_latency,
    "segments": build_segments,
    "random": build_random,
    "ingress": build_ingress,
}


# Evaluation

def pick_thresholds(scores):
    ordered = sorted(scores)
    chosen = []
    for fraction in (0.3, 0.6, 0.85):
        value = max(ordered[int(fraction * (len(ordered) - 1))], 1)
        if chosen and value <= chosen[-1]:
            value = chosen[-1] + 1
        chosen.append(min(value, model.SCORE_MAX))
    return chosen


def evaluate(run):
    """Parse every lane, score the requests, and fill the expected verdicts."""
    classifier = model.Classifier()
    classifier.registers.write(model.REGISTER_HALF_LIFE, HALF_LIFE_NO_DECAY)

    # Parse lanes and estimate request times
    requests = [[] for _ in run.lanes]
    events = []
    scored = set()
    for traffic in run.lanes:
        lane = traffic.lane
        parser = classifier.parsers[lane]
        time = 0
        last = -4
        for index, beat in enumerate(traffic.beats):
            time += beat.idle + 1
            ended = parser.beat(beat.flow, beat.data, beat.sos, beat.new, beat.src)
            beat.ends = len(ended)
            for request in ended:
                time = max(time, last + 4)
                last = time
                if run.scored_beats is None or index < run.scored_beats[lane]:
                    scored.add((lane, len(requests[lane])))
                events.append((time, lane, len(requests[lane])))
                requests[lane].append(request)
            time += beat.eos
        traffic.estimate = time
    events.sort()

    # Count clients and URIs in time order
    rates = {}
    for time, lane, index in events:
        request = requests[lane][index]
        if not run.hot_uri:
            assert owned(request.uri_hash, lane, run.bank_per_lane), (run.name, lane, request)
        client = classifier.client_rate(request, time >> 8)
        uri = classifier.uri_banks.access(request.uri_hash, time >> 8,
                                          classifier.registers.half_life_uri)[0]
        rates[(lane, index)] = (client, uri)

    # Choose thresholds that spread the actions. Only the requests before a run's appended cases
    # count, so that appending leaves the thresholds and the earlier verdicts as they were.
    weight_client, weight_uri = run.weights
    scores = [model.score(weight_client, client, weight_uri, uri)
              for key, (client, uri) in rates.items() if key in scored]
    thresholds = pick_thresholds(scores)
    half_life = 0x3F3F if run.name == "random" else HALF_LIFE_NO_DECAY
    run.writes = [
        (model.REGISTER_WEIGHTS, weight_uri << 8 | weight_client),
        (model.REGISTER_T_CHALLENGE, thresholds[0]),
        (model.REGISTER_T_LIMIT, thresholds[1]),
        (model.REGISTER_T_DROP, thresholds[2]),
        (model.REGISTER_HALF_LIFE, half_life),
    ]
    for address, data in run.writes:
        classifier.registers.write(address, data)
    assert classifier.registers.half_life_client == 35 == classifier.registers.half_life_uri

    # Pack verdicts per lane in request order
    kind = CHECK_HOT_URI if run.hot_uri else CHECK_EXACT
    run.verdicts = []
    run.actions = [0, 0, 0, 0]
    for lane, lane_requests in enumerate(requests):
        verdicts = []
        for index, request in enumerate(lane_requests):
            verdict = classifier.verdict(request, *rates[(lane, index)])
            verdicts.append((kind, verdict))
            run.actions[verdict >> 32 & 3] += 1
        run.verdicts.append(verdicts)


# Output

def header_line(run, what):
    return "// Generated by %s (run %s, seed %d): %s\n" % (GENERATOR, run.name, run.seed, what)


def write_run(run, folder):
    os.makedirs(folder, exist_ok=True)
    paths = []

    def write(name, text):
        path = os.path.join(folder, name)
        with open(path, "w") as stream:
            stream.write(text)
        paths.append(path)

    for traffic in run.lanes:
        assert len(traffic.beats) < MAX_BEATS, (run.name, traffic.lane, len(traffic.beats))
        lines = [beat.line() for beat in traffic.beats]
        lines.append("%04x%04x%056x" % (0, 0x8000, 0))
        write("lane%d.beats.hex" % traffic.lane,
              header_line(run, "lane %d beats" % traffic.lane) + "\n".join(lines) + "\n")

        verdicts = run.verdicts[traffic.lane]
        assert len(verdicts) < MAX_VERDICTS, (run.name, traffic.lane, len(verdicts))
        lines = ["%x%03x%012x" % (kind, 0, verdict) for kind, verdict in verdicts]
        lines.append("f%015x" % 0)
        write("lane%d.verdicts.hex" % traffic.lane,
              header_line(run, "lane %d expected verdicts" % traffic.lane) + "\n".join(lines) + "\n")

    assert len(run.writes) < MAX_WRITES
    lines = ["0%03x%08x" % (address, data) for address, data in run.writes]
    lines.append("f%011x" % 0)
    write("config.hex", header_line(run, "register writes") + "\n".join(lines) + "\n")

    beats = [len(traffic.beats) for traffic in run.lanes]
    verdicts = [len(lane_verdicts) for lane_verdicts in run.verdicts]
    estimate = max(traffic.estimate for traffic in run.lanes)
    hot = sum(verdicts) if run.hot_uri else 0
    words = [FORMAT_VERSION] + beats + verdicts + [len(run.writes), estimate, hot, 0, 0, 0, 0]
    write("counts.hex", header_line(run, "counts") + "".join("%08x\n" % word for word in words))

    lines = [
        "# Generated by %s" % GENERATOR,
        "run = %s" % run.name,
        "seed = %d" % run.seed,
        "check = %s" % ("hot_uri set rules" if run.hot_uri else "exact"),
        "weights = client %d, uri %d" % run.weights,
        "thresholds = challenge %d, limit %d, drop %d" % tuple(data for _, data in run.writes[1:4]),
        "half_life_write = 0x%04x" % run.writes[4][1],
        "cycles_estimate = %d" % estimate,
        "hot_uri_verdicts = %d" % hot,
        "actions = pass %d, challenge %d, rate-limit %d, drop %d" % tuple(run.actions),
    ]
    for traffic in run.lanes:
        lines.append("lane%d = beats %d, segments %d, verdicts %d, cycles %d" % (
            traffic.lane, len(traffic.beats), sum(beat.eos for beat in traffic.beats),
            len(run.verdicts[traffic.lane]), traffic.estimate))
    for phase, figure in sorted(run.phases.items()):
        ranges = []
        for traffic in run.lanes:
            indices = [index for index, beat in enumerate(traffic.beats) if beat.phase == phase]
            if indices:
                ranges.append("lane%d %d-%d" % (traffic.lane, indices[0], indices[-1]))
            else:
                ranges.append("lane%d none" % traffic.lane)
        lines.append("phase%d = %s; beat lines %s" % (phase, figure, ", ".join(ranges)))
    write("meta.txt", "\n".join(lines) + "\n")
    return paths, beats, verdicts, estimate


def write_back_bursts(run, traffic):
    """Follow a chunked flow's costly beats with one-beat segments of three other flows, so that
    the loop evicts in consecutive cycles while a read of the first beat behind them takes the
    macro that the first eviction waits for."""
    rng = run.rng
    lane = traffic.lane
    uris = uri_pool(rng, lane, 6, longest=40)
    host = make_host(rng)
    source = rng.getrandbits(32)
    heavy = rng.sample(range(0, 256), 2) + rng.sample(range(256, 512), 2)
    light = rng.sample([flow for flow in range(0, 256) if flow not in heavy], 4) \
        + rng.sample([flow for flow in range(256, 512) if flow not in heavy], 4)

    # Give each heavy flow a chunked body dense with line ends, each light flow long GETs
    def heavy_stream():
        head = request_bytes(b"POST", rng.choice(uris), [(b"Host", host), (b"Transfer-Encoding", b"chunked")])
        return head + b"1\r\nx\r\n" * 40 + b"0\r\n\r\n" + request_bytes(b"GET", rng.choice(uris), [(b"Host", host)])

    def light_stream():
        return b"".join(request_bytes(b"GET", rng.choice(uris), [(b"Host", host)]) for _ in range(8))

    streams = {flow: heavy_stream() for flow in heavy}
    streams.update({flow: light_stream() for flow in light})
    offsets = {flow: 0 for flow in streams}

    def send(flow, size, idle=0):
        offset = offsets[flow]
        if offset >= len(streams[flow]):
            return
        traffic.segment(flow, streams[flow][offset:offset + size], source, offset == 0, idle)
        offsets[flow] = offset + size

    # Open every flow, then alternate costly segments with bursts of one-beat segments of flows in
    # the same macro, at varied spacing
    for flow in streams:
        send(flow, 16)
    for _ in range(96):
        flow = rng.choice(heavy)
        send(flow, 32)
        same = [other for other in light if other >> 8 == flow >> 8]
        for other in rng.sample(same, 4):
            send(other, rng.randint(1, 16), rng.choice((0, 0, 1, 2)))

    # Finish every stream
    for flow in streams:
        while offsets[flow] < len(streams[flow]):
            send(flow, 32)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the bench's vector runs")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder a run")
    parser.add_argument("--seed", type=int, default=RUN_SEEDS["random"], help="seed of the random run")
    parser.add_argument("--runs", nargs="+", choices=sorted(BUILDERS), default=list(BUILDERS))
    arguments = parser.parse_args(argv)

    for name in arguments.runs:
        seed = arguments.seed if name == "random" else RUN_SEEDS[name]
        run = Run(name, seed, random_src=name in ("virus", "random"))
        print("building %s (seed %d)" % (name, seed), flush=True)
        BUILDERS[name](run)
        evaluate(run)
        paths, beats, verdicts, estimate = write_run(run, os.path.join(arguments.out, name))
        print("  beats %s, verdicts %s, about %d cycles" % (beats, verdicts, estimate))
        for path in paths:
            print("  wrote %s" % path)


if __name__ == "__main__":
    main()

