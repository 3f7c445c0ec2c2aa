======================
Linseyan-HFC interface
======================

This document gives what you see at the ports of hfc_top and hfc_lane, and at
the registers. The function behind them is in the specification
(`specification.rst <specification.rst>`_).

Top ports
=========

The top's lane ports are packed by lane, with lane L in the L-th slice. Every
port is on clk unless the table says otherwise.

Clocks, reset and ingress
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock, 1.0 GHz in service
   * - rst_n
     - in
     - 1
     - core reset, active low. It may be asserted asynchronously and must be
       held for at least 8 clk cycles.
   * - in_valid
     - in
     - 4
     - lane L offers a beat on bit L
   * - in_ready
     - out
     - 4
     - lane L accepts the beat on bit L. It comes from a flop.
   * - in_data
     - in
     - 512
     - lane L's beat in [128L+127:128L]. Byte k of the beat is bits
       [8k+7:8k] of the slice.
   * - in_flow
     - in
     - 36
     - lane L's flow ID (0 to 511) in [9L+8:9L]
   * - in_bytes
     - in
     - 20
     - lane L's count of valid bytes (1 to 16) in [5L+4:5L]. Bytes 0 to
       in_bytes - 1 are valid.
   * - in_sos
     - in
     - 4
     - the beat is the first of a segment
   * - in_eos
     - in
     - 4
     - the beat is the last of a segment
   * - in_new
     - in
     - 4
     - the segment is the first of a connection. Valid with in_sos.
   * - in_src
     - in
     - 128
     - lane L's source key in [32L+31:32L] (an IPv4 address, or a hash of an
       IPv6 one). Valid with in_sos, and with the first beat of the rest of a
       segment cut by rst_n or MBIST.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - vd_valid
     - out
     - 4
     - lane L offers a verdict on bit L
   * - vd_ready
     - in
     - 4
     - the policy engine takes lane L's verdict on bit L
   * - vd_data
     - out
     - 192
     - lane L's 48-bit verdict in [48L+47:48L] (see the verdict table below)

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - reg_clk
     - in
     - 1
     - register port clock, 50 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - register port reset, active low, at least 4 reg_clk cycles
   * - reg_req
     - in
     - 1
     - request, on reg_clk
   * - reg_we
     - in
     - 1
     - 1 for a write, 0 for a read. Stable while reg_req is high.
   * - reg_addr
     - in
     - 8
     - word address. Stable while reg_req is high.
   * - reg_wdata
     - in
     - 32
     - write data. Stable while reg_req is high.
   * - reg_ack
     - out
     - 1
     - acknowledge, from a reg_clk flop
   * - reg_rdata
     - out
     - 32
     - read data, from reg_clk flops, valid while reg_ack is high after a
       read

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - tck
     - in
     - 1
     - TAP clock, 100 MHz
   * - trst_n
     - in
     - 1
     - TAP reset, asynchronous, active low, at least 10 ns. Release it with
       tms high, so that the TAP stays in Test-Logic-Reset.
   * - tms
     - in
     - 1
     - TAP mode select
   * - tdi
     - in
     - 1
     - TAP data in
   * - tdo
     - out
     - 1
     - TAP data out
   * - test_mode
     - in
     - 1
     - 1 in the test modes. Opens all clock gates.
   * - scan_en
     - in
     - 1
     - 1 while scan chains shift
   * - scan_in
     - in
     - 40
     - chain inputs. [8L+7:8L] are lane L's, [39:32] the top's.
   * - scan_out
     - out
     - 40
     - chain outputs, in the same order

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget (in func and mbist unless stated)
   * - in_* inputs
     - 400 ps input delay
   * - in_ready
     - 600 ps output delay
   * - vd_valid, vd_data
     - 550 ps output delay
   * - vd_ready
     - 550 ps input delay
   * - reg_* inputs and outputs
     - 40% of the reg_clk period (8 ns at 20 ns)
   * - tms, tdi, tdo
     - 40% of the tck period
   * - test_mode, scan_en, scan_in[38:0], scan_out[38:0]
     - 25% of the clk period (2.5 ns in scan_shift)
   * - scan_in[39], scan_out[39]
     - 25% of the reg_clk period (2.5 ns in scan_shift), since chain 39
       shifts on reg_clk
   * - rst_n, reg_rst_n, trst_n
     - asynchronous

Reset timing at the ports
-------------------------

Edges are counted from the clk or reg_clk edge after the reset input changes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - What the ports show
   * - rst_n falls
     - in_ready is 0 from the first clk edge, vd_valid from the third, and
       reg_ack at once. All three stay 0 while rst_n is low.
   * - rst_n rises
     - The lanes and the top leave reset at the fourth clk edge. in_ready
       stays 0 for the 256-cycle sweep after that, and rises on all lanes
       within 320 cycles of rst_n rising unless MBIST or the admission rule
       holds it. reg_ack can rise again from the second reg_clk edge.
   * - reg_rst_n falls
     - reg_ack is 0 by the second reg_clk edge, and stays 0 while reg_rst_n is
       low.
   * - trst_n falls
     - The TAP is in Test-Logic-Reset at once, with IDCODE selected, and tdo
       is 0.

Ingress transfer
----------------

A beat is transferred in a cycle in which in_valid and in_ready are both 1 on
its lane. The sender holds the beat and its marks stable while in_valid is 1
and in_ready is 0. A segment is a run of beats of one lane from in_sos to
in_eos with one flow ID. Idle cycles may fall inside a segment, but another
flow's beat never does. in_new may be 1 only on a segment's first beat. in_src
is read with in_sos, and with the first beat that a lane takes of the rest of
a segment cut by rst_n or MBIST. Keep in_src at the segment's value on every
beat, so that such a rest is counted for its own client. in_bytes is 1 to 16,
and the bytes at and above it are ignored.

in_ready is 0 from the first cycle in which the lane is in reset, during the
clearing sweep, from the start of MBIST until its start bit is cleared, and
when the admission rule holds the lane (see the specification's Ingress and
admission). It is also 0 in the cycle after each accepted beat with in_eos, so
a segment of n beats takes at least n + 1 cycles.

Verdict transfer
----------------

A verdict is transferred when vd_valid and vd_ready are both 1 on its lane.
vd_data holds while vd_valid is 1 and vd_ready is 0, and may change while
vd_valid is 0. Each lane's verdicts leave in the order of their requests'
end-of-headers bytes on that lane. With no other lane contending for its URI
bank and no verdict waiting ahead of it, vd_valid rises 12 cycles after the
cycle in which the beat holding the end-of-headers byte is accepted, counting
that cycle as 0, or 13 when the request completes in the cycle after another
request of the lane or in the beat after the end of a Content-Length body. The
specification's limit is 14 cycles, and its latency section lists the cases
that take longer.

vd_ready may stay low for any time. No verdict is dropped. A lane holds at
most five requests (four, and one from a beat that overdraws the credits)
between their completion and their verdict being taken, so once four verdicts
wait, the lane stops taking beats that could complete
another request, and in_ready falls.

.. include:: verdict_layout.inc

Register handshake
------------------

An access is a four-phase handshake on reg_clk:

#. The host raises reg_req with reg_we, reg_addr and reg_wdata stable. The
   port samples reg_req at the next reg_clk edge, captures the other three in
   reg_clk flops, and sends a request to the core.
#. The core performs the access once, 2 to 3 clk edges after that reg_clk
   edge, holds the read data in clk flops and raises its acknowledge. reg_ack
   rises 3 reg_clk edges after the edge that sampled reg_req high. reg_rdata
   changes at the same edge, with the read data, or 0 after a write.
#. The host lowers reg_req, which it must hold high until reg_ack rises.
#. reg_ack falls 3 reg_clk edges after the edge that sampled reg_req low. The
   host must keep reg_req low until then.

The port takes only an acknowledge that rises after the current request began,
so an acknowledge left in the synchronizer by an earlier transfer never ends a
new one. A write to a read-only or unlisted address is acknowledged and has no
effect.

Lane ports
==========

All lane ports are on clk and stand on the lane's spine-facing edge. Their
timing budgets are given in the specification's lane port budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - in_valid, in_ready, in_data, in_flow, in_bytes, in_sos, in_eos, in_new,
       in_src
     - in, out
     - 1, 1, 128, 9, 5, 1, 1, 1, 32
     - one slice of the top's ingress ports, with the same rules. in_ready
       is a flop, which falls at the first edge with rst_n low.
   * - rq_uri_valid
     - out
     - 1
     - a request's URI part is offered. Held until rq_uri_ready.
   * - rq_uri_ready
     - in
     - 1
     - the top takes the URI part. From a top flop. 0 in the cycle after
       reset ends and while the crossbar's two-entry buffer for the lane is
       full.
   * - rq_uri_hash
     - out
     - 32
     - the request's URI hash
   * - rq_cl_valid
     - out
     - 1
     - one-cycle pulse with the request's client part. Never refused.
   * - rq_cl_flow
     - out
     - 9
     - flow ID
   * - rq_cl_seq
     - out
     - 5
     - sequence number
   * - rq_cl_ua
     - out
     - 16
     - User-Agent hash
   * - rq_cl_rate
     - out
     - 16
     - client rate (the client's count after its increment)
   * - rq_done
     - in
     - 1
     - one pulse for each of this lane's verdicts taken on vd_*. Frees one
       credit.
   * - cfg_half_life
     - in
     - 6
     - client half-life H, already limited to 8 to 35
   * - tm_time
     - in
     - 32
     - time base in units of 256 cycles (time[39:8])
   * - mbist_en
     - in
     - 1
     - the SRAM wrappers take the BIST path
   * - mbist_start
     - in
     - 1
     - level. A rising edge starts the lane's engine.
   * - mbist_done
     - out
     - 1
     - level, until mbist_start falls
   * - mbist_fail
     - out
     - 4
     - ctx0, ctx1, way0, way1 (bits 0 to 3). Valid with mbist_done.
   * - test_mode
     - in
     - 1
     - test mode, opens all clock gates
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - the lane's 8 chains

Every rq_* output comes from a flop. The URI part of a request is offered only
while fewer than four of the lane's URI parts are taken and not yet answered
by rq_done. The client part is raised only after its URI part has been taken,
normally two cycles after the URI part is offered (three when the client
counter read waits for a slot). The two parts of one request carry the same
order, so the n-th client part belongs to the n-th URI part, and the top never
holds more than four requests of a lane. rq_done never arrives without an
outstanding request, and the top drives cfg_half_life only with values from 8
to 35. These are properties of the top that the lane relies on, and the top's
testbench asserts them.

Registers
=========

reg_addr is a word address. Unlisted addresses read 0 and ignore writes, and
bits not listed read 0. A write to TIME takes all of reg_wdata, and writes to
the other registers take reg_wdata[15:0] and ignore the upper half.

.. include:: register_map.inc

MBIST_STATUS bits 4L to 4L+3 belong to lane L (ctx0, ctx1, way0, way1), and
bits 16 to 19 to the URI banks 0 to 3 (bits 18 and 19 read 0 at URI_BANKS = 2).
busy is 1 while a test runs. done rises with the fail bits when all macros have
finished, and it and the fail bits hold until the next test starts or rst_n.
MBIST_CONTROL's start bit is cleared by rst_n. The test starts when the bit
rises, and the lanes stay out of service until you write it back to 0 and the
TAP's start bit is clear as well.

TIME counts from 0 after rst_n and advances by one every 256 clk cycles. A read
returns tm_time at the edge at which the core performs the access. A write
loads tm_time at that edge and leaves the cycle within the unit running, so
the next unit boundary comes where it would have come without the write. Use
it in test to reach a scrub window or the wrap of tm_time. A scrub pass starts
in every lane and bank when tm_time[15:0] becomes 0, whether by counting or by
the write, and ends within 16,384 cycles. Stored counts are decayed over the
jump at their next access, by the decay rule of the specification.

TAP registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Instruction
     - IR code
     - DR length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - 0x14846001, the value after reset
   * - MBIST_START
     - 0010
     - 1
     - the start bit, captured at Capture-DR. Update-DR loads the bit with
       the shifted value while test_mode is 1 and with 0 otherwise, so
       shifting 0 clears it. A rise starts MBIST while test_mode is 1.
   * - MBIST_STATUS
     - 0011
     - 22
     - [19:0] fail per macro, [20] busy, [21] done, captured at Capture-DR
       as one word of a single clk cycle, at most four tck cycles old.
       [19:0] read 0 until done.
   * - BYPASS
     - 1111
     - 1
     - bypass

Other codes select a one-bit register that behaves as BYPASS. The IR captures
0001. tdo changes on the falling edge of tck and is 0 outside Shift-IR and
Shift-DR.

Ordering and contention
=======================

The outcome is given below wherever two requests can meet on one address or
resource. Where the order is free, that is stated.

Lanes on one URI entry
----------------------

Requests from several lanes whose buffer heads have the same uri_hash[31:2]
(the same bank, index and tag) in one grant cycle are joined into one
read-modify-write. The bank adds their number n to the decayed count. Their
counts follow the round-robin order from the bank's pointer. The first lane at
or after the pointer gets the decayed count plus 1, the next plus 2, and so on,
each saturating at 0xFFFF. The pointer then moves to the lane after the last
lane granted. Requests for the same entry that reach the heads in different
grant cycles are served one grant after the other, and the later one sees the
earlier one's count.

Which lane is first therefore depends on the cycle in which each request
reaches the crossbar. With no decay between them (H_uri = 35, as in the hot_uri
run), N requests for one fresh entry get exactly the counts 1 to N, each once,
and each lane's counts increase in its own request order.

Several lanes on one bank
-------------------------

Requests for the same bank with a different index or tag are not joined. The
bank's round-robin grant serves one lane per read-modify-write, starting from
the lane at or after its pointer, and the others wait in their two-entry
buffers. Each lane's requests stay in its order, and a lane's later request
waits behind its head even when it is for another bank.

For different indexes the order among lanes is free, because the entries are
independent. Only the time of each access differs, and that moves the decay by
at most the epochs that pass while a request waits. For the same index with
different tags the order decides the outcome. The later request misses,
replaces the entry and gets n, and the round-robin order above decides which
is later.

One lane, one entry
-------------------

Within one lane, requests for the same client or the same URI reach their
counter in request order, and each sees the count written by the one before.
The client counter forwards a pending write to the next access, and a URI bank
starts its next access only after its write.

Scrub against traffic
---------------------

The background scrub takes slots of the client counter and the URI banks
between requests, on any entry. The order of a scrub access and a request on
one entry is free, because a scrub changes no count that a later access
returns while H stays the same. A scrub access delays a request by at most one
slot.

A write to HALF_LIFE makes the scrub visible. An entry that a pass has scrubbed
before the write keeps the decay at the old H up to the scrub, and its next
access decays it at the new H only from the scrub on. For example, with H 35
for the build-up and H 16 after it, a count of 4 written in the last 256
units before a scrub window and read within 256 units after it returns 5 when
the pass has scrubbed it, and 3 when it has not.

Back-to-back segments of one flow
---------------------------------

The ingress leaves one idle cycle after each segment's last beat. When the
next segment is of the same flow, the parser's loop still holds that flow and
goes on from its own registers, without a read. When segments of other flows
come between (A,B,A or A,B,C,A, even with one-beat segments), the next segment
of A takes A's newest state from the staging registers, the write-back buffer
or the macro, as the specification's forwarding rule gives. The parse
is the same as if the flow's segments had come without a break. This holds for
any split of a request over beats and segments.

Register writes during traffic
------------------------------

A register write takes effect at the clk edge at which the core performs it.
Because reg_clk is asynchronous, the place of that edge among the requests is
free. The scorer reads the weights at the edge that registers a request's
products, and the thresholds one edge later, when it registers the verdict. A
request whose products are registered after the write uses the new weights,
and one whose verdict is registered after it uses the new thresholds. A write
that lands between the two edges gives that one request the old weights and
the new thresholds. WEIGHTS, T_CHALLENGE, T_LIMIT and T_DROP are written in
separate accesses, so requests between them see a mix of old and new values.
To avoid that, change the settings while no request is in flight.

A new H_uri applies to the URI bank accesses granted after the write. A new
H_client reaches the lanes on cfg_half_life one edge later and applies to all
client counter accesses from then on. Because timestamps are kept in a fixed
unit, the first access to an entry after the change decays it with the new H
over the whole time since its last write. No stored count is cleared by the
change.

MBIST during traffic
--------------------

A start of MBIST while traffic runs drops in_ready on all lanes. The requests
whose last header byte was already accepted finish, and their verdicts are
queued. Beats offered after that wait at the port. The test then erases all
contexts and counters. in_ready rises again after the start bit is cleared, and
each flow restarts at REQ_START with sequence number 0. A request that was
split across the test is therefore lost, and its remaining bytes are parsed
from REQ_START on the flow of their segment, with the in_src of their first
beat. The first request that ends in them gets sequence number 0, and the
flow's next one gets 1. Send in_new on the next segment of each flow that was
open, or run MBIST only when no connection is open.

A verdict may wait on vd_* through the whole test. A request that still waits
for a credit when the URI banks enter the test (64 cycles after the start),
because earlier verdicts wait on vd_*, is counted at its URI bank after the
start bit is cleared, so its URI rate counts from the cleared bank, and its
verdict follows then.

Register accesses are served while the test runs. MBIST_STATUS reads busy
until the test ends. A second write of 1 to MBIST_CONTROL while the bit is set
starts nothing.

Resets during a register transfer
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - rst_n at any phase
     - The transfer in flight is abandoned, and all registers return to their
       reset value, so a write already performed is lost. reg_ack falls as
       rst_n is asserted and stays 0 until two reg_clk edges after rst_n
       rises, which is after the core has left reset. If reg_req is still
       high when the port side is released, the port takes it as a new
       request and the core performs it on the reset values. A host that saw
       reg_ack before the reset and dropped reg_req is not served again, even
       where rst_n ends before the port has sampled reg_req low, so its write
       is lost and must be repeated.
   * - reg_rst_n at any phase
     - reg_ack falls by the second reg_clk edge of the reset, and the port
       returns to idle. An access that the port had captured is performed by
       the core, and the registers keep their values. No access is
       acknowledged during reg_rst_n. If reg_req is still high when reg_rst_n
       ends, the port captures it as a new access, which is performed again
       and acknowledged.
   * - trst_n
     - no effect on the register port
