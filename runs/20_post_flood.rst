POST floods at line rate: Content-Length decision in the loop
=============================================================

The specification asks every lane to take headers, flow counts and bodies at
its line rate. Release 1.2 charged a beat that ends the headers of a request
with a length mark 6 + max(1, L') loop cycles, and a line that begins with cont
(Content-Type, Content-Encoding, Content-Language) set that mark. Six ingress
loads were added to test=workload as phases 10 to 15 (commit ba4d2df, figures
from a7028b1): POST floods among 8, 17 and 32 flows, GET requests with
Content-Type, Content-Encoding and Content-Language headers, GETs and POSTs
with bodies that end at segment and beat edges, and a chunked POST flood.
Phases 1 to 9 are unchanged.

With Host, User-Agent, Content-Type and Content-Length, a POST's head is at
least 82 bytes, so the floods of phases 10 to 12 have requests of 98 to 128
bytes with bodies of 0 to 29 bytes.

Release 1.2
-----------

Measured on the RTL of release 1.2 with the vectors of ba4d2df (tb/run_bench.sh,
all 12 runs passing). A trace of lane 0 in phase 10 found 1,479 cycles lost
over 2,878 cycles of line rate. The loop's own work took 1,285 of them: 1,196
decision cycles (four for each nonzero Content-Length) and 404 extra passes.
The backlog term added 193 cycles and the M term 39. In phase 13 the loop
spends one pass a beat and the whole loss is the charge of the cont lines,
each end of headers charged 7 and closing the port for a cycle.

Design
------

The loop follows the Content-Length value beside its pass (hfc_parser_length),
by the rules of the field stage, so the pass that finds the end of headers
knows the value and selects LOST, BODY or REQUEST_START with no decision
cycle. A Transfer-Encoding name keeps the two decision cycles, since only the
field stage reads the chunked value. The field stage takes the value's line
state from the loop, and its own Content-Length logic is gone. When the value
was complete before the beat, the pass that finds the end restarts behind a
body that ends inside the beat. (The first version also took the beat whole
for a body that runs on and set the next beat's start behind a body ending
there; that part was dropped for area, see Layout.) The ingress charges an end of headers with only a length mark
2 + max(1, L'), or 1 + max(1, L') when no marked line is open at its first
byte and it opens no segment, and keeps the port open for it while the charge
fits under U_max. The loop reports every end of headers without a
Transfer-Encoding name, which clears a stale chunk mark.

.. list-table:: Lowest lane's share of its line rate (test=workload)
   :header-rows: 1
   :widths: 32 13 13 14 14 14

   * - Phase
     - release 1.2
     - loop decision
     - known value
     - 0fc974d
     - 99a08e5
   * - 10, POST flood, 8 flows
     - 0.6596
     - 0.9577
     - 0.9712
     - 0.9712
     - 0.9359
   * - 11, POST flood, 17 flows
     - 0.6329
     - 0.8383
     - 0.8483
     - 0.8483
     - 0.8271
   * - 12, POST flood, 32 flows
     - 0.6120
     - 0.6886
     - 0.6904
     - 0.6904
     - 0.6847
   * - 13, GETs with Content-* headers
     - 0.7289
     - 0.9836
     - 0.9878
     - 0.9878
     - 0.9812
   * - 14, GETs and POSTs, bodies at edges
     - 0.8031
     - 0.9822
     - 0.9878
     - 0.9878
     - 0.9742
   * - 15, chunked POST flood
     - 0.6358
     - 0.6358
     - 0.6358
     - 0.6358
     - 0.6256

The second column is the loop decision with the in-pass body skip and the
charge 2 + max(1, L'), uncommitted. The third is commit 013a164, which adds the
charge for a known value and the report of ends of headers. Commit 0fc974d
builds the skip's table with fewer gates and gives the same figures. Commit
99a08e5 is the design as it stands: without the skip and the lower charge (see
Layout), and with the changes of the latency cases below. Phases 1 to 9 kept
their figures (0.9996, 0.9954, 0.9964, 0.9957, 0.9983, 0.8638 and 0.9995), and
every run passed. Without the skip and the lower charge, before the latency
changes (61fe826), phases 10 to 15 read 0.9375, 0.8284, 0.6855, 0.9836, 0.9770
and 0.6358.

What is still lost
------------------

A trace of phase 10 on the loop decision found the loop idle in 519 of 3,021
cycles of lane 0, while the port refused about 125 cycles outside segment
gaps. The refusals come from the admission, not from the loop: the length-only
exception needs U' <= 3 (or 4 for a known value), and U_max - U_0 leaves two
cycles for a charge that is an upper bound. Only an ingress that reads the
Content-Length value, and the exact header names, could charge these beats
exactly.

In phases 11 and 12 most beats of a flow that misses the 16-entry history table
are taken with every mark, the chunk mark included, because the 512-bit flow
table keeps one bit a flow. In lane 0 of phase 11 the chunk mark was set on
1,520 of 2,555 accepted beats, each then charged 1 + L and closing the port at
its possible ends. A second bit a flow, for the chunk mark alone, would cost
about 512 flops, which the lane's utilization (57% at most) does not allow.

Phase 15 is bounded by the loop: each chunked POST costs the end of headers,
two decision cycles, the size line, the data, the last chunk and the trailer.

Layout
------

The first layout of 013a164 placed 57,434 cells at 57.7% of the lane's core,
over the limit. The skip's table was then built from one subtraction with the
start selected before its window (0fc974d), which took the loop from 11,316 to
10,500 gates in a generic synthesis (yosys synth and abc, 13 gate types). Its
layout still filled 57.8%. The tree builder had made 494 clock leaves of about
13 sinks, against 190 of about 35 in release 1.2 with the same settings, so
the lane's tree now fills leaf clusters up to 36 sinks (a43ddda), which gave
183 to 256 leaves. With that, a skip of bodies that end inside the beat only
filled 57.2%, and without the skip and the lower charge (61fe826) the lane
filled 56.9%, with 34.8% SLVT cells. On that layout (a2b0c25) sign-off slack
was +26.0 ps setup and +11.1 ps hold (signoff --only slack,electrical). The layout of 99a08e5
fills 56.8% of the lane's core (32.8% SLVT) and 47.9% of the top's, with
sign-off slack of +13.0 ps setup and +10.7 ps hold in the lane and +24.1 ps
and +14.9 ps at the top.

Latency cases
-------------

The design review of the changed plan (doc/design_review.rst, V1 to V15) gave
five admission cases, now latency phases 16 to 20. On 61fe826 phase 17 took 15
cycles and phase 18 took 16.

* Phase 18: a first beat at an idle port, with no lookup ready, ends a chunked
  request's headers, holds its last chunk and starts a GET. The port reopens
  while the backlog of 6 sits in that beat, which has not reached the loop, so
  the GET's beat waits four cycles.
* Phase 17: the loop keeps request records two cycles apart, and a request end
  right behind another one waits a cycle that no charge held. The first POST's
  body also ends in the first beat of a continued segment, whose stop is not
  charged.

Four fixes were tried, each with the bench and a routed lane:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 14 14

   * - Change
     - phase 17
     - phase 18
     - phase 10
     - lane core
     - kept
   * - count of the cycles until the loop finishes its beats, and a cycle more
       for a request end behind another (ee76c62)
     - 14
     - 14
     - 0.9332
     - 57.3 to 57.5%
     - no
   * - the count alone
     - 15
     - 14
     - 0.9332
     - 57.4%
     - no
   * - the extra cycle alone
     - 15
     - 16
     - 0.9375
     - 56.4%
     - (part of the last row)
   * - the extra cycle, and a hold of c - 5 cycles behind an end of headers
       with M at a backlog of 2 or less (99a08e5)
     - 15
     - 14
     - 0.9359
     - 56.8%
     - yes

The count was the costliest: it put an adder and a bound on the ready flag's
path, and timing repair added about 1,000 cells. Charging every continued
segment's first beat a cycle more would also fix phase 17, but it took phase 10
to 0.8856, phase 13 to 0.9219 and the chunked upload of phase 4 to 0.9914,
below its bar. Phase 17 is therefore held by the sign-off's goal on
verdict_latency_cycles and listed in signoff/pending; the run bars every other
phase.

Tests of the survivors of the top's mutant draw on this RTL
-----------------------------------------------------------

A draw of the top on 10bc5b2 (signoff --only lock,design,bench,coverage,mutants)
caught 25 of 30 over all (bar 85%) and 14 of 20 in control logic (bar 70%).
Two segments cases were added for its survivors: Content-Length values with
runs of leading and trailing blanks crossing every beat offset, which fail on
every live form of an inverted keep bit in hfc_parser_length's scans (the
draw's mutant 7), and chunk data ending one or two bytes before a beat's end
with an illegal byte, which fail on the draw's mutant 101 (last_lf inverted).

The draw of the top on 330b645, which holds both cases, caught 26 of 30 over
all (86.7%) and 15 of 20 in control logic (75%), and passed. The survivors in
control logic are the parser loop's skip-branch consume and entered flag,
which a proof outside the project showed equal to the design, the client
counter's scrub pass count, the write-back buffer's pick, and the
chunked-name flag after a trailer, which a trailer's request has already
cleared. The lane's draw was not run.

IR ECO targets
--------------

The runs before the ECO on the layout of 99a08e5 (make
signoff-lane-ireco-before and signoff-top-ireco-before) gave 3.094 mV at 39.05
mW of virus power in the lane and 8.688 mV at 181.11 mW at the top, and the
lane's ECO (make lane-eco) found 227 clock buffers under no strap pair and
moved 219 of them. By the specification's method the targets are now 0.0528
mV/mW and 249 moved cells in the lane and 0.04797 mV/mW at the top. On the
lane's ECO layout, signoff --only power,ir,frozen of hfc_lane_ireco gave 1.339
mV at 39.07 mW (0.0343 mV/mW), 219 cells moved and 640 nets rerouted, with the
frozen check passing. Its timing and the top's ECO were not run.
