==========================
Linseyan-HFC specification
==========================

Design
======

Linseyan-HFC is the HTTP flood classifier of a 400 GbE application-layer DDoS
appliance. It sits between the TCP reassembly block and the policy engine. Each
of its four lanes serves one 100 GbE port. A lane takes the port's reassembled
TCP payload, finds the method, URI, Host and User-Agent of each HTTP request,
and counts the request rate of each client. The top counts the request rate of
each URI over all four ports, weighs the client and URI rates into a score, and
returns one verdict per request: pass, challenge, rate-limit or drop. The
policy engine acts on the verdict, and the classifier itself drops no payload.

The block is built in ASAP7 at 1.0 GHz as two levels. The lane partition
(hfc_lane) is hardened once and placed four times, as u_lane0 to u_lane3. The
top (hfc_top) holds the lanes, the shared URI counters, the scorer, the register
file and the test logic.

::

     in_* (lane L)                                   hfc_top
        |
   +----v---------------------- hfc_lane ---+
   | ingress > aligner > parser > hashes    |
   |             ^   context store   |      |
   |             +-------------------+      |
   |                 client counter         |
   |                 request port           |
   +---------------------+--------+---------+
                rq_uri_* |        | rq_cl_*
                         v        |
                     crossbar     |
                         v        v
                    URI banks > scorer > vd_* (lane L)
                                   ^
                   register file --+   (reg_*)

A lane accepts one 128-bit beat per cycle. Payload arrives in segments, and
segments of up to 512 flows (connections) may interleave. The parser keeps the
state of each flow in a context store, and a request may span any number of
beats and segments. When a request's headers end, the lane sends the URI hash
to the top at once, looks up and increments the client's rate, and then sends
the client part of the request (flow, sequence number, client rate and
User-Agent hash). The crossbar routes the URI hash to a URI bank, which returns
the URI's rate after decay and increment. The scorer joins the two parts in
request order, computes the score and places the verdict on the lane's slice of
vd_*.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core clock
     - 1.0 GHz
   * - Lanes
     - 4, one per 100 GbE port
   * - Flows
     - 512 per lane
   * - Payload rate
     - 12.8 bytes per cycle per lane with 64-byte segments (102.4 Gb/s)
   * - Verdict rate
     - one per 4 cycles per lane
   * - Verdict latency
     - at most 14 cycles after the last header byte, without bank contention
   * - Client counters
     - 512 per lane (256 sets of 2 ways)
   * - URI counters
     - 1,024 in 4 banks (URI_BANKS = 4)
   * - SRAM macros
     - 20 (16 in the lanes, 4 in the top)
   * - Size
     - about 216,000 routed cells, about 76,100 of them unique (4 x 46,604
       in the lanes and 29,544 in the top, taps and fillers aside)

The only sizing parameter is URI_BANKS, the number of URI banks. The RTL
accepts 2 or 4, and 4 are built. The choice is explained under `Throughput`_
and `Area and utilization`_.

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Domain
   * - clk
     - 1.0 ns in func and mbist, 10 ns in scan_shift
     - core logic of the lanes and the top
   * - reg_clk
     - 20 ns in func and mbist, 10 ns in scan_shift
     - register port, asynchronous to clk
   * - tck
     - 10 ns
     - test access port, asynchronous to clk and reg_clk

All clocks have 30 ps of setup uncertainty and 8 ps of hold uncertainty in
all modes. Signals that pass between the domains go through two-flop
synchronizers (hfc_sync) or are held stable while a synchronized qualifier
samples them. The crossings are listed under `Register file`_ and
`Test access port`_. Paths between clk and reg_clk, and between clk and tck,
are bounded to 1 ns of data delay without clock latency and are not checked
for hold, because each ends in a synchronizer or in a register that a
synchronized qualifier reads. rst_n, reg_rst_n and trst_n are asynchronous
inputs, bounded in the same way to 1 ns, 8 ns (40% of reg_clk) and 4 ns (40%
of tck).

Modes
-----

The lanes and the top have the same three modes. Each mode fixes its control
inputs by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Mode
     - test_mode
     - scan_en
     - mbist_en
     - Use
   * - func
     - 0
     - 0
     - free
     - service. Both the functional and the BIST paths into the SRAM wrappers
       are timed at 1.0 GHz, as is the switch of mbist_en itself.
   * - scan_shift
     - 1
     - 1
     - free
     - scan shift at 100 MHz on the chains of clk and reg_clk
   * - mbist
     - free
     - 0
     - 1
     - memory test at 1.0 GHz, with the wrappers on their BIST path

At the top, mbist_en is an internal net driven by the MBIST sequencer
(hfc_mbist_ctrl). It reaches each lane through a port of the lane, and each
SRAM wrapper.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - Reset
     - Domain
     - Synchronization
     - Minimum length
     - Clears
   * - rst_n
     - clk
     - two-flop synchronizer in the top, then two register stages to the
       lanes and the top's core logic
     - 8 clk cycles
     - all core flops, the configuration registers, the time base, the
       reg_clk side of the register handshake, and (through the clearing
       sweep) all contexts and counters
   * - reg_rst_n
     - reg_clk
     - two-flop synchronizer in reg_clk
     - 4 reg_clk cycles
     - the register port's reg_clk side of the handshake
   * - trst_n
     - tck
     - none (asynchronous)
     - 10 ns
     - the TAP state machine, its instruction register and its MBIST start
       bit

The scanned flops have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The reset synchronizers and the TAP are kept off the scan
chains and reset asynchronously, which lets trst_n reset the TAP with tck
stopped. rst_n may be asserted asynchronously, and its synchronizer passes the
assertion at once. Its release leaves the synchronizer on the second clk edge
and reaches the lanes and the top's core two edges later. All lanes and the top
leave reset in the same cycle.

A root clock gate is held open while its reset is asserted and while its
clearing sweep runs, by a term taken from the ungated reset pipeline, because a
closed gate would hide the synchronous reset from the flops behind it.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths are derived from the stages that each reset must pass.

rst_n must reach each core flop through the synchronizer and the two register
stages, open the root clock gates, and then give the flops behind them one
clock edge. The synchronizer's output falls as soon as rst_n is asserted. The
first stage follows at the next clk edge, and in_ready at the top's port falls
with it. The lanes' rst_n and the top's core reset follow at the second edge.
The root gates open for the third edge, and the flops behind them take the
reset there. The clk-domain synchronizers of the register request and the TAP
start are cleared asynchronously by the core reset. Holding rst_n for 8 cycles
gives twice the four edges of this path, and the assertion is seen by all flops
even when it misses an edge. rst_n also reaches a synchronizer in reg_clk,
which is asserted at once and released two reg_clk edges after rst_n rises.
While it is asserted, reg_ack is held at 0, the port side of the register
handshake is cleared at the next reg_clk edge, and the request to the core is
withheld. An rst_n of 8 cycles can end before that edge, and the core then
leaves reset while the port still holds its request, which the core never
sees because the withheld request stays 0 until the port has been cleared.
8 clk cycles therefore cover the register handshake as well.

reg_rst_n asserts its synchronizer at once, which also clears the acknowledge
synchronizer. The port's reg_clk flops take the reset at the next edge and
withdraw the request to the core. The core lowers its acknowledge within three
clk cycles, well inside one reg_clk cycle, and the port's reset releases two
reg_clk edges after reg_rst_n rises. Four reg_clk cycles cover these steps
with one cycle of margin.

trst_n clears the TAP's flops asynchronously and needs no tck edge. 10 ns is
one tck period.

What a reset does
~~~~~~~~~~~~~~~~~

A reset acts on its own domain, and the other domains keep their state and
finish the transfers that they can finish. The one exception is that rst_n
also clears the reg_clk side of the register handshake, so that no acknowledge
is given while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect in its own domain
     - Effect on transfers in flight
   * - rst_n
     - The lanes, URI banks, scorer, time base, register file and
       the MBIST sequencer return to their reset state. The configuration
       registers take their reset values. After the release each lane and
       bank clears its SRAMs in a 256-cycle sweep, so all flows restart in
       the idle state with sequence number 0 and all rates are 0.
     - in_ready is 0 while the lane is in reset and during the sweep. Beats
       already accepted, partial requests and verdicts not yet taken on vd_*
       are discarded without a verdict, and vd_valid falls. A register access
       in flight is abandoned. reg_ack falls as rst_n is asserted and stays 0
       until two reg_clk edges after rst_n rises, which is after the core has
       left reset. If reg_req is still high then, the port takes it as a new
       request, which is performed on the reset values. A write that was
       acknowledged, and whose reg_req fell, before the reset is lost and
       must be repeated. A running MBIST stops, and its status is cleared.
       The rest of a segment cut by rst_n is parsed from REQ_START on its
       own flow with sequence number 0, and its client key is the in_src of
       its first beat after the reset. A TAP start bit still set when rst_n
       ends starts a new test.
   * - reg_rst_n
     - The reg_clk side of the handshake returns to idle and reg_ack falls.
       The configuration registers keep their values.
     - An access that the port had captured is performed by the core, and no
       acknowledge is given for it on reg_ack. Traffic on the lanes is not
       affected.
   * - trst_n
     - The TAP goes to Test-Logic-Reset, its instruction register holds
       IDCODE, and its MBIST start bit is cleared.
     - A shift through the TAP is lost. A memory test that the TAP started
       stops, as described under `Memory BIST`_. A test started from the
       register is not affected.

Clearing sweep
~~~~~~~~~~~~~~

After rst_n ends, each lane writes zero to all 256 words of its two context
macros and its two client-counter macros, and each URI bank does the same to
its macro, one word per cycle for 256 cycles. An all-zero context is the idle
state with sequence number 0, and an all-zero counter entry is invalid. in_ready
stays 0 until the sweep is done. The lanes leave reset 4 clk edges after rst_n
rises, so the first beat can be accepted about 260 cycles after that. A beat
that is offered in the first cycle after the reset ends waits on the port
until then. Register accesses are served during the sweep.

Lane
====

Ingress and admission
---------------------

The ingress buffer (hfc_ingress) is a two-entry buffer, which lets in_ready
come from a flop. It takes one beat per cycle and passes it to the aligner on
the internal bt_* stream. After a beat with in_eos it leaves one idle cycle
before the next beat, which keeps two context reads out of consecutive cycles.
A 64-byte segment therefore takes five cycles.

A lane issues at most one request per four cycles, but short requests can end
more often than that. A registered in_ready cannot refuse a beat because of
what the beat contains, so the ingress decides one cycle ahead, from what it
has already accepted, whether it can take any next beat. A token bucket of
depth 2, refilled once every four cycles, is charged one token for each
possible request end of a beat in the cycle after the beat is accepted.
Credits count the requests that have completed and have no rq_done yet. The
ingress keeps these quantities:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Term
     - Meaning
   * - E(b)
     - the possible request ends of beat b. These are the valid byte positions
       i where byte i is LF and byte i-1 is LF, or byte i-1 is CR and byte i-2
       is LF. A beat inside known chunk data (see Requests with a body) has
       none.
   * - history
     - the bytes before the first byte of b. Inside a segment they are the
       last bytes of the previous beat, and a segment with in_new has none. A
       segment without in_new takes the last bytes of its flow's previous
       segment from a 16-entry table, which is filled at each in_eos with
       round-robin replacement. The table is searched for the flow offered in
       each cycle, and the result serves the next cycle if the same flow is
       still offered, which the segment gap allows. A flow that is not in the
       table, or was not offered in the cycle before, is taken to have ended
       with both LF and LF CR.
   * - T
     - tokens. The bucket holds at most 2 and may go below 0. T gains one
       token in each cycle in which a free-running 2-bit phase counter is 3,
       and drops by E of a beat in the cycle after the beat is accepted. The
       sum is then limited to 2, so a refill that meets a spend is kept.
   * - P
     - the sum of E over the beats accepted and not yet retired, that is,
       held in the ingress buffer or handed to the aligner and not yet
       finished by the parser's loop
   * - C
     - requests completed and not yet answered by rq_done
   * - a
     - 1 if a beat is accepted in this cycle and it has a possible end
   * - M
     - 1 if the beat accepted in this cycle carries a framing or chunk mark,
       or opens a segment whose flow was not looked up in the cycle before
       (see Requests with a body below)
   * - U
     - the backlog, the loop cycles still owed for the beats accepted (see
       Requests with a body below)

T', P', C' and U' are the values after the coming edge. They count the cycle's
refill, retirements, completed requests, rq_done and the charge for the beat
accepted in the previous cycle, but not the beat accepted in this cycle. The
flop is loaded with

   in_ready = enable and (occupancy < 2) and (no beat with in_eos accepted)
   and (T' - a >= 0) and (4 - C' - P' - a >= 0)
   and not (a = 1 and the beat accepted in the cycle before had a possible end)
   and not (a = 1 and M = 1) and (U' + v <= U_max)

v is 1 if any beat is accepted in this cycle. enable is 0 while a clearing sweep runs and from a rising mbist_start until the
test has ended and mbist_start has fallen. The last term closes the port for
one cycle after two beats in a row with possible ends, because a third request
ending in consecutive beats would wait two cycles for the client counter. The
beat that arrives while in_ready is 1 is not known when in_ready is set, and it
may overdraw the bucket or the credits by one. The beat's own bytes only select
among three answers computed ahead (no beat, a beat without a possible end, a
beat with one), so the path from in_data and in_flow is a byte compare, a
compare of in_flow with the flow offered in the cycle before, and an OR over
16 positions. The lane's clock gate stays open
while in_ready is 0, so the port reopens after a sweep or a test without
traffic.

No request escapes the count, because every end of headers is among the
possible ends. Lines in REQ_START, bodies, chunk framing and flows missing
from the history table can add possible ends that never complete. Their tokens
are not given back, so such traffic is admitted a little more slowly than its
real request rate, never faster. The rule has three properties:

* Under saturation a lane completes one request per 4 cycles. Each possible
  end costs a token, and over any W cycles at most 3 + W/4 ends are admitted
  (two stored tokens, one overdrawn, and the refills).
* A request does not queue inside the lane behind other requests. The bucket
  is charged when a beat is accepted, so the ends that reach the parser keep
  to the bucket's rate, plus the one overdrawn beat. For requests of 18 bytes
  or more a beat holds at most one end, and after the end of headers the lane
  adds a fixed four cycles (request record, counter read, modify, client
  part). The credits keep the requests in the lane and at the top to four, or
  five with the overdrawn beat, and the request port then holds the URI part
  of the fifth until an rq_done arrives.
* Traffic of requests longer than 52 bytes, without framing headers, costs a
  token only at its ends of headers while its flows are in the history table.
  One flow at 12.8 bytes per cycle is never held, because its ends lie at
  least 53 bytes apart and a refill that meets a spend is kept. Flows share
  the bucket, so interleaved segments that hold two ends each can bring more
  than 3 + W/4 ends in W cycles, and the port then takes them at the bucket's
  rate, since a lane issues at most one request per four cycles. With more
  than 16 flows a segment that opens with LF or CR LF on a flow missing from
  the table adds a possible end that may be false. It costs a token and
  counts in P and in the rule for possible ends in consecutive beats, so the
  port can close for a cycle, for example when the next beat holds a real
  end. The segments run counts such cycles on 17 and 32 flows
  (lf_opening_held_cycles). The requirements' throughput rule allows none,
  so this is an open defect (signoff/pending).

in_ready is reset to 0. At the lane's port it falls at the first edge with the
lane's rst_n low. The top ANDs each lane's in_ready with the stage of its reset
pipeline one cycle ahead of the lane, so at the top's port in_ready is 0 from
the first cycle in which the lane is in reset.

Requests with a body
~~~~~~~~~~~~~~~~~~~~

Some beats cost the parser's loop more than one cycle (see Pipeline and
passes). The end of headers of a request with a Content-Length header ends its
pass, and the next pass starts the body at once. With a Transfer-Encoding header
the pass is followed by two decision cycles. A Content-Length body that ends
inside a beat stops one pass, and each chunk boundary or small chunk inside a
beat stops one pass. A request accepted behind
such beats waits for these cycles in the parser's FIFOs. The ingress therefore
keeps the backlog U, the loop cycles still owed for the beats that it has
accepted, and closes the port while U is above the limit U_max. The port is
otherwise never held for a beat's content, so a chunked upload or a framing
header costs the port only the cycles by which the charges of its beats run
ahead of the loop.

Each accepted beat b is charged an upper bound c(b) of its loop cycles, one
cycle after it is accepted, from the codes kept with the beat:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Beat
     - c(b)
   * - a beat with a possible end, of a request with a length mark and a
       chunked mark
     - 6 + max(1, L')
   * - a beat with a possible end, of a request with only a length mark
     - 2 + max(1, L')
   * - a beat with a possible end, of a request with only a chunked mark
     - 3 + R + S, where R is 1 if bytes follow the first possible end, and S
       is 0 if L' is 1 and the byte after the end is not a 0, else L'
   * - a beat inside known chunk data
     - 1
   * - any other beat of a flow with the chunk mark
     - 1 + L
   * - any other beat
     - 1

L is the number of LFs in the beat and L' the number after its first possible
end. Each pass of the loop that ends before the end of its beat ends at a
framing event, and in a legal chunked body every such event has its own LF in
the beat: the LF of the size line before a chunk's data, the LF of the CR LF
after it, the LF of the last chunk's size line or the LF that ends the
trailer. A beat of a chunked body therefore takes at most 1 + L passes. A beat
that ends the headers of a request with only a length mark takes its pass, the
pass that starts the body and may end it inside the beat, and a pass for the
rest, which only stops again at a further possible end. With both marks the
loop may wait for the field stage, and the beat is charged as if the body
followed four decision cycles. With only a chunked mark the decision takes
two cycles. The pass behind it stops only at a chunk that ends inside the beat,
which needs a second LF, or at a last chunk, whose size line begins with 0. A
beat that holds both marks' framing end is charged the larger of its charges.

A beat with a possible end that is accepted right after a beat with a possible
end, with or without a segment gap between them, is charged one cycle more,
because the loop keeps request records two cycles apart and its pass may wait
for that.

U is the sum of c(b) over the beats accepted and not yet finished by the loop,
less the loop cycles already spent on the oldest of them. The loop keeps a
beat that ends a request's headers at the head of its FIFO until the decision
is made, so the decision cycles count against that beat. Retired beats and
loop cycles reach the ingress one cycle late, so U never counts low.

U alone takes the three cycles in which a beat travels to the loop as hidden by
the beats ahead of it. When the loop has little work before a costly beat, it
instead waits for the beat. A beat with a possible end and M that is accepted
while U is at most 2, and whose charge c turns out above 4, therefore holds the
port closed until c - 5 cycles after the cycle in which its charge is known, on
top of the cycle that M closes. The port is loaded with the earlier rule and
the new term

   in_ready = ... and (U' + v <= U_max)

where v is 1 if a beat is accepted in this cycle, or its charge where the rule
below keeps the port open for a costlier beat, and U_max is 6. A beat with
a possible end and M closes the port for the next cycle (the term not (a = 1
and M = 1)), because its charge is not known in time. This includes the first
beat of a segment whose flow was not looked up in the cycle before. There is
one exception: when the only mark of the beat's flow is the length mark, the
port stays open if U' + 3 <= U_max, with one cycle more for a beat right
behind another possible end. For legal traffic such a beat costs the
loop at most three cycles whatever L' is, because the body's bytes are skipped
by their count and the rest of a 16-byte beat cannot hold a whole legal
request. Its charge of 2 + max(1, L') only keeps U an upper bound for any
stream, so a body with LFs in that beat can hold the port a few cycles
longer, but never lets a request of legal traffic wait longer than U_max
allows. A beat with
a possible end that is accepted while U is above 4 also closes the port for the
next cycle. Requests that end in consecutive beats queue for the client
counter, whose two-cycle spacing already takes the fourth of them to 14
cycles, so a request end behind a backlog must not start such a run.

Marks
   For the current segment the ingress keeps the length mark (a line that
   begins with cont, in any case), the chunked mark (a line that begins with
   tran), how far the current line's first bytes match, and the chunk mark.
   These lines include every header that the parser takes as Content-Length
   or Transfer-Encoding, and such a line starts at least 16 bytes before its
   request's end of headers. The lines are followed from 3-bit byte codes one
   cycle behind the port, and a beat that ends after the first one to three
   bytes of such a line sets nothing; the next beat's first bytes are compared
   with the rest of the name as it is accepted.
Framing end
   The first possible end after a framing mark is the request's end of
   headers. Its beat clears both framing marks and sets the chunk mark if the
   chunked mark was set, because the parser then reads chunks. An end that
   rests on the assumed line ends of a flow missing from the history table (its
   first two bytes) is charged as a framing end but clears no mark. Inside a
   chunked body a framing end never clears the chunk mark, since a chunk's data
   may hold lines that begin like the names.
Chunk end
   The loop reports each flow whose trailer it has finished, and each end of
   headers of a request without a Transfer-Encoding name, and the ingress
   then clears that flow's chunk mark in the current segment and in the
   history table. It drops the report while a beat with a framing end is
   accepted and not yet finished by the loop, because that beat may have set
   the mark for a new body of the same flow. A Transfer-Encoding value other
   than chunked, and a body that turns LOST, leave the chunk mark set until the
   flow's next end of headers without a Transfer-Encoding name, which only
   charges more than the loop needs.
Flows
   At in_eos the marks and the line state are stored with the flow's line
   ends in the history table, and a 512-bit table keeps for every flow whether
   it ended its last segment with a length, chunked or chunk mark. A segment
   with in_new starts with no mark. A continued flow takes its state from the
   history table, or else every mark if the flow's bit is set. A flow whose
   bit is clear may have ended its last segment anywhere in a line, so its
   first beat sets the length mark if its first bytes can be the rest of
   conten after none to three of its letters (conten, onten, nten or ten),
   and the chunked mark likewise for transf. A beat too short to tell counts
   as a match. Every name that the parser takes as Content-Length or
   Transfer-Encoding begins with these six letters, and lines such as TE,
   Connection, Traceparent or Cache-Control cut anywhere do not. The bit is
   read for the flow offered in each cycle and serves the next cycle like the
   history lookup. A flow that was not offered in the cycle before, as when a
   segment's first beat arrives at an idle port, has no lookup ready. Its
   first beat is taken without marks and charged from the lookup made as it
   is accepted, one cycle later than other beats.
Known chunk data
   The loop reports the last beat of each segment with the whole beats of
   chunk data that follow it, which is the count of bytes left in the current
   chunk divided by 16, at most 15. The ingress keeps such a count for one
   flow with the chunk mark, as beats behind the flow's last segment end,
   together with the flow ID and the number of that segment end. Segment ends
   are numbered modulo 16 as they are recorded, and the loop finishes them in
   the same order, so a report replaces the count only when it carries the
   number of the kept flow's last segment end. A report can only raise the
   count, because a beat holds at most 16 bytes. A segment of the kept flow
   without in_new, whose flow was looked up in the cycle before, counts its
   beats against the count. The lookup compares the offered flow with the flow
   that holds the place after that cycle, so a segment end recorded in the
   same cycle, which may give the place to another flow, is taken into
   account. A beat whose position in the segment is below
   the count lies inside known chunk data. At the segment's in_eos its beats
   are taken off the count, and any other segment of the kept flow sets it to
   0. Another flow with the chunk mark takes the place at its in_eos when the
   count is 0, and the place is emptied while enable is 0. Every byte of a
   beat inside known chunk data is data that the loop skips in one pass.

With U_max, a request beat accepted behind any backlog waits at most
U_max - U_0 cycles in the parser's FIFOs, where U_0 is the backlog of traffic
at line rate with no extra passes (see Latency). Traffic without framing
headers or chunked bodies is never charged more than one cycle a beat, so the
three properties above are unchanged for it.

Aligner
-------

The aligner (hfc_aligner) registers each beat that the ingress hands over, with
the bytes at and above its count cleared, in a two-entry FIFO for the parser.
For the first beat of a segment without in_new it issues the context read in
the same cycle. No payload byte is kept in the context. A field that spans a
beat or segment boundary is carried only by its partial hash.

Context store
-------------

The context store (hfc_context) holds the resumable state of 512 flows in two
256x128 macros. Bit 8 of the flow ID selects the macro and bits 7:0 the word.
The parser's loop keeps the context of the flow it is working on in its own
registers, and writes it back only when a segment of another flow starts. A
segment's first beat reads its flow's context, unless in_new is set, in which
case the flow starts at REQ_START with sequence number 0 without a read. The
read data fills one of two slots, kept in arrival order, by edge 2, and the
loop can start the segment at edge 3 without waiting.

Layout
~~~~~~

A context word holds everything that the parser needs to resume a flow. A
flow is never written back in the middle of a beat, nor while its
end-of-headers decision is pending, so no pass offset or decision state is
stored. An all-zero word is REQ_START with sequence number 0, which is what the
clearing sweep writes. The hash fields are meaningful only while a request is
in progress (mode codes 1 to 38 and 64 to 127). In the other modes the parser
starts from the hashes' initial values.

.. list-table:: Context word
   :header-rows: 1
   :widths: 12 36 26 26

   * - Bits
     - Request in progress
     - BODY, CHUNK_DATA
     - CHUNK_SIZE, CHUNK_EXT, CHUNK_SIZE_CR
   * - 127:96
     - URI hash
     - [127:100] bytes left, [99:96] zero
     - [127:100] size so far, [99:96] zero
   * - 95:64
     - Host hash
     - not used
     - not used
   * - 63:48
     - User-Agent hash (16 bits)
     - not used
     - not used
   * - 47:16
     - Content-Length, eight BCD digits, the last digit in [19:16]
     - not used
     - not used
   * - 15:9
     - mode code
     - mode code
     - mode code
   * - 8:4
     - sequence number
     - sequence number
     - sequence number
   * - 3
     - a Content-Length or Transfer-Encoding name was completed in this
       request
     - same
     - same
   * - 2
     - chunked seen
     - same
     - same
   * - 1
     - the last Content-Length was invalid
     - same
     - same
   * - 0
     - zero
     - zero
     - zero

The three 32-bit hashes and a 32-bit Content-Length would not fit with the
state in 128 bits. The User-Agent hash is therefore kept only as the 16-bit
half that the verdict carries, and the Content-Length is kept as eight BCD
digits, which are converted to binary only at the end of headers. A body or
chunk length of up to 28 bits replaces the URI hash while it is skipped,
because no hash is live then.

.. list-table:: Mode codes
   :header-rows: 1
   :widths: 25 75

   * - Code
     - State
   * - 0
     - REQ_START
   * - 1, 2, 3
     - request line: method, URI, version
   * - 4
     - header line start
   * - 5
     - header line holding one CR
   * - 6
     - rest of a header line ignored
   * - 8 + n
     - name n complete, colon expected (n is 0 for Host, 1 for User-Agent, 2
       for Content-Length, 3 for Transfer-Encoding)
   * - 12 + n
     - after the colon of name n, in leading SP and HTAB
   * - 16, 17
     - inside the Host value, inside the User-Agent value
   * - 18
     - Content-Length value, in trailing SP and HTAB
   * - 19
     - Transfer-Encoding value chunked complete, in trailing SP and HTAB
   * - 23 + d
     - Content-Length value, d digits so far (1 to 8)
   * - 31 + j
     - Transfer-Encoding value, j characters of chunked matched (1 to 6)
   * - 40
     - BODY
   * - 41
     - CHUNK_DATA
   * - 42
     - CHUNK_END, CR or LF expected
   * - 43
     - CHUNK_END, LF expected after CR
   * - 44
     - chunk extension after the semicolon
   * - 45
     - chunk size line, LF expected after CR
   * - 48 + d
     - CHUNK_SIZE, d hex digits so far (0 to 7)
   * - 56, 57, 58
     - TRAILER: line start, line holding one CR, rest of line
   * - 60
     - LOST
   * - 64 + 16n + (k - 1)
     - k bytes of name n matched, k below the name's length

Forwarding
~~~~~~~~~~

Each context write is the write-back of a flow that has left the loop. A flow
leaves the loop at the edge where a segment of another flow starts. Its loop
state is staged at that edge, and the write-back is issued at the next edge
with the field-stage registers, which then hold the flow's final state. The
eviction enters a write-back buffer of four entries, which keeps at most one
entry per flow. An eviction of a flow that is still waiting replaces its entry,
so a read never meets two copies. A context read always has its macro, and
each macro writes one waiting entry in every cycle in which it is not read.

The newest copy of a flow is taken from the first of these sources that holds
it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Used when
   * - loop registers
     - the segment belongs to the flow that the loop holds
   * - staging and field-stage registers
     - the flow left the loop at the previous edge, and its eviction is on
       the bus in the cycle the read data returns
   * - write-back buffer
     - an entry of the flow is still waiting
   * - macro
     - all other cases

Segment starts are at least two cycles apart, because the ingress leaves an
idle cycle after each segment, so each macro has a write cycle at least every
second cycle and the buffer drains faster than it fills. No segment start
waits for a write-back. This covers back-to-back segments of one flow and
patterns such as A,B,A and A,B,C,A with one-beat segments, on one macro or on
both.

Parser
------

The parser (hfc_parser) is byte-parallel over the 16 bytes of a beat. It finds
the method, the URI, the Host and User-Agent values and the end of headers
across beat and segment boundaries. It then skips a request body by its
Content-Length or its chunk-size lines, which keeps a keep-alive stream in
step.

Each flow's payload is one byte stream. A segment runs from the beat with
in_sos to the beat with in_eos, both inclusive, and may be a single beat. in_new
on a segment's first beat starts the flow from the idle state (REQ_START, with
sequence number 0), and a partial request of that flow is dropped without a
verdict. A flow not seen since reset also starts at REQ_START with sequence
number 0. A beat without in_sos that finds no flow held in the parser is the
rest of a segment cut by rst_n or by MBIST. It starts its own flow (its in_flow,
with its in_src) at REQ_START with sequence number 0, as a beat with in_sos and
in_new would, and is parsed from its first byte, also where its first bytes end
a body or chunk data of the cut request.

Parsing rules
~~~~~~~~~~~~~

The rules below are stated byte by byte. The parser applies them to a whole
beat in each cycle and gives the same result.

Request line
   In REQ_START, CR and LF are skipped and any other byte, SP included, is the
   first byte of the method. The method is the bytes before the first SP after
   that byte. The URI is the bytes after that SP, up to the next SP, CR or LF,
   which is not part of it. The rest of the line is the version, which is not
   checked. An LF ends the line, and a CR just before an LF belongs to no
   field. A request line with no SP has an empty URI, and with one SP the URI
   runs to the CR or LF.

Header lines
   Each header line ends with an LF, and a CR just before it is dropped. A line
   that is empty (nothing, or a single CR, before its LF) is the end of
   headers.
   The request is complete at that LF, and its verdict is issued for it. In
   other lines, the name is the bytes before the first colon, and a line with
   no colon is ignored. Names are compared with host, user-agent,
   content-length and transfer-encoding without regard to case, and there may
   be no whitespace before the colon. The value is the bytes after the colon,
   without leading SP and HTAB, up to the first CR or LF. Trailing whitespace is
   kept. A CR ends the value even when no LF follows it, and the rest of the
   line up to the LF is ignored, so ``Host: a<CR>b`` gives the Host value
   ``a``.

Field hashes
   The URI hash covers the URI bytes. The Host hash covers the Host value with
   A to Z folded to a to z. The User-Agent hash covers the User-Agent value.
   When a header occurs twice the last occurrence wins, because the hash
   restarts at each occurrence. A missing field hashes as the empty string,
   which gives the hash's initial value.

Content-Length
   The value must be 1 to 8 decimal digits, which may be followed by SP or
   HTAB. Any other value (no digit, another character, 9 or more digits) makes
   the Content-Length invalid. Leading zeros count as digits, so ``00000000``
   is a valid 0 and ``000000001`` is invalid. The last occurrence wins.

Transfer-Encoding
   The value chunked, in any case and optionally followed by SP or HTAB, marks
   the request as chunked. Any other value is ignored, and does not clear an
   earlier chunked.

End of headers
   The verdict is issued, and the next state is chosen in this order: CHUNK_SIZE
   if the request is chunked, LOST if its Content-Length is invalid, BODY if its
   Content-Length is above 0, and REQ_START otherwise. The request's hashes,
   Content-Length and chunked mark are cleared for the next request, and the
   flow's sequence number is incremented modulo 32.

Body
   BODY skips exactly Content-Length bytes and returns to REQ_START.

Chunked body
   CHUNK_SIZE takes a line of 1 to 7 hex digits, optionally followed by a
   semicolon and any bytes (CR included), and then an LF. A CR right after the
   digits must be followed by the LF. Any other line (no digit, 8 or more
   digits, another byte such as SP between the digits and the semicolon, CR or
   LF) leads to LOST. A size of 0 leads to TRAILER. Any other size leads
   to CHUNK_DATA, which skips that many bytes and then goes to CHUNK_END.
   CHUNK_END takes exactly CR LF or a lone LF and returns to CHUNK_SIZE. Any
   other byte leads to LOST. TRAILER ignores lines up to an empty line and then
   returns to REQ_START.

Lost stream
   In LOST all bytes are ignored until a segment with in_new.

Client key
   The verdict's client key is the in_src of the segment in which the
   end-of-headers byte arrived. For the rest of a segment cut by rst_n or
   MBIST it is the in_src of the rest's first beat.

Legal requests
~~~~~~~~~~~~~~

A legal request, for the throughput figures and the virus load, is a request
line with a method, a URI of at least one byte and an HTTP version, followed by
any header lines and the empty line that ends the headers, with each line
ended by CR LF. The shortest is ``GET / HTTP/1.1`` followed by two CR LF pairs,
which is 18 bytes.

Pipeline and passes
~~~~~~~~~~~~~~~~~~~

The parser is a pipeline of three stages behind the aligner. The class stage
(hfc_parser_classes) types each byte and each line of the beat that ends at
an LF, and holds two classified beats. The loop stage (hfc_parser_loop) runs
one pass over the current beat in each cycle, from a start offset to the end of
the beat, and carries the line structure from beat to beat. The field stage
(hfc_parser_fields, with hfc_parser_names) finds the field bytes, forms the
Content-Length and Transfer-Encoding values, runs the hashes and issues the
request record.

A pass does not walk the bytes in order. A line is in one of two phases. In the
request-start phase CR and LF are skipped, and a line with any other byte
becomes the request line. In the header phase an empty line is an end of
headers, and the request-start phase follows it. The loop decides only the
phase in which the first line of the pass starts, and scans the phase across
the LFs with a parallel prefix. The field stage receives the phase after each
LF and places the field bytes from the same phases. The two stages thus agree
without sharing logic. This is the one loop that must close in a cycle, and
it is a shallow function of the class stage's per-beat summary.

At an end of headers the loop assumes that no body follows and goes on into the
next request in the same pass. A pass ends early, right after the LF that ends
the headers or the framing event, in three cases only:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Next pass
   * - a Content-Length or Transfer-Encoding name was completed (its colon
       seen) in the request before its end of headers
     - a body, LOST or request-start pass from the next byte, or with a
       Transfer-Encoding name two decision cycles and then a chunk, body,
       LOST or request-start pass
   * - a second end of headers would fall in the same pass
     - the rest of the beat, from the next byte
   * - a body or chunk framing event (body end, a chunk's data end or data
       start when the data ends inside the beat, the last chunk's size line,
       trailer end), as detailed below
     - the rest of the beat, from the next byte

The loop follows the Content-Length value itself (hfc_parser_length), beside
the pass and by the same rules as the field stage. A whole name can start only
at the first two bytes of a beat, where the loop already looks for it, and a
name carried from the previous beat ends at a colon 14 bytes less its carried
count into the beat. The value's BCD digits, its validity and how far its line
has got are kept with the flow, so the pass that finds the end of headers also
knows the request's value, and selects LOST, BODY or REQUEST_START by the
end-of-headers rule with no decision cycle. The pass that starts the body
converts the eight BCD digits to binary for the remaining count, and reads only
the last two digits to find a body end in its beat. The field stage takes the
value's line state from the loop for the context, so the two never differ.

A request with a Transfer-Encoding name waits for the field stage, which alone
reads the chunked value. The decision then waits one loop cycle for the field
stage to finish and selects the next state in a second. The beat that ends the
headers stays at the head of the class stage until that decision cycle, even
when the end of headers is its last byte, so that the ingress counts the
decision against it. The remaining body or chunk length (28 bits) and the chunk
size, gathered from its hex digits as they arrive, are held in the loop.

A chunk boundary takes one pass, and a chunk's data is entered in the pass
that ends its size line. A pass that takes a beat whole in BODY or CHUNK_DATA,
with a remaining length that ends inside the segment's next beat, starts that
beat's pass behind the body's or the data's end (in REQUEST_START or CHUNK_END),
so the end costs no pass of its own. If that beat turns out to be no longer than
the remaining length, it is taken whole as body or data. A segment's last beat
keeps the stop, because the flow's next segment may be short, and the segment
gap absorbs its cycle.

* A pass that starts in CHUNK_END or CHUNK_END_LF takes the CR LF, the next
  size line and the start of the next chunk's data.
* A pass that ends a size line (CHUNK_SIZE, CHUNK_EXT or CHUNK_SIZE_CR) goes on
  into the chunk's data. It ends the beat if the data reaches the beat's end,
  or ends one or two bytes before it with a CR, an LF or a CR LF after it.
  Otherwise it stops at the data's first byte.
* A pass in CHUNK_DATA stops at the data's end, unless that is the beat's end
  or only a CR, an LF or a CR LF follows in the beat, or the data started in
  an earlier beat of the segment (see above).

Each pass therefore meets at most one size line and one data end, which keeps
the loop's depth within a cycle: the size line is read from the class stage's
tables at an offset of one or two bytes from the pass's registered start. A
pass that ends early ends at a known offset and the loop never loses its place.

.. list-table:: Cost in loop cycles
   :header-rows: 1
   :widths: 45 55

   * - Traffic
     - Loop cycles
   * - header-only, at most one end of headers per beat
     - one per beat
   * - a request with a Content-Length header and no Transfer-Encoding
     - one per beat, plus one if bytes follow the end of headers in its beat,
       plus one if the body ends inside the beat of its headers or inside a
       segment's first beat
   * - a request with Transfer-Encoding
     - one per beat, plus one if bytes follow the end of headers in its beat,
       plus two decision cycles, plus one if a Content-Length body ends inside
       the beat of its headers or inside a segment's first beat
   * - body bytes
     - one per beat of at most 16 bytes
   * - a chunk boundary (data end, CR LF, size line) inside a beat
     - none if the data started in an earlier beat of the segment, else one
   * - a chunk whose data starts and ends inside one beat
     - two more
   * - the last chunk (size 0) and trailer
     - one pass ending at the size line, then one pass ending at the empty line

A run of one-byte chunks therefore costs about two cycles a chunk, and large
chunks cost nothing at their boundaries inside a segment. Requests of 18 bytes or more hold at
most one end of headers in a 16-byte beat, so header-only traffic of such
requests runs at one beat per cycle with the request ends anywhere in the
beat. req_valid pulses are at least two cycles apart, and a pass that would
complete a request in the cycle right after another one waits one cycle.
Requests shorter than about 32 bytes can end in consecutive beats and then see
that cycle.

Field hashes
------------

The field hashers (hfc_field_hash) are linear hashes built from XOR trees. Each
absorbs up to two runs of bytes in a beat, 0 to 16 bytes in all, so a field
can end and the next occurrence start in the same beat. Host bytes are folded
to lower case before they enter the hash.

The 32-bit hash used for the URI and the Host starts at h = 0x2B7E1516 and takes
each byte b as h = rotl32(h, 5) XOR E32(b). E32(b) is the XOR of K32[j] over the
set bits j of b, with these constants:

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - K32[j]
     - 9E3779B9
     - 7F4A7C15
     - F39CC060
     - 5D2D1E2F
     - C2B2AE35
     - 27D4EB2F
     - 165667B1
     - D3A2646C
   * - K16[j]
     - 8F1B
     - 3C6E
     - D2A5
     - 5B97
     - E4C3
     - 1F2D
     - A659
     - 74B1

The 16-bit User-Agent hash starts at u = 0x6A09 and takes each byte as
u = rotl16(u, 3) XOR E16(b), with E16 formed from K16 in the same way. The
requirements ask for a 32-bit User-Agent hash. It is defined as two independent
16-bit halves, and only the half that the verdict carries is computed and
stored.

Because the hashes are linear, absorbing m bytes b(0) to b(m-1) in one beat is

   h' = rotl(h, 5m mod 32) XOR (XOR over j of rotl(E(b(j)), 5(m-1-j) mod 32))

which is one fixed XOR tree over the masked bytes at their beat positions,
followed by one variable rotation. The 16-bit hash has the same form with
rotations by 3.

.. list-table:: Check values
   :header-rows: 1

   * - Field
     - Input
     - Hash
   * - any 32-bit field
     - empty
     - 0x2B7E1516
   * - URI
     - ``/``
     - 0x07DA9209
   * - URI
     - ``/index.html``
     - 0xB0F51277
   * - Host
     - ``example.com`` or ``EXAMPLE.com``
     - 0xDD9B7E8D
   * - User-Agent
     - empty
     - 0x6A09
   * - User-Agent
     - ``curl/8.0``
     - 0xF8C6

Client counter
--------------

The client counter (hfc_client_counter) counts requests per client and Host.
It is a two-way set-associative table of 256 sets, with one way in each of two
256x64 macros that are read together. Both ways are read at the edge after the
request arrives, and the chosen way is written three edges later. Reads and
writes take alternate slots and never meet on the single-port macros. A
read may not fall on a write edge or directly after another read, so a request
waits one cycle only when it arrives exactly three cycles after the previous
one. An access that reads while the previous one's write is pending takes the
written entry instead of the stale read data. The table thus starts one
request every two cycles, against a need of one every four.

The key and the entry are formed as follows:

* key = src XOR rotl32(host_hash, 16)
* set = key[7:0] XOR key[15:8]
* tag = key[31:9] (23 bits)

.. list-table:: Client counter entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 63
     - valid
     - the entry holds a client
   * - 62:40
     - tag
     - key[31:9]
   * - 39:24
     - count
     - decayed request count, saturating at 0xFFFF
   * - 23:0
     - ts
     - time of the last write, tm_time[23:0]

A valid entry whose decayed count is 0 is treated as an invalid one. It never
hits, so the scrub, which turns such entries into invalid ones, changes no rate.
On a hit the matching way is updated. On a miss the victim is the first way,
starting with way 0, that is invalid or has decayed to 0, or else the way whose
decayed count is smaller (way 0 on a tie), and the new count is 1. The client
rate sent with the request is the count after the increment.

Note that the set and tag cannot tell a key from the same key XOR 0x101, so
those two clients share one counter.

Decay
~~~~~

Counters decay by a shift on access, with a half-life of 2^H cycles. H is set
separately for clients and for URIs through the HALF_LIFE register and lies
between 8 and 35. Let k = H - 8. Time is counted in units U of 256 cycles, by
the time base of the top (see `Time base`_), which the lanes read on tm_time.

An entry stores ts, the low 24 bits of tm_time at its last write. An access at
time now (the 32-bit tm_time) computes:

* elapsed = (now[23:0] - ts) mod 2^24
* then = (now - elapsed) mod 2^32
* d = ((now >> k) - (then >> k)) mod 2^(32 - k)
* shift = min(d, 16)
* count' = min((count >> shift) + n, 0xFFFF)

n is 1 for a client. For a URI it is the number of requests joined in one
access. The entry's ts becomes now[23:0].

d is the number of epoch boundaries, each 2^k units long, that lie between the
last write and the access. Time shorter than a half-life is therefore carried
to the next access and not dropped. A key that is accessed every half
half-life alternates between 3 and 4 after starting high, and between 2 and 3
from a cold start, against 3.41 for exact exponential decay. A shift by the raw
elapsed time would let it grow without bound.

Timestamps in a fixed unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

ts is kept in the fixed unit U and never in epochs of the current H. A write to
HALF_LIFE therefore leaves the stored counts and timestamps valid. The next
access to an entry decays it with the new H over the whole time since its last
write, so a rate is neither lost nor doubled when H changes.

Epoch wrap
~~~~~~~~~~

tm_time is 32 bits of U and wraps every 2^40 cycles (about 18.3 minutes), and
ts wraps every 2^32 cycles. Both differences are taken modulo their width.
elapsed is exact while the entry is younger than 2^32 cycles, which the scrub
below guarantees. The epoch difference d is taken modulo 2^(32 - k), which is
exact across the wrap of tm_time because 2^40 is a multiple of each epoch
length 2^(8 + k).

Background scrub
~~~~~~~~~~~~~~~~

Every table, client or URI, visits each entry at least once every 2^24 +
2^14 cycles. A scrub access applies the same decay with n = 0, writes the
decayed count with ts = now[23:0], and clears valid when that count is 0. With
the rule that a count of 0 never hits, a scrub changes no count that a later
access returns, as long as the half-life is the same at both. Epoch counts
telescope only under one H. An entry scrubbed before a write to HALF_LIFE
decays at the old H up to the scrub and at the new H from there, while an
entry that was not scrubbed decays at the new H over the whole time since its
last write.

A scrub pass of 256 accesses starts whenever tm_time[15:0] becomes 0, which is
every 2^24 cycles or after a write to TIME, and no pass or sweep is running.
The 0 that rst_n sets starts no pass. A gated unit opens its clock gate for
it. The URI bank takes any slot in which no lane is granted, and when none
comes for 63 cycles it reports itself unavailable for one slot and takes that.
A pass therefore lasts between 512 and 16,384 cycles. A client counter with no
request coming takes a pass access every other cycle, so its pass lasts 512
cycles on an idle lane. The client counter also scrubs one set in the
background while the lane is awake. Once 64 cycles have passed since its last
scrub access, it takes the first free read slot, which delays at most one
request by one cycle. If none comes within 127 cycles, it holds new requests
for one slot.

No stored ts is therefore older than about 2^24 + 2^14 cycles, far inside the
2^32-cycle range of its 24 bits.

Request port
------------

The request port (hfc_lane_request) sends each completed request to the top in
two parts, both from flops at the lane's edge. The URI part (rq_uri_valid,
rq_uri_hash) is a valid/ready transfer that is held until the top takes it. The
client part (rq_cl_valid with flow, sequence number, User-Agent hash and client
rate) is a one-cycle pulse that the top never refuses. The URI part is offered
at the edge after the request record, and the client part two edges after the
client counter's read, so normally two cycles after the URI part. A client
part is sent only after its URI part has been taken. Both parts of a request
carry the same order, and the top pairs the n-th URI part with the n-th client
part.

The request port offers a URI part only while fewer than four of the lane's
URI parts are taken and not yet answered, so the top holds at most four
requests of a lane, and it sizes its queues for four. The top returns one
rq_done pulse for each of the lane's verdicts taken on vd_*, which frees one
credit. The parser stops while the port's queues are full.

Top
===

Lane wiring
-----------

Ingress runs from the top's ports to the lanes with no top register. Lane L
takes slice L of each in_* port. The reset reaches the lanes from the top's
reset pipeline.

Time base
---------

The time base (hfc_time) is a 40-bit free-running cycle counter on the
ungated clock, cleared by rst_n. Bits 39:8 go to the lanes on tm_time and to
the URI banks. It runs ahead of all clock gates, so time passes while a lane
or bank is idle and gated.

The TIME register reads tm_time, and a write loads bits 39:8 with the written
value at the edge at which the core performs the access. Bits 7:0 run on, so
the unit in which the write lands ends at its usual cycle. The preset is a test
feature. It lets a testbench reach a scrub window (tm_time[15:0] = 0) or the
wrap of tm_time without waiting 2^24 or 2^40 cycles. Every stored timestamp
keeps its value, so the next access or scrub decays an entry over the jump by
the rules of `Decay`_ and `Epoch wrap`_, as if that time had passed. Because
elapsed is taken modulo 2^24, a jump back or a jump of 2^24 units or more
makes a stamp look younger or older than it is, so leave TIME alone in
service.

Crossbar
--------

The crossbar (hfc_xbar) connects the four lanes' URI parts to URI_BANKS banks.
It has a two-entry buffer for each lane. rq_uri_ready therefore comes from a
flop, and a lane's request is accepted without waiting for arbitration.
rq_uri_ready is 1 when the buffer will hold fewer than two requests after the
cycle's push and pop. It is 0 in the cycle after reset ends and while both
entries are full.

Arbitration looks only at the head of each lane's buffer. The requesters of a
bank are the lanes whose head maps to it (uri_hash[1:0] at 4 banks,
uri_hash[0] at 2). If the bank is available, the first requester at or after
the bank's round-robin pointer wins. Each requester whose head has the same
uri_hash[31:2] (the same bank, index and tag) is granted with it, and all
granted heads leave their buffers at the same edge. The pointer then moves to
the lane after the last lane granted, counted from the pointer. Requests for
the same bank with a different index or tag are not joined. Grant and select
take one cycle, and the bank reads its SRAM at the end of it. A lane's
requests are granted in the order they were taken, and each is answered
exactly once, two edges after its read. The counts thus return to the scorer in
request order.

URI banks
---------

Each URI bank (hfc_uri_bank) holds one 256x64 macro, direct-mapped by the URI
hash. The RTL accepts URI_BANKS = 2 or 4. At 8 banks each bank would hold one
128x64 macro, which needs a wrapper of its own, and that configuration is not
built. At 2 banks hash bit 1 takes no part in the address, and two URIs that
differ only in that bit share an entry.

.. list-table:: URI bank addressing
   :header-rows: 1

   * - URI_BANKS
     - Bank
     - Index
     - Tag
     - Entries per bank
   * - 2
     - uri_hash[0]
     - uri_hash[9:2]
     - uri_hash[31:10]
     - 256
   * - 4
     - uri_hash[1:0]
     - uri_hash[9:2]
     - uri_hash[31:10]
     - 256
   * - 8 (not built)
     - uri_hash[2:0]
     - uri_hash[9:3]
     - uri_hash[31:10]
     - 128

.. list-table:: URI bank entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 63
     - valid
     - the entry holds a URI
   * - 62:41
     - tag
     - uri_hash[31:10]
   * - 40
     - reserved
     - 0
   * - 39:24
     - count
     - decayed request count, saturating at 0xFFFF
   * - 23:0
     - ts
     - time of the last write, tm_time[23:0]

A grant or scrub access reads its word at one edge, and decay, tag check,
increment and write complete at the next. Each bank keeps its four most
recently used words in flops, each with its index, so a cached word is the
current copy of that SRAM word. An access hits when its index matches a
cached slot, whatever the tag, and then takes the word from the slot instead
of the SRAM. The lookup is made in the grant cycle against the index of the
grant (or of the scrub address when no lane is granted).

.. list-table::
   :header-rows: 1

   * - Access
     - Source of the word
     - Write
     - Bank available in the next cycle
   * - hit
     - the slot
     - the slot is rewritten
     - yes
   * - miss
     - the SRAM, read at the read edge
     - the word enters the least recently used slot, and the word it replaces
       is written to the SRAM at the same edge
     - no

A bank therefore takes one grant per cycle while its lanes hit, and one every
two cycles on misses. Because a miss always leaves the next cycle free, the
SRAM port never has a read and a write-back in one cycle, and no write-back
buffer or forwarding is needed. Replacement is least recently used, by a
2-bit age per slot. A lane access makes its slot the youngest, and a scrub
changes no age. A scrub of a cached index works on the slot, and a scrub miss
fills the least recently used slot, which stays the least recently used. The
clearing sweep, a reset and the end of MBIST empty every slot. Every count a
bank returns is the one that the same bank without the cache would return, in
any order of requests. The time and half-life of an access are tm_time and
H_uri as they stand in the grant cycle. The decay rule is the client counter's
(see `Decay`_).

A hit is a valid entry with the same tag. The base is the decayed count on a
hit and 0 otherwise, so a miss replaces the entry. With n lanes joined, the
write stores min(base + n, 0xFFFF), and the lane ranked r (0 for the winner,
then in round-robin order from the pointer) gets min(base + r + 1, 0xFFFF).

Scorer
------

The scorer (hfc_scorer) joins each lane's client part with its URI rate in
request order and computes

   score = min(w_client x client_rate + w_uri x uri_rate, 0xFFFF)

with 8-bit unsigned weights. The action is drop (3) if the score is at least
T_DROP, else rate-limit (2) if it is at least T_LIMIT, else challenge (1) if it
is at least T_CHALLENGE, else pass (0).

The scorer keeps three queues of four entries for each lane: client parts, URI
counts and verdicts. The verdict queue is a head register that drives vd_data
and vd_valid, with three entries behind it. When both the client queue and the
URI queue of a lane hold an entry, their heads are joined and leave at the next
edge, and each lane's verdicts leave in request order. The credit limit of four
requests per lane keeps the queues from overflowing, so the scorer never stalls
a lane. The weights are read at the edge that registers the products, and the
thresholds one edge later, when the verdict is registered.

Register file
-------------

The register file (hfc_regs) holds the weights, thresholds and half-lives in
the clk domain, behind a four-phase handshake from reg_clk. A write below 8 to
a half-life is stored as 8, and above 35 as 35. The client half-life reaches
every lane on cfg_half_life. A write to TIME presets the time base at the edge
of the access, and a read of TIME returns tm_time at that edge.

The port side samples reg_req in reg_clk and, when it rises, captures reg_we,
reg_addr and reg_wdata in reg_clk flops that hold still until the transfer
ends. The request crosses to clk through a synchronizer. The core performs the
access once, at the clk edge after it sees the request, holds the read data in
clk flops and raises its acknowledge, which crosses back through a
synchronizer. The captured address and data, and the held read data, are
qualified crossings. Each is stable for at least two cycles of the receiving
clock before the synchronized request or acknowledge lets it be read. reg_ack
and reg_rdata come from reg_clk flops. The handshake is given in the interface
document.

Test access port
----------------

The TAP (hfc_tap) is an IEEE 1149.1 state machine on tck with a 4-bit
instruction register, which holds IDCODE after reset. Its instructions are
BYPASS, IDCODE, MBIST_START and MBIST_STATUS, with the codes and data
registers listed in the interface document.

The start bit is a tck flop that Update-DR sets only while test_mode is 1, and
Test-Logic-Reset or trst_n clears it. It reaches clk through a
synchronizer. Busy, done and the fail bits reach tck together as one 22-bit
word. The TAP toggles a request, which reaches clk through a synchronizer. At
the request the sequencer copies the three fields into a clk register and
returns the toggle as its acknowledge, which reaches tck through a
synchronizer. The TAP takes the word into a tck register when the acknowledge
arrives and toggles the request at the same edge. The clk register holds still
from the copy until the next request arrives, so Capture-DR always reads busy,
done and fail of one clk cycle, at most four tck cycles old.

Memory BIST
-----------

The MBIST sequencer (hfc_mbist_ctrl) starts the engines of the four lanes
(hfc_mbist) and the engine of the URI banks (hfc_bank_mbist), and gathers their
20 pass/fail bits. The test starts on a rising start request, which is the
start bit of MBIST_CONTROL or the TAP's start bit, and only the TAP's start
bit needs test_mode high. The start request is the OR of the two bits, and a
test ends, and traffic resumes, only when both are clear. rst_n clears the register's bit and trst_n the TAP's,
so no power-up state can start a test in service.

The test runs in these steps:

#. The sequencer raises mbist_start to all lanes. Each lane drops in_ready,
   finishes the beats and requests that it holds through the functional SRAM
   ports, and offers their URI parts no later than 32 cycles after
   mbist_start rises, except a part that waits for a credit.
#. 64 cycles after mbist_start, the sequencer raises mbist_en. Each SRAM
   wrapper takes its BIST path, and the engines run March C- on their macros
   at 1.0 GHz. The bank engine tests all banks at once in 2,560 cycles. The
   last elements write and read zeros, which leaves all macros clear.
#. When all lanes' mbist_done and the bank engine are done, MBIST_STATUS
   shows done with the 20 fail bits, and busy falls. A fail bit is set by any
   read that differs from the expected all-zeros or all-ones word. done and
   the fail bits hold until the next start.
#. mbist_en stays high until the start request falls. Traffic resumes only
   after you clear the start bit that began the test, and the other one if it
   is set. mbist_start and mbist_en then fall, and each bank sweeps its SRAM
   (256 cycles). A bank's sweep that still runs when the next test raises
   mbist_en ends there, and that test's end starts a new one.

All flow contexts and counts are lost, and each flow restarts at REQ_START with
sequence number 0. The rest of a segment cut by the test is parsed from
REQ_START on its own flow, as described under Parser. A test whose start
request falls before done (the start bit cleared, trst_n, or test_mode low
during a TAP test) stops at once, and done does not rise. Each lane that has
begun its March, and each bank once mbist_en has risen, then clears its macros
with a 256-cycle sweep. A stop before mbist_en rises leaves the banks as they
are, and traffic resumes at once.

A lane's engine begins its March in the first cycle in which mbist_en is high
and the lane has no functional SRAM access left: no beat in its ingress buffer
or aligner, no request in the parser or the client counter, no context
write-back waiting and no clearing sweep. A test started within 256 cycles of
the end of rst_n therefore begins the lanes' Marches when the sweep after the
reset has ended. A stop before a lane has begun its March leaves that lane's
macros as they are, the lane does not sweep again, and its in_ready rises when
its own sweep after the reset ends, as without the test. The lane's functional
ports stay off its macros until the cycle after the wrappers have left the BIST
path.

A request whose verdict waits on vd_*, or whose URI part waits for a credit or
for its count, does not delay the March, so the test ends with done however
long vd_ready stays low. A URI part that the crossbar grants before mbist_en
rises is counted before the test. A part offered later, such as that of a
request whose credit frees only after mbist_en has risen, waits in the
crossbar until the test has ended and its bank has swept the macro, and is
then counted in the cleared bank. The client rate of such a request is the one
counted before the test, and its verdict follows after the start request has
fallen.

Verdict
=======

A verdict is 48 bits, one on each lane's slice of vd_data.

.. include:: verdict_layout.inc

Register map
============

reg_addr is a word address. Unlisted addresses read 0 and ignore writes.

.. include:: register_map.inc

Latency
=======

Latency is counted in cycles, with no bank contention and vd_ready high. The
cycle in which the beat that holds a request's last header byte is accepted is
cycle 0, and edge 0 ends it. A register loaded at edge n shows its value in
cycle n + 1, and the latency is the first cycle in which vd_valid is 1 for the
request. The target is 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Lane
     - Top
   * - 0
     - ingress buffer
     -
   * - 1
     - aligner FIFO, context read issued
     -
   * - 2
     - classified beat, context slot filled
     -
   * - 3
     - parser loop (end of headers found)
     -
   * - 4
     - field stage with the final hashes and the request record
     -
   * - 5
     - URI part at the lane's port, client counter read
     -
   * - 6
     -
     - crossbar input buffer
   * - 7
     - client part at the lane's port
     - grant registered, URI bank read
   * - 8
     - client count written
     - URI bank write, client part in the scorer's queue
   * - 9
     -
     - URI count in the scorer's queue
   * - 10
     -
     - products registered
   * - 11
     -
     - verdict register, vd_valid rises

vd_valid rises in cycle 12, so the latency is 12 cycles. This holds also when
the beat that ends the request opens a segment whose context must be read,
because the read issued at edge 1 fills a slot by edge 2. The latency is 13
when the request would complete in the cycle after another request, because
request records are at least two cycles apart. The URI part leaves the lane as
soon as the hashes are final, two cycles ahead of the client part, and the
crossbar and bank work while the client counter does. A client counter read
that falls on a write slot waits one cycle, which moves the client part to
edge 9, still no later than the URI count.

The admission rule keeps requests from queueing in the lane behind other
requests. The remaining cycle of the 14 covers a top input register on
ingress, if placement needs one on the spine.

The count grows in three cases. Each cycle that a request waits in the
crossbar for its bank adds one, which the limit excludes as bank contention. A
scrub access of the client counter or of a URI bank can take the slot that a
request would have used, which delays that request by one slot. Each cycle
that the request's beat waits in the parser's FIFOs, behind a pass that
stopped early or a decision, also adds one.

The backlog U of the admission rule bounds that wait (see Requests with a
body). A beat accepted in cycle 0 has its pass at edge 3. In a cycle in which
the port takes a beat each cycle and no beat costs more than one pass, U' + v
is 4: the beats accepted in the three cycles before, which the ingress still
counts, and the beat in flight. With U_max = 6 a request beat is admitted
behind at most two loop cycles that its own pipeline does not hide, and the
charges are upper bounds for legal traffic. One cost is not charged: a
Content-Length body that ends inside the first beat of the flow's next
segment stops that beat's pass, which the idle cycle before that segment
absorbs. Requests that end in consecutive beats wait for the client counter,
which takes one request per two cycles, so the fourth of four such requests
takes 14 cycles with no backlog. A request end accepted while U is above 4
therefore closes the port for a cycle, which keeps such runs from starting
behind a backlog. The lane's ingress has no top input register, so the 14
cycles leave two cycles for these waits.

The latency run (test=latency) measures single requests, back-to-back
shortest requests on one flow and on interleaved flows, and a POST followed
on its flow by the shortest GET. The POST's body has 1, 6 or 16 bytes by
Content-Length, or is chunked as one chunk of 2 bytes or chunks of 1 and 3
bytes, each followed by the last chunk. Each body ends once at every byte of a
beat. Phase 6 sends a POST with 24 one-byte chunks in 32-byte segments, and
the shortest GET of another flow after each segment. Phase 7 does the same
with 24 chunks of 20 to 70 bytes. Phase 8 sends each body of phases 4 and 5
with its end of headers at every byte of a beat, followed at once by another
flow's shortest GET. Phases 9 to 15 hold the cases of the third design review
(doc/design_review.rst, T2 to T9): a burst of four request ends behind a
Content-Length body, bodies that end at bytes 0 to 3 of a later beat, chunk
data with an LF or an empty line in it, a flow that leaves the history inside
a framing line, framing names and lines split over back-to-back segments,
headers that end in the first beat at an idle port, and a Content-Type header
without a body. The run ends with a Content-Length and a chunked body whose
headers end in the first beat of a segment at an idle port. Phases 16 to 20
hold the cases of the fourth design review (V1, V2, V3, V6 and V7). Phases 17
and 18 led to the hold behind a costly beat at a nearly idle loop and to the
charge of a request end right behind another one (Requests with a body). Phase
18 went from 16 cycles to 14. Phase 17 still takes 15 cycles: its first POST's
body ends in the first beat of a continued segment, whose pass stops uncharged
there, and charging every such beat a cycle more cost the POST flood among
eight flows 5% of line rate and the chunked upload its bar (runs/20). The run
fails when a phase other than 17 exceeds 14 cycles. The sign-off's goal on
verdict_latency_cycles, the largest over all phases, holds phase 17, and
signoff/pending lists its miss.

After its phases the run hands the known chunk data from one chunked flow to
another at a segment end, on lane 3 in eight rounds, each followed at once by
eight to fifteen shortest requests of the first flow. It fails when one of
their verdicts takes more than 14 cycles.

.. list-table:: Largest latency of each phase over the four lanes (test=latency, U_max = 6, commit 0e41cc0)
   :header-rows: 1
   :widths: 60 20

   * - Phase
     - Cycles
   * - 1, single requests
     - 12
   * - 2, back-to-back shortest requests on one flow
     - 14
   * - 3, the same on interleaved flows
     - 12
   * - 4, Content-Length bodies, GET on the POST's flow
     - 13
   * - 5, chunked bodies, GET on the POST's flow
     - 13
   * - 6, 24 one-byte chunks, another flow's GET after each segment
     - 13
   * - 7, 24 chunks of 20 to 70 bytes, the same
     - 12
   * - 8, each body at every alignment, another flow's GET behind it
     - 12
   * - 9, four request ends behind a Content-Length body
     - 13
   * - 10, bodies that end early in a later beat, four GETs behind
     - 14
   * - 11, chunk data with an LF or an empty line
     - 14
   * - 12, a flow that leaves the history inside a Content-Length line
     - 12
   * - 13, framing names and lines over back-to-back segments
     - 14
   * - 14, headers that end in the first beat at an idle port
     - 13
   * - 15, a Content-Type header without a body
     - 12
   * - 16, a body that ends in a continued segment's first beat, behind another
       flow's backlog
     - 14
   * - 17, a length-only end of headers behind another flow's POST and GET
     - 15
   * - 18, a first beat with no lookup ready, at an idle port and in a gap
     - 14
   * - 19, a Content-Length name before a write-back, then the end of headers
     - 14
   * - 20, framing names split over back-to-back segments behind a backlog
     - 14
   * - 21, a chunked upload whose segment end the loop reports after the
       next one is recorded, shortest GETs behind it
     - 13
   * - headers ending at an idle port
     - 13

Throughput
==========

Payload rate
------------

A lane takes one 16-byte beat per cycle and loses one cycle at each segment
boundary. A 64-byte segment takes four beats and one idle cycle, so a lane
takes 64 bytes in 5 cycles, which is 12.8 bytes per cycle. 100 Gb/s is 12.5
bytes per ns, so the lane needs 12.5 / 12.8 x 1 GHz = 977 MHz, and 1.0 GHz
gives 102.4 Gb/s.

Verdict rate
------------

A lane issues at most one verdict per 4 cycles. At 12.8 bytes per cycle, 4
cycles carry 51.2 bytes, so a stream of requests longer than 52 bytes never
reaches the verdict limit at line rate. Shorter requests are held to one per 4
cycles by the admission rule, so a stream of 18-byte requests runs at 4.5
bytes per cycle.

Ingress loads
-------------

Headers, flow counts and bodies must not slow a lane below its line rate, a
beat per cycle and one lost cycle per segment boundary. After its own vectors
the workload run (test=workload) resets the core and sends five loads from
tests/cases/ingress, one phase each. Each lane must take at least 0.995 of its
line rate over phases 1 to 5, counted from the first offer to the last
acceptance. The workload run holds phases 1, 2, 3, 5 and 8 to it, and the
sign-off's goal on chunked_upload_line_share holds phase 4.

Plain requests are GETs and HEADs with Host and User-Agent headers, and with
an Accept header in half of them. The last request of a flow's stream is
lengthened by an X-Pad header where that fills its last segment. URIs are 1
to 40 bytes long unless stated.

.. list-table::
   :header-rows: 1
   :widths: 8 70 22

   * - Phase
     - Load, 64-byte segments unless stated
     - Requests (bytes)
   * - 1
     - eight flows of header-only GETs and HEADs with Host, User-Agent and
       three to five of Connection, Cache-Control, Cookie, TE and
       Traceparent, in random order
     - 124 to 365
   * - 2
     - seventeen flows in turn, more than the history table holds, of
       header-only GETs with Host, Connection, Cache-Control, Cookie, TE and
       Traceparent in random order
     - 205 to 255
   * - 3
     - the requests of phase 2 on thirty-two flows in random order
     - 205 to 255
   * - 4
     - eight flows in random order, one of them a chunked upload of 6 to 12
       chunks of 128 to 512 bytes, whose data are CR LF text lines of 20 to
       80 bytes in half of the chunks and bytes of which a tenth are CR or LF
       in the others, and plain requests on the other flows
     - upload head 92 to 141, plain 66 to 227
   * - 5
     - eight flows, each opened by a POST with a Content-Length body, then
       plain requests, in 16-byte segments
     - 69 to 169

Two more loads follow. Phase 8, held to 0.995 in the run, sends plain requests
on eight flows after each of them has finished a chunked upload (in phase 9),
so that a chunk mark that outlives its body would show. Its requests are 119
to 367 bytes long, with the header names of phase 1, and each upload has two
chunks of 100 to 200 bytes of the letter u.

Phase 7 (phase 6 holds the opening POSTs of phase 5, 98 to 199 bytes) has no
bar. It is the load that small_chunk_phase in model/gen_vectors.py writes into
tests/cases/ingress with the run's seed, 707, after phases 1 to 5 of every
lane, so you reproduce its figure from these vectors, or from the generator
with the phases before left as they are. Each lane draws eight of its 512
flows, each opened as a new connection with a source address of its own, 16
URIs and a pool of four host names of the form shop3.example.com (the first
form of phase 13). The first of the eight flows carries the upload. Its head
is a POST of HTTP/1.1 with three header lines in this order: Host, from the
pool, User-Agent, one of the seven agents of the plain requests (7 to 60
bytes), and Transfer-Encoding: chunked. A head is therefore 68 bytes plus its
URI, host name and agent. The body is 160 to 200 chunks, each a size line of
one hex digit and 1 to 15 data bytes (the count drawn evenly) from a to z, 0
to 9, "-", "_", "." and "/", and then the last chunk with no trailer. A plain
request with the upload's host and agent follows on that flow and fills its
last segment. The other seven flows start with a stream of 4 to 10 plain
requests each, with one host and agent a stream. After 20 idle cycles the
segments follow back to back, each from one of the eight flows drawn evenly,
and a plain flow that is drawn after its stream has ended gets a new one. The
plain flows therefore run beside the upload until the upload flow has sent its
last segment, and then send the rest of their streams, one flow after another.
With seed 707 the upload heads are 110 to 137 bytes, the uploads have 163 to
187 chunks (2,178 to 2,649 bytes), the plain requests are 64 to 224 bytes, and
a lane takes 305 to 412 segments, 11% to 13% of them the upload's and 26 to 46
after its last.

Each of the upload's chunks costs the loop two passes beyond its beats, one at
the data's start and one at its end, and a chunk of a few bytes is shorter
than a beat, so the loop cannot keep up with a beat per cycle, and the port
closes whenever the backlog exceeds U_max. The share counts each lane's phase
7 alone, from its first offer after the 20 idle cycles to the acceptance of
its last beat, so the plain segments after the upload count in it, and it
falls as the upload's part of the lane's segments grows. The run prints the
lowest lane's share as small_chunk_upload_line_share, 0.8663 with seed 707
(lane 2). Other draws run at other shares. The generator with seeds 1 to 32
gave 0.8437 to 0.8947 on the lowest lane (RTL of c86f040, at URI_BANKS = 4,
and the same figures at 2 for seeds 1 to 8).

.. list-table:: Lowest lane's share of its line rate (test=workload, seed 707, RTL of 8035c03)
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Share
   * - 1, names that begin like cont or tran
     - 0.9996
   * - 2, seventeen flows in turn
     - 0.9956
   * - 3, thirty-two flows in random order
     - 0.9981
   * - 4, chunked upload among eight flows (chunked_upload_line_share)
     - 0.9910
   * - 5, flows after a POST, 16-byte segments
     - 0.9983
   * - 7, upload of 1- to 15-byte chunks among eight flows, seed 707 (small_chunk_upload_line_share)
     - 0.8663
   * - 8, plain requests on eight flows after each one's chunked upload
     - 0.9995

The figures are those of seed 707's vectors. Draws of the ingress run with
seeds 1 to 48 (seed 44 writes no run) gave, on the lowest lane, 0.9929 to
0.9978 in phase 2, below 0.995 in eight of the 47, 0.9824 to 0.9935 in phase
4, and 0.9916 to 0.9985 in phase 5, below 0.995 in one; phases 1, 3 and 8
held their bar in every draw (runs/27, RTL of 8035c03, at URI_BANKS = 4). The
misses of phase 2 come from flows that miss the 16-entry line-end history (see
Ingress and admission): with 32 entries the three lowest draws ran at 0.9975
to 0.9978.

Phase 4 misses its bar in every draw. The loop counts a chunk's data only at the end of a segment,
so the beats of the upload that follow its end of headers or a chunk's size
line in the same segment, and those of a segment that follows the upload's
previous segment before the loop has finished it, are charged 1 + L, and the
line ends in their data fill the backlog. A count reported at every beat comes
too late to help much, because the loop takes a beat four or more cycles after
the port.

Six request floods with framing headers follow as phases 10 to 15, each in
64-byte segments, with flows in random order, and each opened after the phase
before has been parsed. The sign-off's goals hold phases 10 to 13 to 0.995 of
line rate in every lane, and the run prints all six as figures.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Phase
     - Load
   * - 10
     - POSTs on eight flows, each with Host, User-Agent, Content-Type and
       Content-Length headers in random order, bodies of 0 to 29 bytes and
       requests of 98 to 128 bytes (post_flood_line_share)
   * - 11
     - the same on 17 flows (post_flood_17_flows_line_share)
   * - 12
     - the same on 32 flows (post_flood_32_flows_line_share)
   * - 13
     - the shortest GET requests with Content-Type, Content-Encoding and
       Content-Language headers and no body, on eight flows, as described
       below, requests of 125 to 166 bytes (content_headers_line_share)
   * - 14
     - GETs and POSTs on each flow, with bodies that end in a segment's last
       beat, in the next segment's first beat, and inside a beat followed by
       the next request, GETs of 54 to 142 bytes and POSTs of 105 to 198
       (get_post_mix_line_share)
   * - 15
     - POSTs with Transfer-Encoding: chunked, one chunk of 1 to 32 bytes and
       the last chunk, requests of 124 to 203 bytes
       (chunked_post_flood_line_share)

A POST with those four headers is at least 82 bytes, so the floods of phases
10 to 12 keep their bodies to 29 bytes within 128.

Phase 13 is the load that model/gen_vectors.py writes into tests/cases/ingress
with the run's seed, 707. Every lane and phase of the run draws from that one
seed in turn, so you reproduce the figure from these vectors, or from the
generator with the phases before left as they are. Each lane draws eight of
its 512 flows, each opened as a new connection with a source address of its
own, and a pool of six host names. Three have the form shop3.example.com, with
a word from shop, api, cdn, mail, static, video, news, auth, img and docs, a
digit, and example.com, example.net, linseyan.org or test.io, and each letter
is upper case at a chance of 0.2. The other three are 192.0.2.N (N from 1 to
254) at a chance of 0.3, or else a word of that list with .io, .net or .dev.
Every request is a GET of HTTP/1.1 with five header lines, whose order is
drawn anew for each request: Host, drawn from the pool, User-Agent: bot/0.1,
Content-Type: text/csv, Content-Encoding: br and Content-Language: en. Its URI
is a slash and characters from a to z, 0 to 9, "-", "_", "." and "/", redrawn
until bits 3:2 of its URI hash give the lane's number. A request is therefore
114 bytes plus its URI and host name. A flow's stream is 6 to 14 requests with
URIs of 5 to 34 bytes, then one to three requests of 133 to 161 bytes, whose
URIs set their lengths, so that the stream fills whole 64-byte segments (none
where it already does). After 20 idle cycles the segments follow back to back,
each from a flow drawn among those with bytes left. A flow whose stream ends
within the phase's first 2,400 cycles at line rate gets a new one, and the
streams then run out. With seed 707 a lane takes 546 to 568 segments and 237
to 249 requests, and the host names are 6 to 18 characters long. Other loads
run at other shares. Ten draws of this phase with host names of 6 to 18
random letters, digits and one dot gave 0.9719 to 0.9815 on the lowest lane,
and ten with other seeds for this phase alone gave 0.9534 to 0.9802 (RTL of
c059046, at URI_BANKS = 4 and 2 alike).

.. list-table:: Lowest lane's share of its line rate, phases 10 to 15 (test=workload, seed 707, RTL of 8035c03)
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Share
   * - 10, POST flood, eight flows, seed 707
     - 0.9320
   * - 11, POST flood, 17 flows, seed 707
     - 0.8575
   * - 12, POST flood, 32 flows, seed 707
     - 0.6892
   * - 13, shortest GETs with Content-* headers, seed 707
     - 0.9788
   * - 14, GETs and POSTs with bodies at segment and beat edges, seed 707
     - 0.9747
   * - 15, chunked POST flood, seed 707
     - 0.6220

Other draws of these loads run at other shares. The ingress run drawn with
seeds 1 to 48 (seed 44 writes no run) gave on the lowest lane 0.9095 to 0.9379
in phase 10, 0.8099 to 0.8545 in phase 11, 0.6662 to 0.6962 in phase 12,
0.9610 to 0.9809 in phase 13, 0.9695 to 0.9789 in phase 14 and 0.6203 to
0.6305 in phase 15 (runs/27, RTL of 8035c03, at URI_BANKS = 4). Seeds 1 to 8,
23 and 39 gave the same figures in these phases at URI_BANKS = 2. A POST flood
on eight flows as described above can therefore run at 0.9095 of line rate,
below the 0.9320 of seed 707.

Phases 10 and 13 are held by the admission, not by the loop, which was idle
in about a sixth of the cycles of phase 10 (runs/20). The charge of a
length-only end of headers is an upper bound, and U_max - U_0 leaves it two
cycles. In phases 11 and 12 a flow that misses the history table is taken with
every mark, the chunk mark included, because the flow table keeps one bit a
flow. Each chunked POST of phase 15 costs the loop about seven cycles beyond
its beats.

The power window of the workload run ends at its power_end_ns figure, before
these loads.

Virus load
----------

The virus load runs every lane at its payload rate and at its verdict rate at
the same time and keeps every URI bank busy. It is the load of the static drop
sign-off (see `Power grid and IR drop`_). Its bench run (test=virus) sends
each lane 64-byte segments of eight flows, and the flow changes at every
segment, so each segment start reads one context and writes another back.
Every lane takes a beat in each cycle except the one after each segment, which
is 12.8 bytes per cycle, and ends a request every 4 cycles. The requests are
therefore 51 or 52 bytes long (51.2 on average), which is the shortest that a
lane takes at line rate. Shorter requests would only make the admission rule
hold in_ready low, and the lane would parse fewer bytes at the same verdict
rate, as the 18-byte requests above do.

Each request is a GET with a Host and a User-Agent header. The bytes of the
three fields are random characters that the protocol allows in them:

.. list-table::
   :header-rows: 1

   * - Field
     - Characters
     - Length (bytes)
   * - URI
     - "/" followed by pchar characters and "/" (*Uniform Resource Identifier
       (URI): Generic Syntax*, section 3.3)
     - 2 to 6
   * - Host
     - reg-name characters without percent-encoding (the same document,
       section 3.2.2)
     - 1 to 4
   * - User-Agent
     - token characters (*HTTP Semantics*, section 5.6.2)
     - the rest of the request, at least 2

Request n of lane L goes to bank (n + L) mod 4, so the four lanes always use
four different banks, and each bank takes one request every 4 cycles. A URI
never names one of the last four words that its lane used in that bank, so no
access hits the bank's cache of recent words, and every bank reads and writes
its SRAM once every 4 cycles. The URIs of a lane map to entries that no other
lane uses, so the bench checks every verdict exactly against the reference
model, whatever the order in which the lanes reach a bank.

Five requests fill four segments, so a flow keeps its request ends on the
lane's 4-cycle grid only if each of its segments comes a multiple of 4 slots
plus 1 after its previous one. The generator (model/gen_vectors.py) picks the
flow of each slot at random among those that fit, and every flow's first
request is longer where its first end would fall less than 42 bytes into the
flow. The run fails when a lane refuses a beat in any cycle other than the one
after a segment. The model's tests check that the vectors end a request every
4 cycles and that no bank access can hit a cached word, and they see hits once
the rule on recent words is dropped. lane_cycles_per_verdict is taken after
the first 12 segments.

Bank capacity
-------------

Four lanes at one verdict per 4 cycles need one URI update per cycle. Each bank
completes one read-modify-write every two cycles when it misses its cache. The
banks together therefore sustain at least URI_BANKS / 2 updates per cycle, and
up to URI_BANKS while the requests hit the cached words.

.. list-table::
   :header-rows: 1

   * - URI_BANKS
     - Capacity (updates per cycle)
     - Load with spread hashes
   * - 2
     - 1
     - 100%
   * - 4
     - 2
     - 50%
   * - 8
     - 4
     - 25%

At 2 banks the capacity only equals the need, and any uneven spread of hashes
makes lanes wait. The design therefore uses 4 banks, which run at half their
capacity on spread hashes.

Hot URI
-------

When all lanes flood one URI, all requests go to one entry of one bank.
Without joining, that bank's one update per two cycles would be shared by four
lanes, and each lane would get one verdict per 8 cycles. Joined requests share
one read-modify-write, so the bank serves up to four lanes every two cycles,
which is more than the one request per cycle that the lanes offer. The hot_uri
run measures both figures with short and with long requests.

Several URIs in one bank
------------------------

Requests for different entries of one bank are not joined. If several lanes
flood different URIs that all map to one bank, each URI's word stays in the
bank's four-word cache, so the bank serves one of them every cycle. With three
or four lanes on one bank each lane still gets one verdict per 4 cycles
(0.250 requests per cycle in the unit run rate4). While a scrub pass runs,
once every 2^24 cycles for at most 16,384 cycles, a scrub that misses can push
out a hot word, and each lane of a bank flooded by four lanes gets about 0.238
requests per cycle. A fifth hot URI in one bank would miss the cache, and
each miss costs the bank one cycle.

Context store and client counter
--------------------------------

Each segment start needs at most one context read, and the flow that it
replaces in the loop needs one write-back. Both fit in the segment's beats and
the idle cycle after it, which also keeps two reads out of consecutive cycles.
A one-beat segment thus uses both of its two cycles. The client counter needs
one read-modify-write per 4 cycles and starts one every 2, and the spare slots
carry the scrub.

Area and utilization
====================

The plan sized each level from a cell estimate of about 0.13 um2 per cell and
the macro sizes (16.72 x 84.0 um for a 256x128 macro, 16.72 x 42.0 um for a
256x64). Utilization is standard cells with taps plus macros over the level's
core, and at the top the core excludes the lanes. The target is 52% at both
levels.

.. list-table:: Plan
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
     - Core at 52% (um2)
   * - hfc_lane
     - 28,000
     - 3,640
     - 2 x 256x128, 2 x 256x64
     - 4,213
     - 15,100
   * - hfc_top (own logic)
     - 18,000
     - 2,340
     - 4 x 256x64
     - 2,809
     - 9,900

The first synthesis and placement gave the counts below, with the timing of
the SS libraries and placement parasitics. They set the first outline and the
choice of URI_BANKS, and they rest on an unrouted layout.

.. list-table:: First synthesis and placement (estimate)
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells (with taps)
     - Placed utilization
   * - hfc_lane
     - 39,979
     - 5,354
     - 42,982 (45,675)
     - 52.0%
   * - hfc_top, URI_BANKS = 4
     - 17,601
     - 3,537
     - 21,405 (23,169)
     - 49.4%
   * - hfc_top, URI_BANKS = 2
     - 15,072
     - 3,157
     - 17,468 (19,058)
     - 33.6%
   * - 4 x lane and top, 4 banks
     - 177,517
     -
     - 193,333 (205,869)
     -

The routed layout of both levels gives the figures below. Cells are counted
without taps, fillers and macros, and the core of the top excludes the lanes.
The synthesized cells and registers come from the full sign-off run of each
level, and the routed figures from the layout check (scripts/check_layout.py)
on the same final DEF files.

.. list-table:: Routed layout (sign-off of f7724c2, runs/26)
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Routed cells (taps)
     - Core (um2)
     - Utilization
     - SLVT share
   * - hfc_lane
     - 48,921
     - 6,454
     - 55,219 (2,757)
     - 20,332
     - 56.9%
     - 32.3%
   * - hfc_top, URI_BANKS = 4
     - 23,461
     - 4,803
     - 29,794 (2,024)
     - 14,785
     - 48.1%
     - 17.1%
   * - 4 x lane and top
     -
     -
     - 250,670
     -
     -
     - 30.5%

The lane synthesizes to about 75% over its planned 28,000 cells, and it sets
the chip's total of about 251,000 routed cells against the planned 130,000.
Timing repair, the clock tree and the port buffers add about 13% to the lane's
synthesized cells and about 27% to the top's. Both levels stay inside the limit
of twice the estimate.
SLVT cells stay within the 35% limit at each level and over the chip.

Both levels lie within the layout check's tolerance of the 52% target, which
is 5 points. The lane holds 56.9% of its core and the top's own core, which
is the spine, 48.1%. The spine's
height is set by an upright bank with its halos and the rows that carry the
wires past the banks (see `Floorplan`_), not by the top's logic, which at 52%
would fill about 58 um of the 62.64 um. A lower spine was tried and missed
timing at the ingress (runs/10).

URI_BANKS is 4. At 2 banks the top has fewer cells, but its capacity only
equals the need, and its utilization falls to 33.6%, because the spine cannot
be lower than one upright bank with its halos and the die's width is set by the
lanes. 8 banks would need a wrapper for the 128x64 macro (16.72 x 21.6 um,
1.5 mW) and more MBIST_STATUS bits, for capacity that is not needed.

Floorplan
=========

The die is a rectangle. A horizontal spine runs across its full width between
two rows of lanes: u_lane0 in the north-west, u_lane1 in the north-east,
u_lane2 in the south-west and u_lane3 in the south-east. The lanes of a row
abut, and the rows abut the spine, which leaves no channel between partitions.
The upper lanes stand in R0 and the lower ones in MX. Each lane thus has all its
pins on its spine-facing edge.

The outline is computed from the synthesized netlists, for 52% utilization at
each level, by flow/floorplan.py. A lane's core is sized for its cells (each
flop counted as the scan flop it becomes), its taps and its macros, with a
height of 1.5 times its width. The spine is as tall as the greater of two
heights: an upright bank with its halos and a row strip of 8.1 um above and
below it, or the top's own cells and banks at 52% over the die's width, rounded
up to the 2.16 um grid. The die is two lanes wide and two lanes plus the spine
tall, with a margin of 1.08 um, which holds the pins.

Where the lane's cells would ask for more, its outline is held at 117.936 x
177.12 um (LANE_DIE in flow/floorplan.py), the widest on the 0.432 um grid
with which the lane stays within its goal of 21,000 um2 and the top within
99,800 um2 (runs/26).

About 720 wires pass each bank along the spine: the east lanes' ingress, the
requests and the verdicts. A bank leaves only M6 free above it, so these wires
run through the row strips above and below the banks, on M2 and M4. With strips
of 2.16 um the first global route of the top overflowed there, and the strips
were widened to 8.64 um. They were later narrowed to 8.1 um, which rounds the
spine to 62.64 um and, with the narrower die margin, brings the die within its
outline goal of 99,800 um2. The spine, and not the top's logic, sets the top's
utilization (see `Area and utilization`_).

Every port's buffer stands at its pin. Repair had left the first buffer of many
ingress ports some 100 um into the spine, so the outside driver saw the whole
wire, with a slew of over 100 ps. The port buffers are placed after timing
repair, and an input's buffer is a strong one, because it drives the wire along
the spine.

.. list-table:: Outline
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Plan
     - Routed layout
   * - Lane die
     - about 100 x 150 um (15,100 um2 of core)
     - 117.936 x 177.12 um, with a core of 116.208 x 174.96 um
   * - Spine
     - about 50 um
     - 62.64 um, set by an upright bank (42 um), its 2 um halos and two
       8.1 um row strips, rounded up to the 2.16 um grid. The top's own cells
       and banks at 52% would need about 58 um.
   * - Die
     - about 200 x 355 um
     - 238.032 x 419.04 um (99,745 um2, within the goal of 99,800 um2)
   * - Channels
     - at most 12 um
     - 0 um between lanes. Back-to-back banks stand 0.236 um apart, and the
       widest plain channel is 2.24 um.

The routed figures are those of the build that the sign-off runs under `Layout
flow`_ judged, as flow/floorplan.py wrote them to build/hfc_lane/floorplan.json
and build/hfc_top/floorplan.json. The channel width comes from the layout check
on the top's final DEF. The die is larger than planned because the lane
synthesizes to about 42,000 cells instead of 28,000 and the spine carries the
row strips. The figures move a little with each rebuild of the netlists.

.. list-table:: Placement
   :header-rows: 1
   :widths: 25 75

   * - Object
     - Place
   * - in_* ports, clk, rst_n
     - west edge, inside the spine, on M4 and M6 in turn (718 pins). Lane 0
       and lane 1's ingress lie to the north of clk and rst_n, and lane 3 and
       lane 2's to the south. The west lanes take theirs at once, and the east
       lanes' run east along the spine to the die's centre.
   * - vd_* ports
     - east edge, inside the spine, on M4 and M6 in turn (200 pins)
   * - reg_*, TAP and scan ports
     - south edge, in the middle 90 um, on M7, which reaches the spine over
       the lower lanes (164 pins)
   * - lane pins
     - the spine-facing edge, on M5. The in_* pins take the west 47% of the
       edge and rq_* the east 30%, with the clock, reset, cfg_*, tm_*, MBIST
       and test pins between.
   * - URI banks
     - at the centre of the spine in facing pairs, with a 16 um logic
       channel between the two banks of a pair. The pairs stand back to back,
       0.236 um apart (0.216 um rounded up to the site grid), so that the
       blocked M4 of the two banks keeps more than the M4 spacing. The banks
       stand upright (16.72 x 42 um), with their M4 pins toward that channel.
   * - crossbar and scorer
     - placed with the banks, the scorer toward the verdict ports
   * - context macros
     - at the lane's outer edge in its west half, facing each other across a
       20 um channel. The parser lies between them and the ingress pins, where
       the power grid is denser.
   * - client counter macros
     - stacked on the lane's east edge, pins west toward the counter logic

Each macro and lane is placed at its slot and then moved to the nearest
position at which its pins lie on the routing tracks (place_macro without
-exact), so that every pin has access points. The banks therefore stand at
y = 190.656 um instead of their slots' 190.62 um. Each top pin is as wide as the
wires of its layer (0.024 um on M4, 0.032 um on M6 and M7), because the width
table of M4 admits no other width.

An east lane's requests run back about one lane width to the crossbar. Lanes
route on M1 to M6. The top routes on M1 to M7, and M7 is its only layer over
the lanes. M8 and M9 carry power only.

Clocking
========

The top's tree runs from the clk port at the spine's west end along the spine
to the lanes' clock pins, the top's flops and the bank macros. It is balanced to
the insertion delay in the lanes' timing views, for at most 100 ps of skew
through the hierarchy, which a flat timing run across both levels checks. The
reg_clk tree serves the register port's flops and one scan chain, and the tck
tree the TAP alone.

Both levels build their trees from BUFx4, BUFx8 and BUFx12 in LVT, with a skew
bound of 30 ps. The port budgets count from the mean clock arrival at the
level's registers, so every register on a port path must lie close to that
mean, and sign-off allows it 50 ps. Clock wires are timed as M5, on which the
tree is routed, because the platform's average wire resistance is more than
twice M5's and would overstate the tree's delay. The tree is built on the
repaired placement, and timing is then repaired once against the built tree
(see `Layout flow`_).

.. list-table:: Clock tree of the routed levels (clk, func)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - hfc_lane
     - hfc_top
     - Limit
   * - Skew between registers
     - 10.0 ps
     - 24.0 ps
     - 100 ps through the hierarchy
   * - Mean latency at SS, TT, FF
     - 236, 174, 140 ps
     - 342, 250, 198 ps
     -
   * - Worst port register from the mean, SS
     - 4.6 ps
     - 8.2 ps
     - 50 ps
   * - Worst clock slew, TT
     - 26.0 ps
     - 27.9 ps
     - 60 ps

The figures come from the full sign-off runs of the routed levels (see
`Sign-off of the routed layout`_). The top's figures count only its own
registers. The flat timing run across both routed levels measures the skew
through the hierarchy over all 27,684 registers on clk: 28.7 ps at SS and
28.9 ps at FF. The lane's tree has 183 buffers, spread so that no 20 um square
over the parser holds more than 9 of them.

Each lane, each URI bank and the scorer sit behind a root clock gate of their
own (hfc_clock_gate). A gate is open in the cases below and closed otherwise.

.. list-table:: Root clock gates
   :header-rows: 1
   :widths: 15 85

   * - Unit
     - Open while
   * - lane
     - reset, test_mode, a beat offered on in_valid, a beat, request or
       credit held in the ingress, parser, client counter or request port, a
       scrub pass, the clearing sweep, MBIST from its start until mbist_start
       falls, and tm_time[15:0] = 0
   * - URI bank
     - reset, test_mode, mbist_en or the bank's registered copy of it, the
       sweep, a head request for this bank in the crossbar, an access in its
       write slot or a result in its result register, a scrub pass, and
       tm_time[15:0] = 0
   * - scorer
     - reset, test_mode, a client part or URI count arriving, any queue or
       the product stage holding an entry, and rq_done high

The time base, the reset pipeline, the crossbar, the register file and the
synchronizers stay on the ungated clock. At idle (no segments and a quiet
register port) only the trunk to the gates and these units toggle, which keeps
the idle standard-cell power within 15% of the sustained workload's.

The test enable of each gate is scan_en, and test_mode is a term of its
functional enable, so all gates are open in the test modes. SLVT cells are
held to at most 35% of the cells.

Power grid and IR drop
======================

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch over the whole
die, starting 25 um from its corner, with VDD where the column and row numbers
add up to an even number. A bump is placed only where its whole 20 um pad lies
over the core. That gives about 28 sites on the planned 200 x 355 um, and 5
columns by 8 rows (20 VDD, 20 VSS) on the routed outline of 238.0 x 419.0 um.
The bumps land on M9. The grid's sources are points on the M9 straps under each
pad, three on each of the four straps of the bump's own net, which makes 240
points for each rail.

flow/floorplan.py writes the bumps and the source points with the top's
floorplan, and the source points also to build/hfc_top/power_sources.toml. The
copy committed as signoff/hfc_top_sources.toml is the one that the top's
sign-off configuration includes. It must be written again and committed
whenever the top's outline or the bump array changes, because the drop analysis
otherwise feeds the grid at points where no bump stands. The committed copy is
identical to the one written for the routed build.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 24 50

   * - Layer
     - Level
     - Width and pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018 on the 0.54 row pitch
     - rails along the cell rows
   * - M5
     - both
     - 0.12, a VDD and VSS pair on every 5.4
     - vertical straps, which also meet the SRAMs' M4 supply pins. The lane
       adds a second set over the parser.
   * - M6
     - both
     - 0.288, a pair on every 5.4
     - horizontal straps, doubled over the parser. The lane's M6 straps are
       its supply pins for the top.
   * - M7
     - top
     - 0.544, a pair on every 10.8
     - over the whole die, down to the lanes' M6 pins and the spine's M6
   * - M8, M9
     - top
     - 1.5, a pair on every 5.0
     - horizontal (M8) and vertical (M9) mesh, aligned so that each 20 um pad
       covers four straps of its own net

The vias from M6 to M7 and from M8 to M9 stand on a cut pitch of 0.078 um and
0.114 um, because the default via arrays there break the cut spacing of the
rules. M8 and M9 are given the extraction rules' resistance before the final
report (flow/top_layer_rc.tcl), because the platform leaves them without one
and the drop analysis needs it.

Static drop must stay within 3% per rail at 1.25 times the power-virus power.
Drop is linear in current, so at the virus power itself the two levels may drop
3% / 1.25 = 2.4% between them, and their drops add. The lane is given 0.8% and
the top 1.6%, measured at SS (0.63 V). The top takes the larger share because
its M7 to M9 grid carries the current of all four lanes as well as its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - At 0.63 V
   * - hfc_lane
     - 0.8%
     - 5.0 mV
   * - hfc_top
     - 1.6%
     - 10.1 mV
   * - Sum
     - 2.4%
     - 15.1 mV

The virus load is defined under `Virus load`_. The SRAM power in it is 3.5 mW
per 256x128 and 2.0 mW per 256x64 macro at 1.0 GHz, which is 11 mW per lane
and 8 mW for the banks. These macro figures come from typical-only views, and
each power and IR figure that contains them is an estimate.

The base sign-off runs of the routed levels measure the static drop at SS with
the activity of the sustained workload (test=workload). The virus runs take
the virus run's activity instead, which signoff/hfc_lane_ireco.toml and
signoff/hfc_top_ireco.toml set as their workload. The lane is fed at its 49 M6
pin shapes of each rail and the top at its bump source points. At the top each
lane counts with the power of the lane run named by the ``report`` entry of
its macro, which is the lane's base run (build/signoff/hfc_lane) in the base
configuration and the lane's run of the same state of the ECO in the ECO
configuration. Power and drop include the SRAMs at the locked macro power and
are estimates.

IR ECO
------

The grid is sized at floorplan for the sustained workload. After routing, the
IR ECO (flow/ir_eco.tcl) adds straps and vias at the virus load's hot spots
and, in the lane, moves clock buffers under strap pairs. It works on a copy
of each routed database, so that the flow still builds the database that the
ECO starts from. Its results go to build/hfc_lane_eco and
build/hfc_top_eco, where the flow's final stage writes the GDS, netlist and
parasitics, and where the views and stand-alone constraints are written
again. ``make ir-eco`` builds
both levels, the top on the lane's views from after the lane's ECO.

In each level the ECO makes these changes:

* It puts an M5 strap pair just inside each run of row ends that lies more
  than half a strap pitch from the nearest strap. Rows cut short by a macro's
  halo otherwise carry the current of their last cells along the M1 and M2
  rails.
* Over each SRAM it adds a pair midway between each two existing pairs. An
  SRAM's M4 supply pins draw current only where an M5 strap crosses them.
* In the lane it moves each clock buffer that has no strap pair over it to
  the nearest free place under one, within half a strap pitch and two rows. A
  buffer with no free place in reach stays where it is.
* At the top it also adds M7 straps over each lane midway between the top's
  own, and an M7 strap of each net beside the middle of each lane, where the
  lane's M6 pin straps are farthest from an M7 strap of their net.

Only the nets whose wires come within spacing of the new shapes, or that
reach a moved buffer, are routed again. The ECO changes no logic, port, pin or
outline and moves no other cell, which the ``[frozen]`` table of each ECO
configuration checks against the routed level. The lane's clock buffers
(clkbuf_*) are the only cells that move, and the top's hold cells (below) the
only cells added.

The top keeps its clock tree as the flow built it. Its worst drop lies at the
lanes' pins and not at its own buffers, and in the sign-off run of runs/14 the
buffer moves set two branches of a bank's gated clock 51 ps apart, which broke
hold at FF on the bank's scan-in paths.

The lane's ECO makes the lane's clock about 10 ps later at its registers (its
FF view's minimum clock tree path goes from 116 to 124 ps), while the top's
tree is balanced to the lane before the ECO. After the straps, the top's ECO
therefore times both corners on its own extraction with the lane's views from
after the lane's ECO, and puts a delay cell (eco_hold_*) ahead of each
endpoint whose hold slack at FF is under 10 ps. Sign-off read the worst lane
pin 4 ps below this extraction, so the margin leaves about 6 ps. A hold buffer
(HB1xp67) is used where the endpoint's setup slack at SS exceeds 60 ps, and a
small buffer otherwise.

The same stage (flow/eco_repair.tcl) also clears slew. The top's port buffers
stand abutted in the spine's rows, and some drive wires of about 180 um through
the channels between the lanes to the south edge. The ECO's M7 straps beside
such a wire raise its load (tdo from 24 to 36 fF), which took tdo's buffer to
374 ps of slew at SS against the limit of 320 ps. A buffer over the limit gets
a faster flavour of the same footprint, or a stronger buffer where one fits in
place, until its pin is a tenth under the limit. The stage stops the build if
hold still misses or a pin is still over its slew limit after it.

The ECO's targets are [[goal]] entries of the ECO configurations. They were
derived from the runs before the ECO (make signoff-lane-ireco-before and
signoff-top-ireco-before) on the layout of commit f7724c2, with the virus
run's power window of full traffic on every lane: the lane's worst point of
5.116 mV at 42.07 mW of virus power, and the top's 9.188 mV at 195.37 mW. The
ECO script (make lane-eco) found 211 of the lane's clock buffers under no
strap pair on that layout.

.. list-table:: IR ECO targets
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Target
     - Reason
   * - hfc_lane
     - worst drop per milliwatt of virus power at most 0.0810 mV/mW
     - two thirds of the 0.1216 mV/mW before the ECO. The lane's hot spots
       are row ends beside the SRAMs' halos and clock buffers over the
       parser, which the new straps reach directly.
   * - hfc_top
     - worst drop per milliwatt of virus power at most 0.04703 mV/mW
     - the figure before the ECO. The top's worst point is the middle of a
       lane's M6 pin strap, and its drop lies mostly in the M8 and M9 mesh
       between the bumps, whose straps leave no room for more, so the ECO
       can only keep it from rising.
   * - hfc_lane
     - cells moved at most 232
     - the 211 clock buffers that have no strap pair over them before the
       ECO, and a tenth more
   * - hfc_top
     - no cell moved, and the added hold cells recorded
     - the top's ECO adds straps, vias and the delay cells that hold at the
       lanes' pins needs
   * - both
     - nets rerouted, recorded without a bound
     - the router also moves the wires next to the ones it reroutes, and the
       slack checks of the ECO runs judge the result

The drop is a figure per milliwatt because the virus power of a level moves
with every change of its netlist, while the grid's resistance does not.

.. list-table:: Static drop at SS, worst point of each rail
   :header-rows: 1

   * - Level and run
     - Power
     - VDD drop
     - VSS drop
     - Share at virus power
   * - hfc_lane, sustained workload
     - 41.03 mW
     - 0.80% (5.02 mV)
     - 0.72% (4.54 mV)
     - 0.8%
   * - hfc_lane, virus, before the ECO
     - 42.07 mW
     - 0.81% (5.12 mV), over
     - 0.73% (4.63 mV)
     - 0.8%
   * - hfc_lane, virus, after the ECO
     - 42.10 mW
     - 0.23% (1.47 mV)
     - 0.23% (1.45 mV)
     - 0.8%
   * - hfc_top, sustained workload
     - 183.9 mW
     - 1.42% (8.92 mV)
     - 1.40% (8.83 mV)
     - 1.6%
   * - hfc_top, virus, before the ECO
     - 195.4 mW
     - 1.46% (9.19 mV)
     - 1.44% (9.10 mV)
     - 1.6%
   * - hfc_top, virus, after the ECO
     - 195.5 mW
     - 1.42% (8.97 mV)
     - 1.33% (8.36 mV)
     - 1.6%

These figures come from the sign-off runs of commit f7724c2 and, after the
ECO, of acd6915 (runs/26), whose power windows hold full traffic on every
lane. Before the ECO the lane's VDD drop at virus power is 0.812%, over its
0.8%, and 0.797% at the sustained workload. The worst point of both is a
clock buffer by the row ends beside the upper client-counter SRAM, at (97.7,
133.1) um, where the ECO adds a strap pair. The ECO takes the lane's worst
drop per milliwatt from 0.1216 to 0.0350 mV/mW, against its target of 0.0810,
and the top's from 0.04703 to 0.0459 mV/mW, against 0.04703. It moved 206 of
the lane's 211 clock buffers without a strap pair; the other five had no free
place within reach. At the top it moved, added and resized no cell. At the virus load
the worst drops of the two levels after the ECO add to 1.66% (VDD in both),
within the 2.4% that they share. After the ECO the lane's worst point is a
cell at (74.3, 102.3) um on VDD. The top's worst point stays at the middle of
u_lane2's VDD pin straps, at (60.1, 103.9) um.

Release 1.2 was judged against the targets of commit 8f38790, and its
figures (0.0509 mV/mW and 172 cells moved in the lane, 0.0465 mV/mW and no
cell moved at the top) met them.

The maps of the virus load before and after the ECO are
doc/images/hfc_lane_virus_VDD_before.png and the like, one for each level,
rail and state, drawn by ``make ir-maps`` from the ECO configurations' runs.
Both maps of a level share one colour scale in mV and in percent of VDD, which
ends at the level's share, and each marks its worst point.

The virus load draws the most of every bench run that carries traffic, at
both levels. Each lane figure below is the power check of ``signoff run
signoff/hfc_lane.toml -D load=test=RUN --only power``. Each top figure is the
same command on signoff/hfc_top.toml, run while no complete lane run stood in
build/signoff, so it holds only the top's own cells and its four banks. The
chip column adds four times the lane's figure of the same run, and for the
virus and the sustained workload it equals the top's runs with the lanes
counted. These runs were made on the layout of the RTL of commit da83315,
before the ingress changes of runs/07 and runs/09, and were not repeated on
the present layout.

.. list-table:: Power at SS by bench run (mW)
   :header-rows: 1

   * - Run
     - hfc_lane
     - hfc_top, own cells and banks
     - Chip
   * - virus
     - 36.51
     - 24.71
     - 170.74
   * - workload
     - 35.70
     - 18.42
     - 161.23
   * - contention
     - 34.90
     - 17.47
     - 157.07
   * - hot_uri
     - 33.23
     - 16.44
     - 149.38
   * - random
     - 31.50
     - 13.54
     - 139.55
   * - segments
     - 30.92
     - 15.23
     - 138.93
   * - latency
     - 23.88
     - 15.32
     - 110.85
   * - decay
     - 14.30
     - 10.28
     - 67.48

The lane draws 0.8 mW more in the virus run than in the sustained workload,
nearly all of it in combinational logic (7.03 against 6.38 mW), because its
hashers take random bytes and it resumes another flow from its context at
every segment. The top draws 6.3 mW more, mostly in the banks' SRAM accesses
and their logic, because the banks serve one request per cycle instead of
about one every two. Segments of 48 and 1008 bytes, built by the same
generator, gave the lane 36.37 and 36.22 mW. Longer segments carry more bytes
per cycle but resume fewer contexts, and the 64-byte segments of the line
rate draw the most of the three. The runs regs, tap_mbist, mbist_fault, resets and idle
were not measured.

Top port budgets
================

Every port budget of both levels counts from the mean clock arrival at that
level's registers on port paths, because the level's own tree would otherwise
eat into its neighbour's share. The constraints get the arrival from the
sign-off tool's SDC library (at_mean_arrival), which names the register clock
pin nearest the mean as the reference pin of each port delay once the tree is
built. A -max delay then counts from that pin's late arrival and a -min delay
from its early one, at every corner. The hand-off SDC has the same arrivals
worked out as numbers (see `Hand-off views`_).

The top's ports and the clock that times each of them are below. In the
requirements' own figures (in_*, vd_*, reg_*) the budget is the one stated
there. The budgets hold in every mode in which the port is not held by case
analysis. test_mode is held in func and scan_shift and scan_en in every mode,
so their budgets bind only in mbist (test_mode) and in the layout flow, which
leaves both free.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 40

   * - Ports
     - Clock
     - Budget
     - Derivation
   * - in_* inputs
     - clk
     - 400 ps input delay
     - the reassembly block abuts the west edge
   * - in_ready
     - clk
     - 600 ps output delay
     - each side of the abutment keeps 400 ps of the 1 ns cycle
   * - vd_valid, vd_data
     - clk
     - 550 ps output delay
     - the policy engine lies across the die
   * - vd_ready
     - clk
     - 550 ps input delay
     - the same wire back
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 40% of the period, in and out
     - 8 ns at 50 MHz, 4 ns at the 100 MHz shift clock
   * - tms, tdi, tdo
     - tck
     - 40% of the period
     - the register port's share, 4 ns at 100 MHz. tdo leaves on the
       falling edge, so the block keeps half the period less 4 ns for it.
   * - test_mode, scan_en, scan_in[38:0], scan_out[38:0]
     - clk
     - 25% of the period
     - the lanes take 40% at their pins, which leaves 15% for the top's
       wiring to four lanes. 250 ps at 1.0 GHz, 2.5 ns at 100 MHz.
   * - scan_in[39], scan_out[39]
     - reg_clk
     - 25% of the period
     - chain 39 holds the register port's flops and shifts on reg_clk, so
       its ends are timed against its own clock with the share of the other
       chains. 5 ns at 50 MHz, 2.5 ns at 100 MHz.
   * - rst_n
     - none
     - 1 ns bound, no hold
     - asynchronous. It reaches only the clears of the core's reset
       synchronizer and of the register port's copy of it.
   * - reg_rst_n
     - none
     - 40% of the reg_clk period, no hold
     - asynchronous. It reaches only the clears of the port's reset
       synchronizer.
   * - trst_n
     - none
     - 40% of the tck period, no hold
     - asynchronous. It clears the TAP's flops directly, and the TAP stays
       in Test-Logic-Reset because trst_n is released with tms high.

A reset bound is a set_max_delay without clock latency, with the hold check
cut, so each reset's wire is held short while the synchronizers, or the TAP's
reset state, absorb its release. The three resets are therefore the only
inputs that the sign-off reports as timed by a set_max_delay alone. All -min
budgets are 0 ps. A neighbour that drives an input therefore meets the block's
hold when its clock arrival, launch and wire together take at least the mean
arrival at the block's registers.

Lane port budgets
=================

All rq_* outputs and all cfg_*, tm_*, mbist_*, rq_uri_ready and rq_done
input is registered on both sides of the lane boundary. The budgets below are
for func and mbist, and every lane port is timed against clk. In scan_shift the
other budgets keep their values and the test pins get 40% of the 10 ns scan
clock.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Lane ports
     - Budget
     - Derivation
   * - in_* inputs
     - 500 ps input delay, 35 ps minimum
     - 400 ps at the die edge plus up to 100 ps of buffered top wiring along
       the spine. The minimum is the top's port buffer and wire at FF.
   * - in_ready output
     - 650 ps output delay
     - 600 ps at the die edge plus 50 ps of top wiring
   * - rq_* outputs, mbist_done, mbist_fail
     - 600 ps output delay
     - leaves the top 600 ps for wire and logic to its register
   * - rq_uri_ready, rq_done, cfg_*, tm_*, mbist_en, mbist_start
     - 400 ps input delay
     - a top flop and the spine wire
   * - rst_n
     - 400 ps input delay
     - from the last stage of the top's reset pipeline
   * - test_mode, scan_en, scan_in, scan_out
     - 40% of the scan clock period
     - static in func

The die-edge figures come from the top's budgets. in_* arrives 400 ps after the
clock edge, because the reassembly block abuts. This budget is the tightest of
the lane's ports, because the admission logic behind it takes the beat's bytes
and the flow history to the ready flag, about 330 ps at SS.

The first routed build gave in_* 450 ps and no minimum delay. Each level met
its own side, but flat timing across both routed levels missed setup at SS by
18.7 ps on the east lanes' ingress. The top's buffers and wire to an east lane
took about 85 ps, and the lane's repair had put up to 88 ps of hold buffers on
its ingress pins, because its constraints allowed them no delay at all. With
500 ps and a minimum of 35 ps, which the top's port buffer and wire give at FF,
the lane closes these paths with no hold buffers, the top adds none for them,
and flat timing passes in every mode and corner. The trials that led to these
figures are recorded in runs/06. The top's hold check against the lane's
views keeps the minimum honest: a top wire shorter than 35 ps would show there
as a hold miss at the lane's pins.

in_ready gets 600 ps of output delay, so each side of the abutment keeps 400 ps
of the 1 ns cycle. The lane's test pins take 40% of the scan period, and the
top's own test ports 25%, which leaves the top time for its wiring to four
lanes.

Layout flow
===========

Both levels are built from synthesis to GDS and timing views by flow/flow.mk,
one stage at a time. Each stage is a make target (build/LEVEL/done/STAGE) that
runs in a make call of its own, and it is redone when the content of one of its
inputs changes, never for a file date alone. scripts/content_stamp.sh keeps a
digest of each stage's inputs under build/stamps for this. The floorplan stage
clears the results of all later stages, so a new floorplan rebuilds the level
from there.

.. list-table:: Stages of each level
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Work
     - Main outputs in build/LEVEL
   * - synth
     - synthesis from the RTL with constraints/LEVEL_flow.sdc. The top is
       synthesized with the lanes as black boxes.
     - synth.v
   * - plan
     - flow/floorplan.py: outline, macro and lane slots, pin positions, the
       parser region, and at the top the bumps and their source points
     - floorplan.json, floorplan.tcl, floorplan.mk
   * - floorplan
     - the floorplan step with flow/lane_floorplan.tcl or
       flow/top_floorplan.tcl (macros, halos, pins and the scan flop swap),
       then taps and the grid (flow/lane_pdn.tcl, flow/top_pdn.tcl)
     - 2_floorplan.odb
   * - place
     - global placement, scan stitching by location (flow/scan_stitch.tcl),
       setup repair before legalization (flow/place_repair.tcl) and detailed
       placement
     - placed.def, placed.v, the timing of each placement step
   * - cts
     - clock tree, then one timing repair behind it (flow/pre_cts.tcl,
       flow/post_cts.tcl)
     - 4_cts.odb
   * - route
     - global and detailed routing
     - 5_route.odb
   * - final
     - final database, extraction and GDS. The top's GDS has the lane's GDS
       merged in.
     - final.def, final.v, final.gds, final.spef, final.sdc
   * - views
     - timing views and LEF for the level above (flow/write_abstract.tcl)
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib, LEVEL.lef
   * - sdc
     - stand-alone constraints of each mode and corner for the hand-off
       (flow/handoff_sdc.tcl)
     - sdc/LEVEL_MODE_CORNER.sdc

You build a level with the commands below. NUM_CORES sets the threads of every
layout step (4 unless given).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Builds
   * - ``make lane NUM_CORES=8``
     - the lane through all its stages
   * - ``make top NUM_CORES=8``
     - the lane first, then the top on the lane's routed views (LEF and the
       SS, TT and FF Liberty) and with its GDS
   * - ``make handoff``
     - both levels, then the hand-off views in build/handoff
   * - ``make place-lane``, ``make place-top``
     - a level through placement, the top after the whole lane

Timing is repaired at the slow and fast corners together, with no setup margin
and a hold margin of 20 ps at the top and 12 ps in the lane, where the hold
buffers of a 20 ps margin took the lane above 57% of its core (runs/18).
Placement aims at a density of 0.62.

Hooks
-----

flow/pre_cts.tcl times clock wires as M5 (see `Clocking`_). The tree step's own
timing repair is turned off, and flow/post_cts.tcl repairs once behind the
built tree instead. It reads the layout constraints again with the tree marked
as built, so that every port budget counts from the tree's mean clock arrival
and not from the ideal edge. It then sets the clocks propagated, estimates the
placement parasitics, repairs setup and hold, buffers the ports, and legalizes
and checks the placement. Budgets counted from the ideal edge would be off by
the tree's latency, which is 236 ps at SS in the lane.

flow/port_buffers.tcl gives every switching port that repair left wired
straight to logic a BUFx2 of its own, and marks the port's net dont_touch, so
that no later repair removes the buffer or hangs other loads on the net. A port
already on a single buffer only gets the dont_touch. Clock ports and ports tied
to a constant are left as they are. The routed build added 194 port buffers in
the lane and 358 at the top. The sign-off's electrical check wants a buffer
between each port and its logic, and the port's own buffer gives the level
above a fixed pin load in the views.

flow/write_abstract.tcl writes the views, one corner in each session. It reads
only that corner's cell libraries, the SRAMs' views and at the top the lanes'
views of the same corner, then the routed database and its extracted SPEF, and
constraints/LEVEL_views.sdc with the tree marked as built. That file holds the
clocks and the port budgets, with no set_driving_cell, no load and no derate,
which belong to the level above. The clocks are propagated, the source latency
is set to 0 because the tree above supplies it, and the timing model is
written as LEVEL_CORNER.lib. The SS session also writes LEVEL.lef. With
several corners in one session every view would take the slow corner's
clock-to-output, which hides hold misses at the level above. A driving cell on
the clock port would be counted into every arc, about 25 ps on ASAP7. The
SRAMs have a typical view only, so their arcs are the same in all three
corners' views.

Hand-off views
--------------

``make handoff`` copies the views of both levels into build/handoff/hfc_lane
and build/handoff/hfc_top, and writes build/handoff/SHA256SUMS over all of
them. Each level's folder holds:

* final.gds, final.def, final.v (the routed netlist) and final.spef,
* LEVEL.lef and LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib,
* LEVEL_MODE_CORNER.sdc for the modes func, scan_shift and mbist at SS, TT and
  FF.

The repository's constraints source the sign-off tool's SDC library, which a
reader of the hand-off does not have. flow/handoff_sdc.tcl therefore writes
each mode at each corner as one file that sources nothing. In a session of its
own it reads the corner's libraries, the routed database and its SPEF, and the
mode's constraints as the sign-off reads them, with the tree built and the
clocks propagated. It then finds the registers on port paths (the endpoints
that the inputs reach and the startpoints that reach the outputs, without the
hardened lanes) and averages each clock's late and early arrival at them. A
falling-edge register counts from the falling edge. The constraints are then
copied with the project's sourced files in place, and each port delay that
counts from at_mean_arrival is written as a number, the budget plus the late
or early arrival for an input and the budget minus it for an output. The file
ends by setting the clocks propagated. The log of each session gives the
sign-off library's reference pin beside the mean. In the hand-off built from
commit a45b429 the two lie within 2.8 ps of each other for the top's clk and
within 0.3 ps for every other clock, in every mode and corner.

``make check-handoff`` (tests/handoff/check_sdc.py) reads every file as text
and fails on a ``source`` or any other file command and on a path outside the
folder. It then loads each file in sta on the level's final.v and final.spef,
at the file's corner, with ``source`` disabled, and fails on an error, an
object that the netlist lacks, a clock left ideal, or an unclocked register or
unconstrained endpoint that check_setup reports. OpenSTA passes no clock edge
through an ASAP7 clock gate whose enable or test enable is held at 1, so the
registers behind the gates that scan_shift and mbist hold open are untimed
there. The check accepts those endpoints only when the same session times all
of them once the case analysis is lifted. tests/handoff/run.sh shows it
fail on a file that sources the sign-off library, one that sources a file of a
parent folder, one that calls the library without sourcing it, one that
leaves the clock ideal and one that names a missing port, and pass a small
clock gate held open.

``make handoff-eco`` adds the same views of both levels after the IR ECO, in
build/handoff/hfc_lane_eco and build/handoff/hfc_top_eco, with constraints
written again on the ECO's clock tree, and the drop maps of the virus load
before and after the ECO in build/handoff/ir_maps. ``make check-handoff-eco``
checks the ECO's constraints as ``make check-handoff`` checks the others. The
integration notes say how the views are used.

Sign-off of the routed layout
-----------------------------

Each level is signed off in full before and after the IR ECO, with
signoff/hfc_lane.toml, hfc_top.toml, hfc_lane_ireco.toml and
hfc_top_ireco.toml, all four in ``make signoff``. The runs below are those of
``make signoff`` from a fresh clone of commit 3416f07 (runs/19). Each report
is build/signoff/NAME/report.json, and runs/reports holds an excerpt of each.
Slack is the worst over all three modes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - hfc_lane
     - hfc_lane_ireco
     - hfc_top
     - hfc_top_ireco
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup slack, SS
     - +26.6 ps
     - +24.7 ps
     - +22.5 ps
     - +22.4 ps
   * - Hold slack, FF
     - +11.4 ps
     - +6.9 ps
     - +15.6 ps
     - +11.1 ps
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.4%, 98.9%
     - 99.4%, 98.9%
     - 98.8%, 98.2%
     - 98.8%, 98.2%
   * - Mutants caught, all and control
     - 86.7%, 80%
     - 86.7%, 80%
     - 90.0%, 70%
     - 90.0%, 70%

Every check passes in all four runs, among them the goal on the chunked
upload's line rate (0.9957), placement, macros, grid, routing, DRC, LVS,
parasitics, corners, clocks, electrical, drop, the gate-level runs with MBIST
of all 20 macros and the TAP, equivalence, crossings, the frozen check of the
ECO and the planted memory fault. The project's own checks in the same run
give flat timing of setup +23.80 ps and hold +11.32 ps before the ECO and
setup +13.87 ps and hold +6.85 ps after it, skew through the hierarchy of
22.97 ps (28.80 ps after the ECO), idle power of 9.36% of the sustained
workload's, and pass the layout check, the scan shift, the four-state runs,
the hand-off constraints of both states and their own self-test.

The top is timed with the lanes' timing views, so its slack leaves out the
paths inside the lanes, which the flat timing run covers (see `Lane port
budgets`_). The SRAMs have typical views only, so every slack on a path through
them is an estimate.

RTL freeze
----------

The RTL was frozen at commit 0b7de66, the RTL of every layout from runs/03 to
runs/06. After the freeze an RTL change needs a reason from a report, a review
or a failing test, and it is recorded in runs/ with that reason. Three changes
have landed, all in the lane's ingress and parser:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commits
     - Reason
     - Change
   * - d59711f to 29e5a83 (runs/07)
     - the latency run measured up to 28 cycles behind a body-bearing
       request, against 14
     - the port holds after possible ends of headers of a request that may
       carry a body, until the parser has settled
   * - 10c6fa5 to f13beda (runs/09)
     - a simulation review of the hold, and the sixteen-flow case of
       test=segments, found loads without bodies below line rate
     - name starts decided at the next beat, an exact mark for every flow,
       the mark cleared at the end of each hold, and chunked bodies held only
       at their possible ends and segment ends
   * - 9cfc3e7 to 8209834 (runs/18)
     - the sign-off run of release 1.1 measured a chunked upload among eight
       flows at 0.9544 of line rate, against 0.995
     - admission on the parser loop's backlog instead of the hold, a chunk
       boundary in one pass, the next beat started behind a body or chunk
       that ends inside it, and the framing mark split into a length mark and
       a chunk mark

Equivalence check
=================

The lane's placed netlist is proved equal to its RTL, register by register,
from matching start states, in two steps. The synthesized netlist is proved
against the RTL, and the placed netlist against the synthesized one, which
placement changes only by sizing, buffers and the scan muxes. Scan is compared
in functional mode, with scan_en held at 0 and the scan outputs taken off both
sides, which fixes a mode of the block and assumes nothing about traffic.
Where the RTL gives X, either value is accepted. The check assumes nothing else
about the lane's inputs. In particular it does not assume that in_bytes lies
between 1 and 16, that segments are well formed, that
rq_done follows a verdict, or that cfg_half_life lies between 8 and 35.

The full sign-off run also proves each level's routed netlist equal to its
synthesized netlist and to its RTL, with scan_en and test_mode held at 0. In
the lane all 86 compared outputs and all 428 macro inputs were proved against
both. Against the RTL, 37 of the lane's 17,920 compare points rest on 64
random runs of 20,000 cycles instead of a proof.

A constraint on a block's inputs that the driving logic does not guarantee
would let the proof skip input states that can occur, and so hide a fault. The
problem of validating such constraints at the outputs of the blocks that drive
them is described in *An Efficient Assertion Checker for Combinational
Properties*, section 1, and section 4 of that paper reports faults that were
hidden by over-constrained inputs. For that reason any property of its inputs
that the lane relies on is checked as an assertion on the top logic that drives
them, in the top's testbench, and is not given to the proof as an assumption.

Test
====

Scan
----

Each flop, except those with an asynchronous reset, becomes a scan flop of the
same size and threshold voltage after the floorplan, with its scan enable on
scan_en. The flops with an asynchronous reset (the synchronizers and the TAP)
have no scan twin and stay off the chains. After global placement the scan
flops are grouped by the clock port that reaches them, ordered by location and
cut into chains.

.. list-table:: Scan chains (routed netlists)
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - scan_in, scan_out bits
     - Longest chain (flops)
   * - hfc_lane (each)
     - 8
     - clk
     - [8L+7:8L] for lane L
     - 720
   * - hfc_top
     - 7
     - clk
     - [38:32]
     - 660
   * - hfc_top
     - 1
     - reg_clk
     - [39]
     - 61

The chains shift at 100 MHz in scan_shift. The scan flop has only an inverted
output, so each stage inverts, and a chain of n flops presents scan_in
inverted n times at scan_out after n shifts. A scan shift simulation through
each chain checks the stitching. On the routed netlists it shifted all 40
chains, with every scan flop of both levels on a chain.

Memory BIST and TAP
-------------------

All 20 macros are tested by March C- at 1.0 GHz, as described under
`Memory BIST`_. You start the test from MBIST_CONTROL in service, or from the
TAP with test_mode high, and read the result from MBIST_STATUS or from the
TAP's MBIST_STATUS register. The TAP also gives BYPASS and IDCODE. It is reset
asynchronously by trst_n and works with tck stopped. The tap_mbist run checks
both paths, on the RTL and on the final netlist. The mbist_fault run starts
with +sram128_fault, which makes the context SRAM's model (tb/models for the
testbench script, tb/macro_models for sign-off's simulations of the top) hold
bit 77 of address 0xA5 at 1 in every instance. It checks that MBIST_STATUS and
the TAP's copy name exactly the eight context macros (fail bits 0x03333), and
again after a second start.
