#!/usr/bin/env python3
# Reference model tests

import os
import re
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hfc_model as model
import gen_vectors


def parse(stream, flow=0, src=0, new=True, parser=None):
    parser = parser or model.LaneParser(0)
    return parser.segment(flow, stream, new, src), parser


# Hashes

def test_hash32_by_hand():
    assert model.hash32(b"") == 0x2B7E1516

    # Absorb "a" (0x61: bits 0, 5, 6)
    assert model.rotate_left(0x2B7E1516, 5, 32) == 0x6FC2A2C5
    assert 0x9E3779B9 ^ 0x27D4EB2F ^ 0x165667B1 == 0xAFB5F527
    assert model.SPREAD32[0x61] == 0xAFB5F527
    assert 0x6FC2A2C5 ^ 0xAFB5F527 == 0xC07757E2
    assert model.hash32(b"a") == 0xC07757E2

    # Absorb "b" (0x62: bits 1, 5, 6)
    assert model.rotate_left(0xC07757E2, 5, 32) == 0x0EEAFC58
    assert 0x7F4A7C15 ^ 0x27D4EB2F ^ 0x165667B1 == 0x4EC8F08B
    assert 0x0EEAFC58 ^ 0x4EC8F08B == 0x40220CD3
    assert model.hash32(b"ab") == 0x40220CD3


def test_hash16_by_hand():
    assert model.hash16(b"") == 0x6A09

    # Absorb "a" (bits 0, 5, 6)
    assert model.rotate_left(0x6A09, 3, 16) == 0x504B
    assert 0x8F1B ^ 0x1F2D ^ 0xA659 == 0x366F
    assert model.hash16(b"a") == 0x504B ^ 0x366F == 0x6624

    # Absorb "b" (bits 1, 5, 6)
    assert model.rotate_left(0x6624, 3, 16) == 0x3123
    assert 0x3C6E ^ 0x1F2D ^ 0xA659 == 0x851A
    assert model.hash16(b"ab") == 0x3123 ^ 0x851A == 0xB439


def test_host_hash_folds_case():
    assert model.host_hash(b"Example.COM") == model.hash32(b"example.com")
    assert model.host_hash(b"[@Z`z{]") == model.hash32(b"[@z`z{]")


def test_beat_form_matches_serial():
    rng = random.Random(1)
    for length in range(17):
        for _ in range(20):
            state = rng.getrandbits(32)
            data = bytes(rng.getrandbits(8) for _ in range(length))
            assert model.hash32_beat(state, data) == model.hash32(data, state)
            assert model.hash16_beat(state & 0xFFFF, data) == model.hash16(data, state & 0xFFFF)


# Parser

def test_request_fields():
    stream = (b"GET /index.html HTTP/1.1\r\nHost: Shop.Example.COM\r\n"
              b"User-Agent: curl/8.4.0\r\nAccept: */*\r\n\r\n")
    requests, parser = parse(stream, flow=7, src=0x0A000001)
    assert len(requests) == 1
    request = requests[0]
    assert request.flow == 7 and request.sequence == 0 and request.src == 0x0A000001
    assert request.uri_hash == model.hash32(b"/index.html")
    assert request.host_hash == model.hash32(b"shop.example.com")
    assert request.ua_hash == model.hash16(b"curl/8.4.0")
    assert parser.flow(7).state == model.State.REQ_START


def test_missing_fields_hash_empty():
    requests, _ = parse(b"GET / HTTP/1.0\r\n\r\n")
    assert len(requests) == 1
    assert requests[0].host_hash == model.HASH32_INIT
    assert requests[0].ua_hash == model.HASH16_INIT


def test_last_occurrence_wins():
    stream = (b"GET /a HTTP/1.1\r\nHost: one\r\nHost: \t Two \r\nUser-Agent: x\r\n"
              b"user-AGENT:\r\n\r\n")
    request = parse(stream)[0][0]
    assert request.host_hash == model.hash32(b"two ")
    assert request.ua_hash == model.HASH16_INIT


def test_name_match_is_exact():
    stream = b"GET /a HTTP/1.1\r\nHost : no\r\nX-Host: no\r\nno colon\r\n\rHost: no\r\n\r\n"
    request = parse(stream)[0][0]
    assert request.host_hash == model.HASH32_INIT


def test_request_line_forms():
    requests, _ = parse(b"\r\n\nGET\r\n\r\nGET /one\r\n\r\nGET /two\rx HTTP/1.1\n\nG  x\n\n")
    assert [request.uri_hash for request in requests] == [
        model.hash32(b""), model.hash32(b"/one"), model.hash32(b"/two"), model.hash32(b"")]
    assert [request.sequence for request in requests] == [0, 1, 2, 3]


def test_request_line_opening_with_space():
    get = b"GET /zz HTTP/1.1\r\n\r\n"
    stream = (b" " + get + b" M GET HTTP/1.1\r\n\r\n" + b"\r\n " + get
              + b"POST /p HTTP/1.1\r\nContent-Length: 2\r\n\r\nab " + get + b"  /two HTTP/1.1\n\n")
    uris = [model.hash32(b"/zz"), model.hash32(b"GET"), model.hash32(b"/zz"), model.hash32(b"/p"),
            model.hash32(b"/zz"), model.hash32(b"/two")]
    requests, _ = parse(stream)
    assert [request.uri_hash for request in requests] == uris
    for cut in range(1, len(stream)):
        parser = model.LaneParser(0)
        requests = parse(stream[:cut], parser=parser)[0] + parse(stream[cut:], new=False,
                                                                 parser=parser)[0]
        assert [request.uri_hash for request in requests] == uris, cut


def test_two_requests_in_one_beat():
    requests, _ = parse(b"G /x\n\nG /y\n\n")
    assert [request.uri_hash for request in requests] == [model.hash32(b"/x"),
                                                          model.hash32(b"/y")]


def vars_of(request):
    return (request.flow, request.sequence, request.uri_hash, request.host_hash,
            request.ua_hash, request.src)


def test_split_at_every_offset():
    stream = (b"GET /split/me HTTP/1.1\r\nHost: Split.Example\r\nUser-Agent: agent\r\n\r\n"
              b"GET /next HTTP/1.1\r\n\r\n")
    whole = [vars_of(request) for request in parse(stream)[0]]
    for cut in range(1, len(stream)):
        parser = model.LaneParser(0)
        first, _ = parse(stream[:cut], parser=parser)
        second, _ = parse(stream[cut:], new=False, parser=parser)
        assert [vars_of(request) for request in first + second] == whole, cut


def test_src_of_end_of_headers_segment():
    parser = model.LaneParser(0)
    parser.segment(3, b"GET / HTTP/1.1\r\nHost: a\r\n", True, 0x11111111)
    requests = parser.segment(3, b"\r\n", False, 0x22222222)
    assert requests[0].src == 0x22222222


def test_keep_alive_post_then_get():
    body = b"hello=world"
    stream = (b"POST /form HTTP/1.1\r\nContent-Length: 11\r\n\r\n" + body
              + b"GET /after HTTP/1.1\r\n\r\n")
    for cut in range(1, len(stream)):
        parser = model.LaneParser(0)
        requests = parse(stream[:cut], parser=parser)[0] + parse(stream[cut:], new=False,
                                                                 parser=parser)[0]
        assert [request.uri_hash for request in requests] == [model.hash32(b"/form"),
                                                              model.hash32(b"/after")], cut
        assert [request.sequence for request in requests] == [0, 1]


def test_content_length_forms():
    cases = [(b"0011", 11), (b"5 \t", 5), (b"\t 3", 3), (b"99999999", 99999999),
             (b"0", 0), (b"00000000", 0)]
    for value, length in cases:
        requests, parser = parse(b"POST / HTTP/1.1\r\nContent-Length: " + value + b"\r\n\r\n")
        flow = parser.flow(0)
        assert len(requests) == 1
        if length:
            assert flow.state == model.State.BODY and flow.remaining == length, value
        else:
            assert flow.state == model.State.REQ_START, value
    for value in (b"", b"12a", b"1 2", b"-1", b"+1", b"123456789", b"0x10"):
        requests, parser = parse(b"POST / HTTP/1.1\r\nContent-Length: " + value + b"\r\n\r\n")
        assert len(requests) == 1 and parser.flow(0).state == model.State.LOST, value


def test_content_length_last_occurrence():
    head = b"POST / HTTP/1.1\r\nContent-Length: abc\r\ncontent-length: 4\r\n\r\n"
    requests, parser = parse(head + b"body" + b"GET /x HTTP/1.1\r\n\r\n")
    assert len(requests) == 2
    head = b"POST / HTTP/1.1\r\nContent-Length: 4\r\nContent-Length: x\r\n\r\n"
    requests, parser = parse(head + b"body" + b"GET /x HTTP/1.1\r\n\r\n")
    assert len(requests) == 1 and parser.flow(0).state == model.State.LOST


def test_content_length_after_value_ended_at_beat_start():
    tail = b"GET /two HTTP/1.1\n\nGET /three HTTP/1.1\n\n"
    cases = [(b"Content-Length: ", b" 5\n\nabcde", 3), (b"Content-Length:7", b" 5\n\nabcde", 3),
             (b"Content-Length:7", b" x\n\n", 1), (b"Content-Length:7", b"\n\n", 1),
             (b"Content-Length:7", b" 123456789\n\n", 1), (b"Content-Length:1 ", b"2\n\nab", 3),
             (b"Content-Length: x", b"0\n\n", 3)]
    for first, second, count in cases:
        stream = b"POST / HTTP/1.1\n" + first + b"\nContent-Length:" + second + tail
        for cuts in ([16, 32, 48], [32], [48], [16, 17, 48]):
            parser = model.LaneParser(0)
            requests = []
            for start, end in zip([0] + cuts, cuts + [len(stream)]):
                requests += parser.beat(0, stream[start:end], True, start == 0, 0)
            assert len(requests) == count, (first, second, cuts)
            if count == 3:
                assert requests[1].uri_hash == model.hash32(b"/two")


def test_rest_of_cut_segment_starts_its_own_flow():
    classifier = model.Classifier()
    parser = classifier.parsers[1]
    assert parser.segment(374, b"GET /one HTTP/1.1\r\n\r\n", True, 0xA)[0].sequence == 0
    assert parser.beat(374, b"GET /cut HTTP/1.", True, False, 0xA) == []
    for clear in (classifier.erase, classifier.core_reset):
        clear()
        requests = parser.beat(374, b"1\r\nHost: cut.example\r\n\r\n", False, False, 0xB)
        assert [vars_of(request) for request in requests] == [
            (374, 0, model.hash32(b""), model.host_hash(b"cut.example"), model.HASH16_INIT, 0xB)]
        requests = parser.segment(374, b"GET /next HTTP/1.1\r\n\r\n", False, 0xC)
        assert [(request.sequence, request.src) for request in requests] == [(1, 0xC)]
        assert parser.beat(374, b"GET /cut HTTP/1.", True, False, 0xA) == []


def test_nine_digit_length_is_lost_after_verdict():
    parser = model.LaneParser(0)
    requests = parser.segment(0, b"POST /big HTTP/1.1\r\nContent-Length: 100000000\r\n\r\n",
                              True, 0)
    assert len(requests) == 1 and requests[0].sequence == 0
    assert parser.flow(0).state == model.State.LOST
    assert parser.segment(0, b"GET /x HTTP/1.1\r\n\r\n", False, 0) == []
    requests = parser.segment(0, b"GET /x HTTP/1.1\r\n\r\n", True, 0)
    assert len(requests) == 1 and requests[0].sequence == 0


def test_eight_digit_length_split_across_segments():
    parser = model.LaneParser(0)
    assert parser.segment(0, b"PUT /big HTTP/1.1\r\nContent-Len", True, 0) == []
    assert parser.segment(0, b"gth: 9999", False, 0) == []
    requests = parser.segment(0, b"9999\r\n\r\nGET /x HTTP/1.1\r\n\r\n", False, 0)
    assert len(requests) == 1
    flow = parser.flow(0)
    assert flow.state == model.State.BODY
    assert flow.remaining == 99999999 - len(b"GET /x HTTP/1.1\r\n\r\n")


def test_one_byte_chunks_every_alignment():
    for pad in range(16):
        head = (b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\nX-Pad: " + b"p" * pad
                + b"\r\n\r\n")
        body = b"".join(b"1\r\n" + bytes([byte]) + b"\r\n" for byte in b"\r\n0;x")
        stream = head + body + b"0\r\n\r\n" + b"GET /tail HTTP/1.1\r\n\r\n"
        for size in (1, 3, 16):
            parser = model.LaneParser(0)
            requests = []
            for offset in range(0, len(stream), size):
                requests += parser.segment(0, stream[offset:offset + size], offset == 0, 0)
            assert [request.uri_hash for request in requests] == [
                model.hash32(b"/c"), model.hash32(b"/tail")], (pad, size)


def test_chunk_forms_and_trailer():
    head = b"POST /c HTTP/1.1\r\nTransfer-Encoding: Chunked \t\r\nContent-Length: bad\r\n\r\n"
    body = (b"a;name=value\r\n0123456789\r\n1F\n" + b"q" * 31 + b"\n"
            b"0;end\r\nX-Checksum: 1\nAnother: two\r\n\r\n")
    requests, parser = parse(head + body + b"GET /tail HTTP/1.1\r\n\r\n")
    assert len(requests) == 2 and parser.flow(0).state == model.State.REQ_START


def test_transfer_encoding_other_values_ignored():
    head = b"POST /c HTTP/1.1\r\nTransfer-Encoding: gzip\r\nTransfer-Encoding: chunkedx\r\n\r\n"
    requests, parser = parse(head + b"GET /x HTTP/1.1\r\n\r\n")
    assert len(requests) == 2


def test_chunk_framing_errors_are_lost():
    for body in (b"xyz\r\n", b"1\r\nXY\r\n", b"12345678\r\n", b"1 \r\nA\r\n", b"\r\n",
                 b"2\r\nab\rX", b";x\r\n"):
        stream = b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n" + body
        requests, parser = parse(stream + b"GET /x HTTP/1.1\r\n\r\n")
        assert len(requests) == 1 and parser.flow(0).state == model.State.LOST, body
    requests, parser = parse(b"POST /c HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n"
                             b"1234567\r\n")
    assert parser.flow(0).state == model.State.CHUNK_DATA
    assert parser.flow(0).remaining == 0x1234567


def test_new_segment_drops_partial_request():
    parser = model.LaneParser(0)
    assert len(parser.segment(5, b"GET /a HTTP/1.1\r\n\r\nGET /b HT", True, 0)) == 1
    requests = parser.segment(5, b"GET /c HTTP/1.1\r\n\r\n", True, 0)
    assert requests[0].sequence == 0 and requests[0].uri_hash == model.hash32(b"/c")


def test_sequence_wraps():
    requests, _ = parse(b"GET / HTTP/1.0\r\n\r\n" * 70)
    assert [request.sequence for request in requests] == [n % 32 for n in range(70)]


def test_flows_are_independent():
    parser = model.LaneParser(0)
    parser.segment(1, b"GET /one HT", True, 0)
    parser.segment(2, b"GET /two HTTP/1.1\r\n", True, 0)
    first = parser.segment(1, b"TP/1.1\r\n\r\n", False, 0)
    second = parser.segment(2, b"\r\n", False, 0)
    assert first[0].uri_hash == model.hash32(b"/one") and first[0].flow == 1
    assert second[0].uri_hash == model.hash32(b"/two") and second[0].flow == 2


# Decay and counters

def test_decay_half_life_over_two_settles():
    # Access at half-life/2 intervals with H = 30, so every other access crosses an epoch
    half_life = 30
    step = (1 << half_life) // 2 >> 8
    for start_count, expected in ((0, {2, 3}), (100, {3, 4})):
        counter = model.ClientCounter()
        now = 12345
        for _ in range(start_count):
            counter.access(0x0A000001, 0, now, half_life)
        counts = []
        for _ in range(200):
            now += step
            counts.append(counter.access(0x0A000001, 0, now & model.MASK32, half_life))
        print("    start %d: %s" % (start_count, counts[:16]))
        assert set(counts[30:]) == expected, counts[30:40]


def test_half_life_change_keeps_count():
    # Store 4000 at H = 20 near 2^30 cycles, change H to 19, access a few cycles later
    counter = model.ClientCounter()
    start = 1 << 30
    for cycle in range(4000):
        rate = counter.access(0x0A000002, 0x1234, (start + cycle) >> 8, 20)
    assert rate == 4000
    rate = counter.access(0x0A000002, 0x1234, (start + 4000 + 5) >> 8, 19)
    assert rate == 4001

    # Check the same from a stored entry
    assert model.decay(4000, (start >> 8) & model.MASK24, (start + 5) >> 8, 19) == 4000


def test_decay_epochs():
    assert model.decay(1000, 0, 0, 8) == 1000
    assert model.decay(1000, 0, 1, 8) == 500
    assert model.decay(1000, 0, 3, 8) == 125
    assert model.decay(1000, 0, 16, 8) == 0
    assert model.decay(0xFFFF, 0, 15, 8) == 1
    assert model.decay(1000, 0, 1023, 18) == 1000
    assert model.decay(1000, 1023, 1024, 18) == 500
    assert model.decay(1000, 5, (1 << 24) + 4, 35) == 1000


def test_decay_across_time_wrap():
    # Cross the wrap of tm_time, which is an epoch boundary at every H
    assert model.decay(1000, 0xFFFFF8, 0x00000008, 12) == 500
    assert model.decay(1000, 0xFFFFF8, 0x00000008, 35) == 500
    assert model.decay(1000, 0xFFFFF0, 0xFFFFFFF8, 12) == 1000


def test_scrub_changes_no_rate():
    rng = random.Random(7)
    for half_life in (8, 12, 20):
        plain = model.ClientCounter()
        scrubbed = model.ClientCounter()
        now = 0
        for _ in range(3000):
            now += rng.choice((1, 3, 40, 300, 5000))
            if rng.random() < 0.2:
                scrubbed.scrub(now, half_life)
            src = rng.choice((1, 0x101, 0x202, 0x303, 0x10000, 0x20000))
            assert plain.access(src, 0, now, half_life) == scrubbed.access(src, 0, now, half_life)


def test_scrub_keeps_long_gaps():
    # Leave a client idle for 2^24 units, which aliases its 24-bit stamp without a scrub
    request = model.LaneParser(0).segment(1, b"GET /x HTTP/1.1\r\n\r\n", True, 7)[0]
    for scrub in (True, False):
        classifier = model.Classifier()
        for _ in range(100):
            rate = classifier.client_rate(request, 0)
        assert rate == 100
        if scrub:
            classifier.scrub(1 << 23)
        rate = classifier.client_rate(request, (1 << 24) + 5)
        assert rate == (1 if scrub else 101)


def test_time_register_presets_time_base():
    registers = model.Registers()
    assert registers.read(model.REGISTER_TIME) == 0
    registers.time.step(300)
    assert registers.read(model.REGISTER_TIME) == 1

    # Load the unit count and keep the cycle within the unit running
    registers.write(model.REGISTER_TIME, 0x12345678)
    assert registers.read(model.REGISTER_TIME) == 0x12345678
    assert registers.time.cycles & 0xFF == 301 & 0xFF
    registers.time.step(256 - 1 - (301 & 0xFF))
    assert registers.read(model.REGISTER_TIME) == 0x12345678
    registers.time.step(1)
    assert registers.read(model.REGISTER_TIME) == 0x12345679

    # Take all 32 bits, and wrap with the counter
    registers.write(model.REGISTER_TIME, 0xFFFFFFFF)
    registers.time.step(256)
    assert registers.read(model.REGISTER_TIME) == 0


def test_time_preset_opens_scrub_window():
    # Build a count of 4 at H 35 eight units before a window, or before a plain epoch boundary of
    # H 16, then read it at H 16 from inside the next epoch. Only the scrubbed entry keeps its count.
    request = model.LaneParser(0).segment(1, b"GET /s HTTP/1.1\r\n\r\n", True, 0x0A000007)[0]
    results = {}
    for preset, window in ((0x1234FFF8, True), (0x12340FF8, False)):
        classifier = model.Classifier()
        classifier.write(model.REGISTER_HALF_LIFE, 0x2323)
        classifier.write(model.REGISTER_TIME, preset)
        for _ in range(4):
            client = classifier.client_rate(request, classifier.now)
            uri = classifier.uri_banks.access(request.uri_hash, classifier.now, 35)[0]
        assert (client, uri) == (4, 4)
        scrubs = []
        original = classifier.scrub
        classifier.scrub = lambda now: (scrubs.append(now), original(now))
        classifier.advance(8 * 256 + 70 * 256)
        assert scrubs == ([(preset + 8) & model.MASK32] if window else []), scrubs
        classifier.write(model.REGISTER_HALF_LIFE, 0x1010)
        client = classifier.client_rate(request, classifier.now)
        uri = classifier.uri_banks.access(request.uri_hash, classifier.now, 16)[0]
        results[window] = (client, uri)
    assert results == {True: (5, 5), False: (3, 3)}, results


def test_time_preset_reaches_epoch_wrap():
    # Cross the wrap of tm_time at H 12, where both the wrap and the scrub window at 0 lie
    request = model.LaneParser(0).segment(1, b"GET /w HTTP/1.1\r\n\r\n", True, 0x0A000009)[0]
    classifier = model.Classifier()
    classifier.write(model.REGISTER_HALF_LIFE, 0x0C0C)
    classifier.write(model.REGISTER_TIME, 0xFFFFFFF8)
    for _ in range(6):
        rate = classifier.client_rate(request, classifier.now)
    assert rate == 6
    classifier.advance(16 * 256)
    assert classifier.now == 8
    assert classifier.client_rate(request, classifier.now) == 4


def test_client_set_and_tag():
    key = model.ClientCounter.key(0x12345678, 0xABCD0000)
    assert key == 0x12345678 ^ 0x0000ABCD
    index, tag = model.ClientCounter.set_and_tag(key)
    assert index == (key & 0xFF) ^ (key >> 8 & 0xFF) and tag == key >> 9


def test_client_replacement():
    counter = model.ClientCounter()

    # Fill both ways of set 0 and evict the smaller count
    keys = [0x00010000, 0x00020000, 0x00030000]
    assert [model.ClientCounter.set_and_tag(key)[0] for key in keys] == [0, 0, 0]
    for _ in range(3):
        counter.access(keys[0], 0, 0, 35)
    counter.access(keys[1], 0, 0, 35)
    assert counter.entry(keys[0], 0)[0] == 0 and counter.entry(keys[1], 0)[0] == 1
    assert counter.access(keys[2], 0, 0, 35) == 1
    assert counter.entry(keys[1], 0) is None and counter.entry(keys[2], 0)[0] == 1
    assert counter.access(keys[0], 0, 0, 35) == 4

    # Evict way 0 on a tie
    counter = model.ClientCounter()
    counter.access(keys[0], 0, 0, 35)
    counter.access(keys[1], 0, 0, 35)
    counter.access(keys[2], 0, 0, 35)
    assert counter.entry(keys[0], 0) is None and counter.entry(keys[2], 0)[0] == 0


def test_client_zero_count_is_empty():
    keys = [0x00010000, 0x00020000, 0x00030000]

    # Refill way 0 once its count decays to 0, ahead of the invalid way 1
    counter = model.ClientCounter()
    counter.access(keys[0], 0, 0, 8)
    assert counter.access(keys[2], 0, 20, 8) == 1
    assert counter.entry(keys[2], 0)[0] == 0

    # Miss on a tag whose count decayed to 0 and take the first empty way
    counter = model.ClientCounter()
    counter.access(keys[0], 0, 0, 8)
    counter.access(keys[1], 0, 0, 8)
    assert counter.access(keys[1], 0, 20, 8) == 1
    assert counter.entry(keys[1], 0)[0] == 0


def test_client_saturates():
    counter = model.ClientCounter()
    for _ in range(0x10005):
        rate = counter.access(9, 9, 0, 35)
    assert rate == 0xFFFF


def test_uri_bank_mapping_and_joins():
    banks = model.UriBanks(4)
    uri_hash = 0xDEADBEEF
    assert banks.locate(uri_hash) == (3, 0xBB, 0x37AB6F)
    assert banks.access(uri_hash, 0, 35, 3) == [1, 2, 3]
    assert banks.access(uri_hash, 0, 35, 2) == [4, 5]
    other = uri_hash ^ 1 << 12
    assert banks.access(other, 0, 35) == [1]
    assert banks.access(uri_hash, 0, 35) == [1]
    assert model.UriBanks(8).locate(uri_hash) == (7, uri_hash >> 3 & 0x7F, uri_hash >> 10)
    assert model.UriBanks(2).locate(uri_hash)[:2] == (1, uri_hash >> 2 & 0xFF)


def test_uri_bank_saturates_in_join():
    banks = model.UriBanks(4)
    for _ in range(0xFFFD):
        banks.access(5, 0, 35)
    assert banks.access(5, 0, 35, 4) == [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF]


# Scorer, verdict and registers

def test_score_and_action():
    thresholds = (0x100, 0x400, 0x1000)
    assert model.score(1, 0xFF, 1, 0) == 0xFF
    assert model.action(0xFF, thresholds) == model.PASS
    assert model.action(0x100, thresholds) == model.CHALLENGE
    assert model.action(0x400, thresholds) == model.RATE_LIMIT
    assert model.action(0x1000, thresholds) == model.DROP
    assert model.score(255, 0xFFFF, 255, 0xFFFF) == 0xFFFF


def test_verdict_packing():
    verdict = model.pack_verdict(0x1FF, 31, 3, 0xFFFF, 0xFFFF)
    assert verdict == (1 << 48) - 1
    verdict = model.pack_verdict(0x101, 5, 2, 0x1234, 0xABCD)
    assert verdict == 0x101 << 39 | 5 << 34 | 2 << 32 | 0x1234 << 16 | 0xABCD
    assert model.unpack_verdict(verdict) == {"flow": 0x101, "sequence": 5, "action": 2,
                                             "score": 0x1234, "ua_hash": 0xABCD}


def test_register_reset_and_writes():
    registers = model.Registers()
    assert registers.read(0x00) == 0x48464301
    assert (registers.weight_client, registers.weight_uri) == (1, 1)
    assert registers.thresholds == (0x100, 0x400, 0x1000)
    assert (registers.half_life_client, registers.half_life_uri) == (20, 20)
    registers.write(0x05, 0x0203)
    assert registers.read(0x05) == 0x0808
    registers.write(0x05, 0x3F24)
    assert registers.read(0x05) == 0x2323
    registers.write(0x00, 0)
    registers.write(0x07, 5)
    registers.write(0x40, 5)
    assert registers.read(0x00) == 0x48464301 and registers.read(0x07) == 0
    assert registers.read(0x40) == 0
    registers.write(0x01, 0xFFFF1234)
    assert registers.read(0x01) == 0x1234
    registers.write(0x08, 0xFFFF1234)
    assert registers.read(0x08) == 0xFFFF1234


def test_classifier_end_to_end():
    classifier = model.Classifier()
    stream = b"GET /a HTTP/1.1\r\nHost: h\r\nUser-Agent: u\r\n\r\n" * 3
    requests = classifier.beat(0, 9, stream, True, True, 0x01020304)
    verdicts = [classifier.classify(request, 0) for request in requests]
    assert [model.unpack_verdict(verdict)["score"] for verdict in verdicts] == [2, 4, 6]
    assert model.unpack_verdict(verdicts[2])["sequence"] == 2
    assert model.unpack_verdict(verdicts[2])["ua_hash"] == model.hash16(b"u")

    # Join two lanes on one URI entry
    other = classifier.beat(2, 9, b"GET /a HTTP/1.1\r\n\r\n", True, True, 5)[0]
    joined = classifier.classify_joined([other, requests[0]], 0)
    assert [model.unpack_verdict(verdict)["score"] for verdict in joined] == [1 + 4, 4 + 5]


# Vector files

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]


def replay(folder, lane_order):
    """Rebuild one run's verdicts from its files, serving the lanes in the given order."""
    classifier = model.Classifier()
    for line in read_hex(os.path.join(folder, "config.hex")):
        if line >> 44 == 0xF:
            break
        classifier.registers.write(line >> 32 & 0xFF, line & model.MASK32)
    verdicts = {}
    for lane in lane_order:
        verdicts[lane] = []
        for line in read_hex(os.path.join(folder, "lane%d.beats.hex" % lane)):
            if line >> 239 & 1:
                break
            count = line >> 208 & 0xFFFF
            data = (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
            requests = classifier.beat(lane, line >> 192 & 0x1FF, data, bool(line >> 224 & 1),
                                       bool(line >> 226 & 1), line >> 128 & model.MASK32)
            assert len(requests) == line >> 176 & 0xFFFF
            verdicts[lane] += [classifier.classify(request, 0) for request in requests]
    return verdicts


def expected(folder, lane):
    lines = read_hex(os.path.join(folder, "lane%d.verdicts.hex" % lane))
    assert lines[-1] >> 60 == 0xF
    return [(line >> 60, line & (1 << 48) - 1) for line in lines[:-1]]


def test_vectors_replay_in_any_lane_order():
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "segments", "latency", "random", "hot_uri"])
        for run in ("segments", "latency", "random"):
            for order in ((0, 1, 2, 3), (3, 1, 2, 0)):
                verdicts = replay(os.path.join(folder, run), order)
                for lane in range(4):
                    assert [verdict for _, verdict in expected(os.path.join(folder, run), lane)] \
                        == verdicts[lane], (run, lane, order)

        # Check the hot URI run by its set rules
        scores = []
        for lane in range(4):
            lines = expected(os.path.join(folder, "hot_uri"), lane)
            assert all(kind == 1 for kind, _ in lines)
            lane_scores = [verdict >> 16 & 0xFFFF for _, verdict in lines]
            assert lane_scores == sorted(set(lane_scores))
            scores += lane_scores
        assert sorted(scores) == list(range(1, len(scores) + 1))


def test_committed_vectors_are_current():
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if not os.path.isdir(committed):
        print("    no committed vectors to compare")
        return
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder])
        for run in sorted(os.listdir(folder)):
            for name in sorted(os.listdir(os.path.join(folder, run))):
                with open(os.path.join(folder, run, name)) as fresh, \
                        open(os.path.join(committed, run, name)) as stored:
                    assert fresh.read() == stored.read(), (run, name)


# Cases appended to each run, in the order in which they were appended
APPENDED_CASES = {"ingress": ("small_chunk_phase", "after_upload_phase", "post_flood_phases",
                              "content_header_phase", "get_post_mix_phase", "chunked_post_phase"),
                  "latency": ("bodies_then_other_get", "backlog_cases", "continued_framing_cases",
                              "admission_cases", "stale_report_cases"),
                  "segments": ("framing_splits", "short_end_beats", "field_end_beats", "length_value_cases",
                               "short_beats_in_bodies", "length_spacing_cases",
                               "chunk_end_tails", "parse_rule_cases", "write_back_bursts",
                               "carried_name_cases")}


def test_appended_cases_leave_earlier_vectors():
    runs = sorted(APPENDED_CASES)
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", os.path.join(folder, "full"), "--runs"] + runs)

        # Leave out each appended case and all that followed it, one level at a time
        for level in range(max(len(names) for names in APPENDED_CASES.values())):
            cut_runs = [run for run in runs if len(APPENDED_CASES[run]) > level]
            names = [name for run in cut_runs for name in APPENDED_CASES[run][level:]]
            cut_folder = os.path.join(folder, "cut%d" % level)
            kept = {name: getattr(gen_vectors, name) for name in names}
            try:
                for name in names:
                    setattr(gen_vectors, name, lambda run, traffic: None)
                gen_vectors.main(["--out", cut_folder, "--runs"] + cut_runs)
            finally:
                for name, function in kept.items():
                    setattr(gen_vectors, name, function)

            # Compare each file without its end line, which the full file carries further on
            for run in cut_runs:
                def lines(version, name):
                    with open(os.path.join(version, run, name)) as stream:
                        return stream.read().splitlines()
                full_folder = os.path.join(folder, "full")
                assert lines(cut_folder, "config.hex") == lines(full_folder, "config.hex"), run
                for lane in range(4):
                    for kind in ("beats", "verdicts"):
                        name = "lane%d.%s.hex" % (lane, kind)
                        cut, full = lines(cut_folder, name)[:-1], lines(full_folder, name)[:-1]
                        assert len(full) > len(cut) and full[:len(cut)] == cut, (run, level, name)


def test_latency_phase_8_alignments():
    """Each body of latency phase 8 must end its POST's headers and itself at every byte of a beat,
    and another flow's GET must follow it."""
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "latency"])
        for lane in range(4):
            segments = []
            for line in read_hex(os.path.join(folder, "latency", "lane%d.beats.hex" % lane)):
                if line >> 239 & 1:
                    break
                if line >> 232 & 0x7F != 8:
                    continue
                count = line >> 208 & 0xFFFF
                data = (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
                if line >> 224 & 1:
                    segments.append([line >> 192 & 0x1FF, b""])
                segments[-1][1] += data
            heads = {}
            ends = {}
            for (flow, text), (other, get) in zip(segments[0::2], segments[1::2]):
                assert text.startswith(b"POST ") and get.startswith(b"GET ") and other != flow
                head = text[:text.index(b"\r\n\r\n") + 4]
                body = text[len(head):]
                heads.setdefault(body, set()).add((len(head) - 1) % 16)
                ends.setdefault(body, set()).add((len(text) - 1) % 16)
            assert len(heads) == 5, lane
            for body in heads:
                assert heads[body] == set(range(16)) == ends[body], (lane, body)


def spacing_lines(folder, lane):
    """List the Content-Length values of the spacing case on a lane, each with the offsets in its line
    before which a beat ends, the sizes of those beats, the offsets at which a segment ends, the line's
    offset in its beat, and the request ends of its segment and of the flow's next two segments."""
    streams = {}
    for line in read_hex(os.path.join(folder, "lane%d.beats.hex" % lane)):
        if line >> 239 & 1:
            break
        count = line >> 208 & 0xFFFF
        stream = streams.setdefault(line >> 192 & 0x1FF, {"text": b"", "beats": [], "segments": []})
        if line >> 224 & 1:
            stream["segments"].append([len(stream["text"]), bool(line >> 226 & 1), 0])
        stream["beats"].append((len(stream["text"]), count))
        stream["text"] += (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
        stream["segments"][-1][2] += line >> 176 & 0xFFFF
    values = []
    for stream in streams.values():
        text = stream["text"]
        ends = {start + size: size for start, size in stream["beats"]}
        segment_ends = {start for start, _, _ in stream["segments"][1:]}
        for match in re.finditer(rb"X-Pad: p+\r\nContent-Length:", text):
            first = match.end()
            value = text[first:text.index(b"\r\n", first)]
            cuts = {end - first: size for end, size in ends.items() if 0 <= end - first <= len(value) + 1}
            offset = next(first - start for start, size in stream["beats"] if start <= first < start + size)
            number = max(index for index, (start, _, _) in enumerate(stream["segments"]) if start <= first)
            following = [(new, count) for _, new, count in stream["segments"][number:number + 3]]
            values.append((value, cuts, {cut for cut in cuts if first + cut in segment_ends}, offset, following))
    return values


def test_segments_length_spacing():
    """The spacing case must end a beat before every byte of each valid value's line, and behind
    beats of every size, give every run length on every lane, cut lines between segments inside each
    run, place the long leading runs at every offset of a beat, and lose the flow behind each invalid
    value until a segment with in_new."""
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "segments"])
        for lane in range(4):
            runs = set()
            beat_cuts = {}
            sizes = set()
            segment_cuts = set()
            long_offsets = set()
            invalid = 0
            for value, cuts, segment, offset, following in spacing_lines(os.path.join(folder, "segments"), lane):
                digits = value.strip(b" \t")
                leading = len(value) - len(value.lstrip(b" \t"))
                trailing = len(value) - len(value.rstrip(b" \t"))
                if not (digits.isdigit() and len(digits) <= 8):
                    # One verdict for the POST, none until in_new, then the GET's
                    assert re.fullmatch(rb"[0-9]+[ \t]+[0-9]+|[0-9]{9}", digits), (lane, value)
                    assert following == [(False, 1), (False, 0), (True, 1)], (lane, value, following)
                    invalid += 1
                    continue
                if leading > 7:
                    long_offsets.add((value, offset))
                    continue
                runs.add((leading, len(digits), trailing, digits[0] == 0x30 and len(digits) > 1))
                sizes |= {size for cut, size in cuts.items() if cut not in segment}
                for cut in segment:
                    segment_cuts.add("leading" if cut <= leading else "digits" if cut < leading + len(digits)
                                     else "trailing" if cut < len(value) else "CR" if cut == len(value) else "LF")
                beat_cuts.setdefault(value, set()).update(set(cuts) - segment)
            for value, cuts in beat_cuts.items():
                assert cuts == set(range(len(value) + 2)), (lane, value, sorted(cuts))
            assert {run[0] for run in runs} == set(range(8)), (lane, runs)
            assert {run[1] for run in runs} == set(range(1, 9)), (lane, runs)
            assert {run[2] for run in runs} == set(range(8)), (lane, runs)
            assert {run[3] for run in runs} == {False, True}, (lane, runs)
            assert sizes == set(range(1, 17)), (lane, sorted(sizes))
            assert segment_cuts == {"leading", "digits", "trailing", "CR", "LF"}, (lane, segment_cuts)
            assert len(long_offsets) == 32 and {offset for _, offset in long_offsets} == set(range(16)), lane
            assert invalid >= 40, (lane, invalid)


def latency_segments(folder, lane):
    """Split a lane's beats into segments, with the offsets of the request ends the model finds."""
    parser = model.LaneParser(lane)
    segments = []
    for line in read_hex(os.path.join(folder, "lane%d.beats.hex" % lane)):
        if line >> 239 & 1:
            break
        count = line >> 208 & 0xFFFF
        flow = line >> 192 & 0x1FF
        data = (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
        flow_parser = parser.flow(flow)
        if line >> 224 & 1:
            flow_parser.begin_segment(line >> 128 & model.MASK32, bool(line >> 226 & 1))
            segments.append({"flow": flow, "phase": line >> 232 & 0x7F, "idle": line >> 240,
                             "beats": [], "text": b"", "ends": []})
        segment = segments[-1]
        for position, byte in enumerate(data):
            if flow_parser.feed(byte) is not None:
                segment["ends"].append(len(segment["text"]) + position)
        segment["beats"].append(data)
        segment["text"] += data
    return segments


def content_length(text):
    start = text.index(b"Content-Length: ") + 16
    return int(text[start:text.index(b"\r", start)])


def check_backlog_phases(folder):
    """Check the layout of latency phases 9 to 15 in every lane and return the cases found."""
    found = {phase: set() for phase in range(9, 16)}
    for lane in range(4):
        segments = latency_segments(folder, lane)
        by_phase = {phase: [] for phase in range(9, 16)}
        for index, segment in enumerate(segments):
            if segment["phase"] in by_phase:
                by_phase[segment["phase"]].append(index)

        def after(index):
            return segments[index + 1] if index + 1 < len(segments) else None

        # Phase 9: a 64-byte burst with an end in each beat right behind a body that ends a segment
        for index in by_phase[9]:
            burst = segments[index]
            if len(burst["text"]) != 64:
                continue
            body = segments[index - 1]
            assert burst["idle"] == 0 and burst["flow"] != body["flow"], (lane, index)
            assert burst["ends"] == [1, 19, 37, 55], (lane, index, burst["ends"])
            assert len(body["beats"][-1]) == 16 and body["ends"][-1] >= len(body["text"]) - 16
            found[9].add((body["ends"][-1] % 16, content_length(body["text"])))

        # Phase 10: a body ending at bytes 0 to 3 of a later beat, then four GETs
        for index in by_phase[10]:
            post = segments[index]
            if not post["text"].startswith(b"POST "):
                continue
            head_end = post["ends"][0]
            last = head_end + content_length(post["text"])
            assert last // 16 > head_end // 16 and last % 16 <= 3, (lane, index)
            if len(post["ends"]) == 5:
                form = "same flow"
            else:
                other = after(index)
                assert len(post["text"]) == last + 1 and other["flow"] != post["flow"]
                assert other["idle"] == 0 and len(other["ends"]) == 4, (lane, index)
                form = "other flow"
            found[10].add((form, head_end % 16, last % 16, last // 16 - head_end // 16))

        # Phase 11: chunked uploads in 32-byte segments, another flow's GET after each segment
        uploads = {}
        for index in by_phase[11]:
            segment = segments[index]
            if len(segment["ends"]) == 1 and segment["text"].startswith(b"GET "):
                continue
            following = after(index)
            assert len(segment["text"]) <= 32 and following["idle"] == 0
            assert following["flow"] != segment["flow"] and len(following["ends"]) == 1
            uploads[segment["flow"]] = uploads.get(segment["flow"], b"") + segment["text"]
        for stream in uploads.values():
            for upload in stream.split(b"POST ")[1:]:
                body = upload[upload.index(b"\r\n\r\n") + 4:]
                first = body[:len(body) - 24 * 6 - 5]
                assert body[len(first):] == b"1\r\nx\r\n" * 24 + b"0\r\n\r\n", (lane, body)
                found[11].add(first)

        # Phase 12: a flow out of the history comes back with the LF of its Content-Length line
        flows = {segments[index]["flow"] for index in by_phase[12]}
        assert len(flows) == 24, (lane, len(flows))
        for position, index in enumerate(by_phase[12]):
            segment = segments[index]
            if not segment["text"].startswith(b"\nHost: "):
                continue
            beats = segment["beats"]
            assert beats[0] == b"\nHost: abcdefghi" and beats[1][:9] == b"\r\n\r\nhello"
            assert beats[1][9:13] == b"GET " and beats[2] == b"TTP/1.1\r\n\r\n", (lane, beats)
            earlier = [other for other in by_phase[12][:position]
                       if segments[other]["flow"] == segment["flow"]][-1]
            assert segments[earlier]["text"].endswith(b"Content-Length: 5\r")
            passing = {segments[other]["flow"] for other in range(earlier + 1, index)}
            assert len(passing) == index - earlier - 1 == 20, (lane, index, len(passing))
            assert segment["flow"] not in passing
            assert after(index)["flow"] != segment["flow"] and after(index)["idle"] == 0
            found[12].add(len(passing))

        # Phase 13: a Content-Length name split over back-to-back segments of one flow
        for index in by_phase[13]:
            first = segments[index]
            if not first["text"].startswith(b"POST "):
                continue
            second = after(index)
            # The continued framing cases: a Content-Length line that ends a segment, or the
            # name's first letters with one or two more in a segment of their own
            if re.search(rb"Content-Length: \d\r\n$", first["text"]):
                assert second["flow"] == first["flow"] and second["idle"] == 0
                found.setdefault("length line", set()).add(second["ends"][0])
                continue
            if len(second["text"]) <= 2:
                assert second["flow"] == first["flow"] and second["idle"] == 0
                split = first["text"].rindex(b"\r\n") + 2
                assert (first["text"][split:] + second["text"] + after(index + 1)["text"]).startswith(b"Content-Length")
                found.setdefault("short name", set()).add((len(first["text"]) - split, len(second["text"])))
                continue
            assert second["flow"] == first["flow"] and second["idle"] == 0
            assert len(first["text"]) == 48 and first["beats"][-1].startswith(b"\nHost: ")
            split = first["text"].rindex(b"\r\n") + 2
            name = first["text"][split:]
            assert name + second["text"][:21 - len(name)] == b"Content-Length: 1\r\n\r\n"
            if name == b"Conte":
                assert second["beats"][0] == b"nt-Length: 1\r\n\r\n"
                assert second["beats"][1][:5] == b"xGET " and second["beats"][2] == b"\n\r\n"
            found[13].add(len(name))

        # Phase 14: headers that end in the first beat of a segment after an idle gap
        for index in by_phase[14]:
            segment = segments[index]
            if not segment["text"].startswith(b"\r\n"):
                continue
            earlier = segments[index - 1]
            assert earlier["flow"] == segment["flow"] and segment["idle"] >= 10
            assert len(segment["beats"][0]) == 16 and segment["ends"][0] == 1, (lane, index)
            first = segment["beats"][0]
            if earlier["text"].endswith(b"Content-Length: 1\r\n"):
                assert first[:7] == b"\r\nxGET " and segment["beats"][1] == b"1\r\n\r\n", (lane, first)
                found[14].add(b"\r\nxGET")
            else:
                assert earlier["text"].endswith(b"Transfer-Encoding: chunked\r\n")
                assert first in (b"\r\n1\r\nA\r\n0\r\n\r\nGET", b"\r\n1\r\nA\r\n1\r\nB\r\n0\r"), (lane, first)
                found[14].add(first)

        # Phase 15: a Content-Type header without a body, at each byte of a beat
        for index in by_phase[15]:
            segment = segments[index]
            if b"Content-Type: text/plain\r\n" not in segment["text"]:
                continue
            assert segment["ends"] == [len(segment["text"]) - 1]
            assert after(index)["flow"] != segment["flow"] and after(index)["idle"] == 0
            found[15].add(segment["ends"][0] % 16)
    return found


def test_latency_backlog_phases():
    """Latency phases 9 to 15 must hold every case of the backlog rule on every lane."""
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "latency"])
        found = check_backlog_phases(os.path.join(folder, "latency"))
    assert found[9] == {(end, length) for end in gen_vectors.BURST_HEADER_ENDS
                        for length in gen_vectors.BURST_BODY_LENGTHS}, found[9]
    assert found[10] == {(form, end, last, later) for form in ("same flow", "other flow")
                         for end in gen_vectors.LATER_BEAT_HEADER_ENDS
                         for last in range(4) for later in (1, 2)}, found[10]
    assert found[11] == set(gen_vectors.LF_CHUNKS), found[11]
    assert found[12] == {20}
    assert found[13] == set(gen_vectors.NAME_SPLITS), found[13]
    assert found["length line"] == {1, 6, 9, 13}, found["length line"]
    assert found["short name"] == {(split, short) for split in (1, 2, 3) for short in (1, 2)}, found["short name"]
    assert found[14] == {b"\r\nxGET", b"\r\n1\r\nA\r\n0\r\n\r\nGET", b"\r\n1\r\nA\r\n1\r\nB\r\n0\r"}, found[14]
    assert found[15] == set(range(16)), found[15]


def check_admission_phases(folder):
    """Count the cases of latency phases 16 to 20 on every lane that keep the beats, ends and idle
    cycles of their layout."""
    found = {phase: [0] * 4 for phase in range(16, 21)}
    for lane in range(4):
        segments = latency_segments(folder, lane)
        for index, segment in enumerate(segments[2:], 2):
            phase = segment["phase"]
            before = segments[index - 1]
            sizes = [len(beat) for beat in segment["beats"]]
            text = segment["text"]
            if phase not in found or before["phase"] != phase:
                continue

            # Phase 16: the continued body ends in the first beat, behind two length-only ends
            if phase == 16 and text[0:1] == b"w":
                owed = 2 if text[1:2] == b"w" else 1
                assert segment["idle"] == 0 and before["flow"] != segment["flow"], (lane, index)
                assert len(before["text"]) == 96 and before["ends"] == [48, 86], (lane, index, before)
                assert sizes == [16, 2 + owed] and segment["ends"] == [len(text) - 1], (lane, index, segment)
                found[phase][lane] += 1

            # Phase 17: a length-only end of headers opens the segment behind another flow's GET
            if phase == 17 and text.startswith(b"\n"):
                assert segment["idle"] == 0 and before["flow"] != segment["flow"], (lane, index)
                assert sizes == [16, 4] and segment["ends"] == [0, 19], (lane, index, segment)
                assert before["ends"] in ([48, 67], [18]), (lane, index, before)
                found[phase][lane] += 1

            # Phase 18: chunked headers end in a first beat offered with no lookup
            if phase == 18 and text.startswith(b"\n0\r\n\r\n"):
                assert sizes == [16, 8] and segment["ends"] == [0, 23], (lane, index, segment)
                if before["flow"] == segment["flow"]:
                    assert segment["idle"] >= 20, (lane, index)
                else:
                    assert segment["idle"] == 1 and len(before["text"]) == 64, (lane, index)
                    assert before["ends"] in ([48], [51]), (lane, index, before)
                found[phase][lane] += 1

            # Phase 19: the end of headers comes back after another flow's segment
            if phase == 19 and text.startswith(b"\r\nx"):
                earlier = segments[index - 2]
                assert segment["idle"] == 0 and before["idle"] == 0 and before["flow"] != segment["flow"]
                assert earlier["flow"] == segment["flow"] and earlier["text"].endswith(b"Content-Length:1\r\n")
                assert sizes == [16, 5] and segment["ends"] == [1, 20], (lane, index, segment)
                found[phase][lane] += 1

            # Phase 20: the Content-Length name ends a segment and its colon opens the next one
            if phase == 20 and text.startswith(b":1\r\n\r\nz"):
                assert segment["idle"] == 0 and before["flow"] == segment["flow"], (lane, index)
                assert before["beats"][-1] == b"\r\nContent-Length", (lane, index, before)
                assert sizes == [16, 9] and segment["ends"] == [5, 24], (lane, index, segment)
                found[phase][lane] += 1
    return found


def test_latency_admission_phases():
    """Latency phases 16 to 20 must hold every repetition of their case on every lane."""
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "latency"])
        found = check_admission_phases(os.path.join(folder, "latency"))
    expected = {16: 8, 17: 8, 18: 12, 19: 8, 20: 12}
    assert found == {phase: [count] * 4 for phase, count in expected.items()}, found


FLOOD_FLOWS = {10: 8, 11: 17, 12: 32, 13: 8, 14: 8, 15: 8}
FORM_HEADERS = {b"host", b"user-agent", b"content-type", b"content-length"}
CONTENT_HEADERS = {b"host", b"user-agent", b"content-type", b"content-encoding", b"content-language"}


def place_of_body(start, end):
    """Where a body from stream offset start to end ends: its segment's last beat, the first beat of
    a later segment, or inside a middle beat with more bytes behind it."""
    offset = end % 64
    if offset >= 48:
        return "last beat"
    if offset < 16 and start // 64 < end // 64:
        return "next segment"
    if offset % 16 != 15 and offset >= 16:
        return "inside a beat"
    return "elsewhere"


def flood_faults(folder):
    """Check the requests of ingress phases 10 to 15 in every lane, and count where phase 14's bodies end."""
    faults = []
    places = {}
    for lane in range(4):
        streams = {}
        sizes = []
        for line in read_hex(os.path.join(folder, "lane%d.beats.hex" % lane)):
            if line >> 239 & 1:
                break
            phase = line >> 232 & 0x7F
            if phase < 10:
                continue
            count = line >> 208 & 0xFFFF
            key = (phase, line >> 192 & 0x1FF)
            if line >> 224 & 1:
                sizes.append(0)
                if line >> 226 & 1:
                    streams[key] = b""
            sizes[-1] += count
            streams[key] += (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
        if set(sizes) != {64}:
            faults.append("lane %d has segments of %s bytes" % (lane, sorted(set(sizes))))
        for phase, flows in FLOOD_FLOWS.items():
            if sum(key[0] == phase for key in streams) != flows:
                faults.append("lane %d phase %d has not %d flows" % (lane, phase, flows))

        orders = set()
        lane_places = {}
        methods = set()
        for (phase, flow), text in sorted(streams.items()):
            position = 0
            while position < len(text):
                where = "lane %d phase %d flow %d at %d" % (lane, phase, flow, position)
                end = text.find(b"\r\n\r\n", position) + 4
                if end < 4:
                    faults.append(where + ": no end of headers")
                    break
                lines = text[position:end - 4].split(b"\r\n")
                words = lines[0].split(b" ")
                fields = [line.split(b": ", 1) for line in lines[1:]]
                if len(words) != 3 or words[2] != b"HTTP/1.1" or not words[1].startswith(b"/") \
                        or any(len(field) != 2 for field in fields) \
                        or any(b"\n" in line or b"\r" in line for line in lines):
                    faults.append(where + ": not a legal head")
                    break
                names = [name.lower() for name, _ in fields]
                values = dict((name.lower(), value) for name, value in fields)
                body = b""
                data = b""
                if b"content-length" in values:
                    body = data = text[end:end + int(values[b"content-length"])]
                    if phase == 14 and body:
                        place = place_of_body(end, end + len(body) - 1)
                        lane_places[place] = lane_places.get(place, 0) + 1
                elif values.get(b"transfer-encoding") == b"chunked":
                    size_end = text.find(b"\r\n", end)
                    size = int(text[end:size_end], 16)
                    data = text[size_end + 2:size_end + 2 + size]
                    body = text[end:size_end + 9 + size]
                    if not 1 <= size <= 32 or not body.endswith(b"\r\n0\r\n\r\n") or phase != 15:
                        faults.append(where + ": chunked body of %d bytes" % size)
                if any(byte < 32 or byte > 126 for byte in data):
                    faults.append(where + ": body with control bytes")
                total = end - position + len(body)
                methods.add((phase, words[0]))
                if phase <= 12:
                    orders.add(tuple(names))
                    if words[0] != b"POST" or set(names) != FORM_HEADERS or len(names) != 4 \
                            or not 53 <= total <= 128 or len(body) > 48:
                        faults.append(where + ": %s of %d bytes with %s" % (words[0].decode(), total, names))
                elif phase == 13:
                    if words[0] != b"GET" or set(names) != CONTENT_HEADERS or total < 53:
                        faults.append(where + ": %s of %d bytes with %s" % (words[0].decode(), total, names))
                elif phase == 14:
                    if words[0] not in (b"GET", b"POST") or (words[0] == b"POST") != bool(body) \
                            or len(body) > 48 or total < 53:
                        faults.append(where + ": %s of %d bytes" % (words[0].decode(), total))
                elif words[0] != b"POST" or b"transfer-encoding" not in values:
                    faults.append(where + ": %s without a chunked body" % words[0].decode())
                position = end + len(body)
        if len(orders) < 2:
            faults.append("lane %d sends its POST headers in one order" % lane)
        if not {(14, b"GET"), (14, b"POST")} <= methods:
            faults.append("lane %d phase 14 does not mix GETs and POSTs" % lane)
        for place in ("last beat", "next segment", "inside a beat"):
            if lane_places.get(place, 0) < 20:
                faults.append("lane %d phase 14 ends %d bodies in the %s" % (lane, lane_places.get(place, 0), place))
        places[lane] = lane_places
    return faults, places


def test_ingress_flood_phases():
    """Ingress phases 10 to 15 must hold the requests they are named for, and phase 14's bodies must end
    in each of the three places many times."""
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "ingress"])
        faults, places = flood_faults(os.path.join(folder, "ingress"))
        assert not faults, faults[:5]
        print("    phase 14 body ends: %s" % places)

        # Let the POSTs grow past 128 bytes and every body end in a segment's last beat, and the check
        # must see both
        kept = gen_vectors.FLOOD_LONGEST, gen_vectors.body_end_place
        gen_vectors.FLOOD_LONGEST = 160
        gen_vectors.body_end_place = lambda start, end: "last beat" if end % 64 >= 48 else None
        try:
            gen_vectors.main(["--out", folder, "--runs", "ingress"])
        finally:
            gen_vectors.FLOOD_LONGEST, gen_vectors.body_end_place = kept
        faults, _ = flood_faults(os.path.join(folder, "ingress"))
        assert any("POST of 1" in fault for fault in faults), faults[:5]
        assert any("bodies in the next segment" in fault for fault in faults), faults[:5]


def virus_faults(folder, recent=4):
    """List where a virus run's lanes would rest or its URI banks would hit a cached word."""
    faults = []
    accesses = []
    for lane in range(model.LANES):
        parser = model.LaneParser(lane)
        cycle = 0
        ends = []
        for line in read_hex(os.path.join(folder, "lane%d.beats.hex" % lane)):
            if line >> 239 & 1:
                break
            count = line >> 208 & 0xFFFF
            if count != 16 or line >> 240:
                faults.append("lane %d beat at cycle %d has %d bytes or idle cycles" % (lane, cycle, count))
            data = (line & (1 << 128) - 1).to_bytes(16, "little")[:count]
            for request in parser.beat(line >> 192 & 0x1FF, data, bool(line >> 224 & 1),
                                       bool(line >> 226 & 1), line >> 128 & model.MASK32):
                ends.append(cycle)
                accesses.append((cycle, lane, request.uri_hash))
            cycle += 1 + (line >> 225 & 1)

        # Ends of the steady state four cycles apart, give or take the segment gap
        steady = ends[len(ends) // 10:]
        if len(steady) < 2 or steady[-1] - steady[0] > 4 * (len(steady) - 1) + 4:
            faults.append("lane %d ends a request less often than every 4 cycles" % lane)
        if any(later - earlier < 3 for earlier, later in zip(steady, steady[1:])):
            faults.append("lane %d ends two requests within 3 cycles" % lane)

    # Replay the accesses in time order through each bank's least recently used words
    cached = {bank: [] for bank in range(4)}
    used = set()
    for cycle, lane, uri_hash in sorted(accesses):
        bank, index = uri_hash & 3, uri_hash >> 2 & 0xFF
        used.add(bank)
        if index in cached[bank]:
            faults.append("lane %d hits word %d of bank %d at cycle %d" % (lane, index, bank, cycle))
            cached[bank].remove(index)
        cached[bank] = (cached[bank] + [index])[-recent:]
    if used != {0, 1, 2, 3}:
        faults.append("banks %s are never used" % sorted({0, 1, 2, 3} - used))
    return faults


def test_virus_load_shape():
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.main(["--out", folder, "--runs", "virus"])
        faults = virus_faults(os.path.join(folder, "virus"))
        assert not faults, faults[:5]

        # Let a lane use its bank's last word again, and the check must see hits
        kept = gen_vectors.VIRUS_RECENT
        gen_vectors.VIRUS_RECENT = 0
        try:
            gen_vectors.main(["--out", folder, "--runs", "virus"])
        finally:
            gen_vectors.VIRUS_RECENT = kept
        faults = virus_faults(os.path.join(folder, "virus"))
        assert any("hits word" in fault for fault in faults), faults[:5]


# Runner without pytest

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for number, (name, test) in enumerate(tests, 1):
        try:
            test()
            print("[%2d/%d] pass  %s" % (number, len(tests), name), flush=True)
        except Exception as error:
            failed += 1
            print("[%2d/%d] FAIL  %s: %r" % (number, len(tests), name, error), flush=True)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
