Latency behind a request with a body
====================================

The latency run gained two phases (commit 17acd1b). Each sends, on one flow,
a POST and then the shortest GET (``GET x HTTP/1.1`` with two CR LF pairs).
Phase 4 gives the POST a Content-Length body of 1, 6 or 16 bytes, and phase 5
a chunked body, either one 2-byte chunk or chunks of 1 and 3 bytes, each
followed by the last chunk. Each body ends once at every byte of a beat. The
vectors come from the reference model, whose verdicts the RTL matched. With
the frozen RTL the run failed:

::

   [9227] latency: lane 0 phase 4: largest latency 18 cycles
   [9227] latency: lane 0 phase 5: largest latency 23 cycles
   FIGURE verdict_latency_cycles 23
   BENCH FAIL verdict_latency_cycles 23 is above 14

Cause
-----

A probe bound into the testbench for these runs (not kept) printed the lane's
ingress and parser loop in each cycle. For the 1-byte body that ends at byte
1, with the POST's end of headers at byte 0 of the same beat, lane 0 gave:

::

   cycle  port                              parser loop
   5387   accepts 16 bytes, end at byte 0
   5388   accepts 4 bytes, end at byte 3
   5390                                     LINE_CR pass stops at the end of headers
   5391                                     DECIDE_WAIT
   5392                                     DECIDE_CONVERT
   5393                                     DECIDE_SCALE
   5394                                     DECIDE
   5395                                     BODY pass from byte 1 stops at the body's end
   5396                                     REQ_START pass from byte 2 takes the beat
   5397                                     GET's end of headers
   5399   vd_valid, POST (12 cycles)
   5406   vd_valid, GET (18 cycles)

The GET's beat was admitted in the cycle after the POST's, because the
admission rule counts request ends and not the loop's cycles. The loop then
spent seven cycles on the POST's last beat (the stopped pass, four decision
cycles, the body's pass and the rest of the beat), and the GET's beat waited
six of them in the parser's FIFOs. A chunked body adds three passes for each
chunk, which gave 23. The parser cannot do this work in fewer cycles without
several dependent steps in one loop cycle, and the ingress cannot refuse the
GET's beat by its own bytes, since in_ready comes from a flop and the path
from in_data to it already takes about 330 ps (runs/06).

Fix
---

Commit d59711f made the ingress hold the port after a possible end of headers
of a request that may announce a body, until the ingress buffer is empty,
every accepted beat has been taken by the parser's loop and the loop is not
deciding. The ingress follows the line starts of each flow one beat behind
the port and marks a request whose header line begins with cont or tran, in
any case. A framing header line begins at least 16 bytes before its request's
last header byte, so the mark is known from earlier beats when the beat with
the end of headers arrives. At the end of a hold the loop reports whether the
flow is free of framing, which keeps the mark through a chunked body. Phases 4
and 5 then gave 13 and 12.

A new phase 6 (commit 652a621) sends a POST with 24 one-byte chunks in 32-byte
segments, and the shortest GET of another flow after each segment. It failed
at 28 cycles, with the frozen RTL and with d59711f alike, because chunk beats
carry no possible end, were admitted at full rate, and queued three passes a
chunk in front of the other flow's GET. Commit 272c0b1 holds the port after
every beat of a marked flow instead, so a chunked body is admitted one beat at
a time. Phase 6 then gave 12.

The lane's synthesis of 272c0b1 put the admission path from in_flow to the
ready flag at -103.1 ps in a timing without wires, against -62.7 ps for the
frozen RTL (the next section gives the method). Commit 29e5a83 stores a 3-bit
code for each byte of a buffered beat and follows the mark from those codes,
and reads a segment's mark through the registered hits of the history lookup.
Every bench run then gave the same figures and the same number of holds.

The specification gives the rule under Ingress and admission, Requests with a
body. The ingress unit test gained two cases: the beat after such an end of
headers waits while the parser decides, and look-alike names (Connection,
Cookie, Trailer, TE) are not held. Each case failed on a copy of the ingress
that predicted nothing or compared only the first letter.

The case of the first trace with the fix:

::

   cycle  port                              parser loop
   5395   accepts 16 bytes, end at byte 0
   5396   in_ready 0, the GET's beat waits
   5398                                     LINE_CR pass stops at the end of headers
   5399                                     DECIDE_WAIT to DECIDE (4 cycles)
   5403                                     BODY pass stops at the body's end
   5404                                     REQ_START pass takes the beat
   5407   accepts 4 bytes; vd_valid, POST (12 cycles)
   5410                                     GET's end of headers
   5419   vd_valid, GET (12 cycles)

Results
-------

The GET's latency by the byte of a beat that holds the body's last byte (0 to
15), largest over the four lanes, from test=latency run with +trace:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Body
     - Frozen RTL
     - Commit 29e5a83
   * - Content-Length 1
     - 17 18 18 18 18 18 18 18 18 18 18 18 18 18 18 17
     - 13 12 12 12 12 12 12 12 12 12 12 12 12 12 12 12
   * - Content-Length 6
     - 18 18 18 18 18 17 18 18 18 18 18 18 18 18 18 17
     - 13 13 13 13 13 13 12 12 12 12 12 12 12 12 12 12
   * - Content-Length 16
     - 18 18 18 18 18 18 18 18 18 18 18 18 18 18 18 16
     - 13 13 13 13 13 13 13 13 13 13 13 13 13 13 13 12
   * - chunked, one 2-byte chunk
     - 19 18 19 19 18 19 18 19 18 19 19 18 20 20 20 19
     - 12 at every byte
   * - chunked, chunks of 1 and 3 bytes
     - 23 22 22 22 21 22 21 22 22 21 22 22 21 22 21 20
     - 12 at every byte

The POST took 12 cycles in every case. The 13s are the body's pass that stops
early in the beat after the POST's end of headers. In phase 6 the other
flow's GETs took at most 28 cycles with the frozen RTL and 12 with the fix.

=============================  ===========  ===============
Figure                         Frozen RTL   Commit 29e5a83
=============================  ===========  ===============
verdict_latency_cycles         28           13
lane_bytes_per_cycle           12.801       12.801
lane_cycles_per_verdict        4.000        4.000
hot_uri lane_bytes_per_cycle   12.804       12.804
=============================  ===========  ===============

The figures of the fix come from ``signoff run signoff/hfc_top.toml --only
lock,design,bench`` and the same run of signoff/hfc_lane.toml, both PARTIAL
with lock, design and bench passing, and from tb/run_bench.sh, where all 12
runs pass in 27 s of simulation. The frozen RTL's come from tb/run_bench.sh
and from test=latency with the new vectors. The probe counted the holds: none
in test=workload and test=hot_uri, one in lane 3 of test=virus, whose random
request lines can begin with c or t, 161 a lane in test=latency, and 224 to
1,079 a lane in test=segments and test=random.

Synthesis and timing
--------------------

The lane was synthesized with make synth-lane (3 threads), and each netlist
was timed without wires or repair, with the lane's flow constraints:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 22 23

   * - RTL
     - Cells
     - Registers
     - Layout estimate of synthesis
     - Worst path into the ready flag, no wires
   * - frozen (0b7de66)
     - 42,258
     - 5,760
     - met, 6 ps to spare
     - -62.7 ps
   * - commit 272c0b1
     - 44,144
     - 5,838
     - missed by 71 ps
     - -103.1 ps
   * - commit 29e5a83
     - 45,164
     - 5,928
     - missed by 1 ps
     - -33.8 ps

The worst path into the ready flag starts at in_flow for the frozen RTL and
272c0b1, and at rq_done for 29e5a83. The cell counts stay well under the limit
of 56,000. The estimate's worst path
moves between runs: for 272c0b1 it lay in the parser's field stage, which the
change does not touch, and for 29e5a83 it is the ready flag's own output to
in_ready, whose flop now also enables the 96 code flops. The worst ingress
input path of 29e5a83 has +72.7 ps in the estimate, where the frozen RTL's
(in_flow to the ready flag) had +35.7 ps.

Not run
-------

The lane was not placed or routed with this RTL, so its flat timing at the
ingress, whose margin was +4.24 ps in runs/06, is not checked again. Mutants,
equivalence and the four-state run on netlists were not run; the four-state
run on the RTL (make fourstate) passes. Coverage of the lane (signoff --only
coverage) passes with 98.9% of lines and 99.0% of branches, where the frozen
RTL had 99.3% and 99.1%: the bench no longer reaches the loop's forwarding of
a flow that left it the cycle before (hfc_parser_loop.sv, the branch that
takes the staged state), which the random run reached before through the
passes that queued behind bodies. The parser's unit test still takes it 77
times. The new logic adds mutant
sites in hfc_ingress and hfc_parser_loop that no mutants run has drawn yet.
