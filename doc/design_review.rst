==========================
Linseyan-HFC design review
==========================

The plan was reviewed against the requirements before design work began, and
again after the first changes to it. Each row gives a case that the plan failed,
its severity, the resolution in this design, and the run or check that covers
it. Runs are the top testbench's, named by their plusargs (+test=NAME).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All four lanes flood one URI. One bank entry serves one read-modify-write
       per two cycles, so each lane gets one verdict per 8 cycles against 4.
     - serious
     - The crossbar joins same-entry requests into one grant, and the bank adds
       their number in one access. URI_BANKS is 4, because 2 banks only equal
       the need.
     - +test=hot_uri, with the bytes-per-cycle and cycles-per-verdict goals
   * - R2
     - A gated lane's time stops, so a client's count is not decayed over an
       idle gap and its next request is scored as a flood.
     - serious
     - One free-running time base on the ungated clock, sent to the lanes on
       tm_time. Its power counts in the idle budget.
     - +test=decay (idle gap of many half-lives with the lane gated), the idle
       power script
   * - R3
     - A shift by the elapsed half-lives drops the part of a half-life already
       elapsed, so a key accessed every half half-life grows without bound,
       where it should alternate between 3 and 4 (3.41 with exact decay).
     - serious
     - Each access shifts by the number of epoch boundaries crossed, which
       carries the remainder to the next access.
     - +test=decay (accesses at half-life/2 intervals, against the model)
   * - R4
     - Back-to-back 19-byte requests on one flow queue in the lane, and their
       latency settles near 17 cycles.
     - serious
     - The ingress admission rule keeps an accepted request from waiting in
       the lane behind other requests, and closes the port for a cycle after
       two beats in a row with request ends. After each possible end of headers
       of a request that may have a Content-Length or Transfer-Encoding
       header, and after each segment of a chunked body, it holds the port
       until the parser has decided and taken every accepted beat, which the
       GET behind a short body or behind another flow's chunks needed (18, 23
       and 28 cycles before, runs/07 and runs/09). The URI part leaves two cycles ahead
       of the client part, no
       segment start waits for a context write-back, and the client counter's
       scrub takes free slots. The latency run now measures at most 13 cycles.
     - +test=latency, back-to-back shortest requests on one flow and on
       interleaved flows, the shortest GET behind a Content-Length or chunked
       body ending at each byte of a beat, and another flow's GET between the
       segments of a chunked body
   * - R5
     - A keep-alive POST body is parsed as the next request line.
     - serious
     - The parser skips bodies by Content-Length or chunk-size lines.
     - +test=segments (POST then GET, body split over segments, chunked
       bodies), +test=latency (POST then GET at each body alignment)
   * - R6
     - A closed root clock gate hides the synchronous reset and stops the
       clearing sweep.
     - serious
     - The root gates are held open during reset and the sweep by a term from
       the ungated reset pipeline.
     - +test=resets (idle lane reset, access in the first cycle after it), the
       four-state run
   * - R7
     - trst_n does not reset a synchronous TAP with tck stopped, a power-up
       start bit can start MBIST in service, and mbist_en's switch is never
       timed.
     - serious
     - The TAP resets asynchronously. MBIST starts only with test_mode high or
       from a register that rst_n clears. func leaves mbist_en free, so both
       wrapper paths are timed.
     - +test=resets (tck stopped, random start), +test=tap_mbist (start
       refused with test_mode 0), func timing
   * - R8
     - A 262 x 290 um die leaves a 40 um spine below the 42 um bank and a top
       utilization of 38%.
     - serious
     - Upright banks in a 50 um spine, abutting lanes with all pins on the
       spine edge, and a die derived from the first synthesis (235 x 402 um
       at the first placement).
     - the floorplan target script in CI, the first global route's congestion
   * - R9
     - The locked cell limits are twice the estimates, so a block three times
       the estimate passes.
     - minor
     - None to the limits, which are twice the estimates because synthesis
       settings alone move the count by half. The first synthesis gave
       39,979 cells for the lane, 43% over its estimate, and 17,601 for the
       top. The 128x64 macro's power would join the top's limits only at
       URI_BANKS = 8, which is not built.
     - the cell counts of the first synthesis, recorded with the URI_BANKS
       choice

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Resolution in this design
     - Covered by
   * - S1
     - The 128-bit context cannot hold Content-Length with three live 32-bit
       hashes and the parser state.
     - serious
     - The User-Agent hash is kept as the 16-bit half that the verdict
       carries, the Content-Length as eight BCD digits, and a body or chunk
       length takes the URI hash's bits while it is skipped. The context is
       laid out bit by bit in the specification.
     - +test=segments (fields split at each offset over segments, with
       Content-Length)
   * - S2
     - Floods of different URIs that share one bank are not joined, and halt
       lanes below line rate (one verdict per 6 cycles with three lanes, 8
       with four).
     - serious
     - Each bank keeps its four most recently used words in flops and serves
       a hit in one cycle, writing the evicted word back in the miss's own
       slot. Three or four lanes on one bank now get one verdict per 4 cycles
       each.
     - tests/unit/top run rate4 (0.166 and 0.125 requests per cycle before
       the change, 0.250 after); +test=contention for the results
   * - S3
     - A registered in_ready cannot refuse a beat because of what it contains,
       so it cannot hold back only the beats that end a request.
     - serious
     - The ingress counts the possible request ends of each accepted beat
       against a token bucket and the credits, and sets in_ready one cycle
       ahead. Only the beat in flight may overdraw them, by one.
     - +test=virus (one verdict per 4 cycles), +test=latency,
       +test=workload (never throttled)
   * - S4
     - Writing a new half-life turns the stored epochs into wrong ones and so
       destroys the stored rates.
     - serious
     - Timestamps are kept in a fixed unit of 256 cycles, and the epoch
       difference is formed at each access with the current H.
     - +test=decay (half-life written mid-run, against the model)
   * - S5
     - Small chunks need several dependent steps of the parser loop within
       one beat.
     - serious
     - Each framing event ends the loop's pass right after it, and the next
       pass starts at the next byte, so a pass handles at most one event. A
       one-byte chunk costs three cycles at any alignment.
     - +test=segments (one-byte chunks at each alignment), the parser's
       unit test of chunked bodies
   * - S6
     - The body hold of R4 slowed traffic without bodies. A beat ending inside
       the first bytes of Connection, Cache-Control or Cookie held the port,
       a flow missing from the 16-entry history counted as marked, a chunked
       upload was admitted one beat at a time, and a mark outlived its body
       in the history. Header-only traffic ran at 0.871 of line rate, 17 and
       32 flows at 0.642 and 0.703, a chunked upload among eight flows at
       0.654, and flows after a POST in 16-byte segments at 0.333.
     - serious
     - The next beat's first bytes decide a begun name as it is accepted. A
       bit for each of the 512 flows keeps the mark for flows that the
       history has lost, read a cycle ahead in the segment gap. The end of a
       hold writes the parser's answer back to the bit and the history entry.
       A chunked body is held only after its possible ends and after its
       segments that hold an LF. The five loads now run at 0.9996, 0.9954,
       0.9964, 0.9544 and 0.9983 of line rate. The chunked upload stays below
       0.995 and is a listed miss (runs/09).
     - +test=workload, phases 1 to 5 of tests/cases/ingress, each held to
       0.995 of line rate; +test=latency phases 6 and 7 for another flow's
       GET between the segments of a chunked body

Third review
============

The admission rule for bodies was changed to the backlog rule of the
specification (Ingress and admission, Requests with a body), with the loop's
chunk boundaries folded into one pass. The changed plan was reviewed against
the requirements alone, by working byte streams through the charges, the
backlog and the loop's passes cycle by cycle. Latency phases 9 to 15 of
test=latency hold the review's cases, each also run on a copy of the RTL
without the backlog closure, where cases T2 to T7 exceed 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The in_ready formula kept the old hold terms, and the latency and
       ingress load sections still described the hold.
     - serious
     - The formula takes the backlog term, and the sections describe the new
       rule and its figures.
     - the lane's ingress unit test (the port closes behind a framing end)
   * - T2
     - With U_max 5, four shortest requests ending in consecutive beats of
       another flow right behind a Content-Length body reach 15 cycles,
       because the client counter's spacing already takes the fourth to 14.
     - serious
     - U_max is 6, and a beat with a possible end accepted while the backlog
       is above 4 closes the port for a cycle, so no run of request ends
       starts behind a backlog.
     - +test=latency phase 9 (14 cycles)
   * - T3
     - A Content-Length body that ends in a later beat than its headers costs
       a pass that no charge covers. Four shortest GETs after it in the same
       segment reach 15 cycles.
     - serious
     - A pass that takes a beat whole with a body or chunk ending inside the
       segment's next beat starts that beat's pass behind the end, so the end
       costs no pass. A segment's last beat keeps the stop, which the segment
       gap absorbs.
     - +test=latency phase 10 (14 cycles)
   * - T4
     - Chunk data that ends or begins with LF, or holds an empty line, was
       taken as the trailer's end and cleared the chunk mark, so the small
       chunks after it were charged as plain beats (20 cycles).
     - serious
     - The loop reports each finished trailer by flow, and only that report
       clears the chunk mark. A framing end still owed drops the report.
     - +test=latency phase 11 (14 cycles); +test=workload ingress phase 8
       (0.9995), which fails at 0.8892 if the mark is never cleared
   * - T5
     - An end that rests on the assumed line ends of a flow missing from the
       history cleared the framing marks before the real end of headers (17
       cycles).
     - serious
     - Such an end is charged as a framing end but clears no mark.
     - +test=latency phase 12 (13 cycles)
   * - T6
     - The first beat of a segment at an idle port was taken without marks
       and did not close the port, so a request in the next beat waited for
       its decision (18 cycles).
     - serious
     - That beat closes the port for the next cycle if it has a possible end,
       and is charged from the late lookup.
     - +test=latency phase 14 (13 cycles)
   * - T7
     - Back-to-back segments of one flow split inside a framing name might
       see stale marks.
     - none
     - No fault: the record of a segment's end is bypassed to the next
       segment's lookup. The case is kept as a test, with segments that end
       a Content-Length line and names split over a one- or two-byte segment.
     - +test=latency phase 13 (13 cycles)
   * - T8
     - A chunk data line that begins with cont or tran made a later possible
       end in the body a framing end, charged less than its chunks.
     - minor
     - A beat that holds both is charged the larger charge, and a framing end
       inside a chunked body never clears the chunk mark.
     - +test=latency phase 11
   * - T9
     - A request line that begins with Content-Type, and other lines that
       begin with cont, are charged as a Content-Length decision. 64-byte
       requests with such a header run at about 0.6 of line rate.
     - minor
     - None. The charge needs only the first four letters, which keeps the
       ready flag's path short. The cost is throughput only, and no load of
       the specification carries such headers.
     - +test=latency phase 15 (12 cycles); the ingress unit test
   * - T10
     - An MBIST start in the middle of a body might leave the loop, the marks
       or the backlog inconsistent.
     - minor
     - The sweep after the test clears the contexts and the loop's flow, and
       the backlog returns to 0 as the parser drains. The flow continues at
       sequence 0. The test's flush also clears where the loop's next pass
       starts, so the rest of a segment whose body or chunk data ends in the
       beat after the cut is parsed from its first byte.
     - +test=tap_mbist (start inside a 1,560-byte body; a 35-byte body and
       42 bytes of chunk data that end in the beat after the cut)
   * - T11
     - The chunked upload among eight flows cannot reach 0.995 of line rate
       with U_max 4.
     - serious
     - U_max is 6, and a Transfer-Encoding decision is charged exactly when
       its beat holds only a size line after the end of headers.
     - +test=workload ingress phase 4 (0.9957, goal
       bench_min_chunked_upload_line_share)

Fourth review
=============

The Content-Length decision moved into the loop (specification, Requests with a
body, and Pipeline and passes), so that an end of headers without a
Transfer-Encoding name needs no decision cycle, and the admission took a
length-only end of headers with a charge of 2 + max(1, L'). The changed plan
was reviewed against the requirements alone, with the cases worked cycle by
cycle: values split over beats and segments, leading zeros, 8 and 9 digits and
non-digits, Content-Length: 0, two Content-Length headers, Content-Length with
Transfer-Encoding, bodies that end at beat and segment edges, a POST followed
by the shortest GET, back-to-back segments, more than 16 flows, and resets and
an MBIST start inside a body. Those cases worked. Latency phases 16 to 20 of
test=latency hold the faults below, and the segments run holds the value and
header cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A body that ends in a continued segment's first beat stops that beat's
       pass uncharged, and a backlog from two short-body POSTs of another
       flow has used the segment gap, so a GET behind it would take 15 cycles.
     - serious
     - No fault in the design: its port reopens one cycle later than the
       plan's reading, and the GET takes 14.
     - +test=latency phase 16 (14 cycles)
   * - V2
     - The two-cycle spacing of request records stalls the loop without a
       charge. A POST on one flow whose GET ends next, then a length-only end
       of headers on another flow, lets a GET wait three cycles.
     - serious
     - A request end right behind another one is charged a cycle more, and
       the port's checks for it count that cycle. The variant in which the
       first POST's body ends in the first beat of a continued segment still
       takes 15 cycles, since that beat's stop is not charged. Charging every
       such beat a cycle more cost the POST flood 5% of line rate and the
       chunked upload its bar, so it was not kept.
     - +test=latency phase 17 (15 cycles, listed in signoff/pending)
   * - V3
     - A segment's first beat taken at an idle port, with no history lookup
       ready, holding a chunked request's end of headers, its last chunk and
       a GET's start, is charged one cycle late, and the GET's beat is admitted
       at U' = 6 before the beat has reached the loop.
     - serious
     - An end of headers with M accepted at a backlog of 2 or less, whose
       charge c is above 4, holds the port until c - 5 cycles after its charge
       is known. A count of the cycles until the loop finishes its beats did
       the same and more, but took the lane over its utilization limit. The
       case at an idle port took 16 cycles before.
     - +test=latency phase 18 (14 cycles)
   * - V4
     - A chunk mark that no chunked body set (a history miss, a line that
       begins with tran, Transfer-Encoding: gzip) was cleared only by a
       trailer's end, so its flow stayed charged 1 + L a beat.
     - serious
     - The loop reports every end of headers without a Transfer-Encoding
       name, which clears the mark. A flow that misses the history table
       still takes every mark again, since the flow table keeps one bit.
     - +test=workload ingress phases 11 and 12 (0.8271 and 0.6847)
   * - V5
     - Streams of short POSTs need about 1.8 extra loop cycles a request, so
       65-byte POSTs run at about 0.87 of line rate.
     - serious
     - The decision costs no cycle now. Skipping a short body in the pass that
       finds the end of headers took the lane over its utilization limit
       (runs/20) and was dropped, so the body costs a pass.
     - +test=workload ingress phase 10 (0.9359)
   * - V6
     - Context bit 3 marks both names, so a restored flow cannot tell whether
       its request waits for the field stage.
     - serious
     - Bit 0 of the context word keeps the Transfer-Encoding name.
     - +test=latency phase 19 (14 cycles)
   * - V7
     - Marks of back-to-back segments of one flow are formed one cycle behind
       the port and need a bypass to the next segment's lookup.
     - minor
     - No fault: the record of a segment's end is bypassed to the next
       segment's lookup (third review, T7).
     - +test=latency phase 20 (14 cycles)
   * - V8
     - An end of headers in a segment's last byte leaves the body length to
       be converted after the flow is written back.
     - serious
     - The staged state converts a pending length as the flow leaves the
       loop, so the write-back holds the binary count.
     - +test=segments, keep-alive POSTs cut at every byte among other flows
       (not shown on a mutant)
   * - V9
     - The interface gave 13 cycles for a request behind a body, and the
       latency table predated the change.
     - minor
     - The latency table gives the measured figures of every phase.
     - +test=latency
   * - V10
     - The in_ready rule stood twice without the new exception.
     - minor
     - The exception is stated once, beside the charge that it rests on.
     - specification, Requests with a body
   * - V11
     - Reading only the last two BCD digits would end a 105-byte body as a
       5-byte one.
     - serious
     - The body-end checks also test that no higher digit is set, and the
       remaining count converts all eight digits.
     - +test=segments (99999999, 100000000)
   * - V12
     - Loop state names differ between sections.
     - minor
     - The names of the pipeline section are used.
     - none
   * - V13
     - Two statements on a top input register on ingress disagree.
     - minor
     - None: the lane's ingress has no top input register, and the latency
       section says so.
     - none
   * - V14
     - What an MBIST stop before the memory test keeps is not stated.
     - minor
     - None in this change. The clearing sweep after a test clears every
       context, as before.
     - +test=tap_mbist
   * - V15
     - A URI-bank scrub can take the slot of a request at 14 cycles.
     - minor
     - None: the latency target excludes bank contention, and a scrub access
       is one slot of it (specification, Latency).
     - not run (a scrub window needs the TIME register in a run of its own)
