Ingress hold against line rate
==============================

The body hold of runs/07 (commit 29e5a83) closed the port after every beat of
a request that might carry a body and waited for the parser to settle. A
simulation review of that RTL found four loads without bodies, or with bodies
that need no hold, that it slowed below line rate. The workload run now
measures them after its own vectors, in five phases of tests/cases/ingress
(specification, Ingress loads). Each lane must take at least 0.995 of its line
rate, a beat a cycle and one lost cycle a segment boundary, from the phase's
first offer to its last acceptance. With the RTL of a6bf582 every phase
failed:

::

   [24824] workload: ingress phase 1, header names that begin like cont or tran: lowest lane 1 at 0.8712 of its line rate
   [24824] workload: ingress phase 2, seventeen flows in turn: lowest lane 1 at 0.6419 of its line rate
   [24824] workload: ingress phase 3, thirty-two flows in random order: lowest lane 1 at 0.7028 of its line rate
   [24824] workload: ingress phase 4, a chunked upload among eight flows: lowest lane 1 at 0.6536 of its line rate
   [24824] workload: ingress phase 5, a POST opening each flow, 16-byte segments: lowest lane 2 at 0.3331 of its line rate

The segments run of a6bf582 also failed, on 16 flows in turn whose segments
open with the last 4 bytes of a request (143 refused cycles over 63 segment
boundaries).

Causes
------

The ingress counted a line that so far held only the first one to three bytes
of cont or tran as a mark, so a beat that ended after the Co of Connection or
Cookie held the port until the parser had taken it (phase 1). The history
table holds 16 flows, and a continued flow missing from it counted as marked,
so every segment of a seventeenth flow was held (phases 2 and 3). A chunked
body was taken one beat at a time, which gave each of its beats a hold of
about four cycles (phase 4). The parser's answer at the end of a hold cleared
only the current segment's mark, and the flow's history entry kept the mark
that the segment's last beat had stored. Every later segment of that flow was
held again, which in one-beat segments never ended (phase 5).

Fix
---

Commit 10c6fa5 changes hfc_ingress alone:

* A beat that ends inside a begun name sets nothing. The next beat's first
  one to three bytes are compared with the rest of the name as that beat is
  accepted, and it counts as marked if they complete it. A line starts at
  least 16 bytes before its end of headers, so the hold still comes after the
  beat that may end the headers.
* A 512-bit table keeps one bit for every flow, set when a segment ends marked,
  in a chunked body or inside a begun name. A flow missing from the history
  takes its mark from this bit. The bit and the history entry are read for the
  flow offered in each cycle and used in the next, which the segment gap
  allows, and which takes the history lookup off the path from in_flow to the
  ready flag. A flow that was not offered in the cycle before counts as marked.
* The end of each hold writes the parser's answer into the current segment,
  the flow's bit and its history entry: clear if the loop holds the flow
  outside a body and outside a begun framing name, else a body flag.
* The port is held after a beat with a possible end of a marked request, and
  after the last beat of a segment of a flow with the body flag. Other beats
  of a chunked body are taken at the full rate.

A drain after each chunked segment keeps the other flows' requests out of the
chunks' passes, which the latency run's phase 6 checks: another flow's
shortest GET after each 32-byte segment of 24 one-byte chunks still takes 12
cycles, and verdict_latency_cycles stays 13 over all phases.

Commit 264800f drains after a chunked segment only if the segment holds an
LF. A chunk's size line ends with one, so a segment without an LF ends at most
one chunk's data and leaves the loop one extra pass. The latency run gained
phase 7 for this (commit 3050d3d): a chunked body of 24 chunks of 20 to 70
bytes in 32-byte segments, many of them without an LF, with another flow's
shortest GET after each segment. Its GETs take 12 cycles with 10c6fa5 and
with 264800f. A copy of 264800f with no drain after chunked segments at all
gave 28 cycles in phase 6 and 16 in phase 7, so phase 7 sees the passes that a
segment with an LF leaves behind.

Commit 822ae78 sends the opening POSTs of phase 5 in a phase of their own and
starts phase 5 after 20 idle cycles, so that the phase measures the flows
after their bodies and not the POSTs' own decision holds.

Results
-------

The lowest lane of each phase, in bytes per cycle and as a share of its own
line rate, from test=workload with the vectors of 822ae78. The line rate is
that of the lane in the right-hand column, and differs from the left one's by
at most 0.001:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Phase
     - a6bf582 (bytes/cycle, share)
     - 822ae78 (bytes/cycle, share)
     - Line rate (bytes/cycle)
   * - 1, names that begin like cont or tran
     - 11.159, 0.8712
     - 12.805, 0.9996
     - 12.809
   * - 2, seventeen flows in turn
     - 8.231, 0.6419
     - 12.765, 0.9954
     - 12.824
   * - 3, thirty-two flows in random order
     - 9.004, 0.7028
     - 12.766, 0.9964
     - 12.811
   * - 4, chunked upload among eight flows
     - 8.376, 0.6536
     - 12.232, 0.9544 (10c6fa5: 11.371, 0.8872)
     - 12.816
   * - 5, flows after a POST, 16-byte segments
     - 2.674, 0.3331
     - 8.013, 0.9983
     - 8.027

The right-hand column is from 264800f. Phases 1, 2, 3 and 5 gave the same
figures with 10c6fa5. The other figures are unchanged: lane_bytes_per_cycle
12.801, lane_cycles_per_verdict 4.000, hot_uri lane_bytes_per_cycle 12.804 and
verdict_latency_cycles 13.

Synthesis and timing
--------------------

The lane was synthesized with make synth-lane (3 threads), and each netlist
was timed in sta without wires or repair, with constraints/hfc_lane_flow.sdc,
as in runs/07. The present RTL was built from a copy of a6bf582 in the same
way, and gave the figure that runs/07 records for 29e5a83. The table gives the
worst path into the ready flag, and the worst path from each group of ports
where it was taken.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Paths into the ready flag, no wires
   * - a6bf582
     - 45,164
     - 5,928
     - 10,095.1
     - -33.8 ps from rq_done, in_flow -30.9, in_bytes +54.0, in_data +63.5
   * - 10c6fa5
     - 48,128
     - 6,488
     - 10,461.5
     - -19.7 ps from in_bytes
   * - 264800f
     - 47,552
     - 6,489
     - 10,415.2
     - -108.4 ps from rq_done, in_data -76.9, in_flow -58.7, in_bytes -27.0

On the way to 10c6fa5, a first synthesis that looked the segment's state up
in the history combinationally gave -64.8 ps from in_flow, and one that read
the lookup a cycle ahead but compared the name's rest in 16 copies gave -91.0
ps from in_data. Gathering the hit entry's line state first, so that the
beat's bytes only select, gave -19.7 ps.

The figures move by far more than the logic does. 264800f adds a flag that
feeds only the hold after a segment's last beat, a separate flop, yet its
worst paths are the credit sum from rq_done (ripple full adders in RVT cells)
and the possible ends from in_data, neither of which changed since a6bf582.
Synthesis without wires does not time these paths tightly, and the figures
only bound the logic depth. The layout's own timing of the ingress (+4.24 ps
flat in runs/06, after repair) is the figure that counts, and it was not run
for this RTL.

The 512 flow bits and their read cost about 2,400 to 3,000 cells and 320 to
370 um2 of synthesized area (3.2 to 3.6%). Scaled by the placed lane's growth
over synthesis (46,604 placed cells for 45,164 synthesized), this is about 1.8
points of the lane's core, from 54.2% to about 56%, under the 57% that the
floorplan check allows. That is an estimate, because the lane was not placed.

First segment at an idle port
-----------------------------

The first segment of each test=segments sub-run arrives at an idle port, so
its flow was not offered in the cycle before and no lookup was ready for it.
The ingress counted such a flow as marked, and the possible end in the
segment's first beat cost a hold of four cycles. Commit f13beda takes that
beat as unmarked and reads the history entry and the flow's bit as the beat is
accepted, as the port does for every offered flow. In the next cycle the
result sets the segment's state, and starts the hold if the flow was marked
and the beat held a possible end, or held an LF and in_eos in a body. A
marked flow is then held one beat later than a flow read ahead. The lookup
reaches the ready flag only through flops, so in_flow keeps the 9-bit compare
as its only term on that path.

::

   [17935] segments: 4 bytes opening each segment, flows in turn: lane 0 took 5677 bytes in 388 beats and 64 segments, 63 cycles refused

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - test=segments, sixteen flows in turn
     - ea07da4
     - f13beda
   * - 3 bytes opening each segment, refused cycles
     - 63
     - 63
   * - 4 bytes opening each segment, refused cycles
     - 67
     - 63
   * - Allowed (segment boundaries)
     - 63
     - 63

The other figures of the bench stay as they were: verdict_latency_cycles 13
(phases 6 and 7 at 12 cycles), lane_cycles_per_verdict 4.000, and ingress
phases 1 to 5 at 0.9996, 0.9954, 0.9964, 0.9544 and 0.9983 of line rate.

The lane was synthesized again with make synth-lane (3 threads) and timed
without wires as above. The same timing of an ea07da4 netlist gave the
264800f figures of the earlier table again, so the two columns compare
directly:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Paths into the ready flag, no wires
   * - ea07da4
     - 47,552
     - 6,489
     - 10,415.2
     - -108.4 ps from rq_done, in_data -76.9, in_flow -58.7, in_bytes -27.0
   * - f13beda
     - 47,177
     - 6,494
     - 10,404.4
     - -84.7 ps from in_data, in_flow -55.2, rq_done -35.3, in_bytes +1.6

The worst path of the whole f13beda netlist, -86.6 ps, ends at the flow-bit
read register (lookup_mark) from in_flow, and is -72.2 ps in ea07da4. It ends
at a flop and not at the ready flag.

Still open
----------

Phase 4 is a listed miss. A chunked upload still costs a drain of about four
cycles after each of its segments that holds an LF, and one flow in eight
carrying chunks of 128 to 512 bytes gives 0.954 of line rate.

A trial copy of 72bcded, not committed, drained only after a chunked segment
with three or more LFs, decided one cycle behind the port from the buffered
codes. A chunk boundary brings two LFs, so the segments of phase 4 were no
longer drained. Phase 4 rose only to 0.9776, and latency phase 7 rose to 15
cycles, above the limit of 14. A segment with one chunk boundary therefore
leaves passes that another flow's GET waits for, and phase 4 also loses
cycles outside these drains. The fix needs a measure of the loop's own
backlog rather than a count of LFs.

test=segments passes since f13beda (see above).

The late hold of f13beda, for a marked flow whose first beat arrives at an
idle port with a possible end, is not reached by the bench. A counted copy of
fe4a120 saw 47 late lookups over all runs (test=segments, idle, resets and
tap_mbist) and no late hold. A test that ends a body's headers in such a beat
is still missing, and the mutants run will likely show it.

Not run
-------

The lane was not placed or routed, so utilization, flat timing at the ingress
and the layout's estimate are not checked. Mutants, coverage, equivalence and
the four-state runs on netlists were not run. The four-state run on the RTL
(make fourstate) passes, and so do the lane's unit tests of the ingress and
the lane and the model's tests. ``signoff run signoff/hfc_top.toml --only
lock,design,bench`` and the same run of signoff/hfc_lane.toml end PARTIAL,
with lock and design passing and bench OPEN on the two rows above in
signoff/pending. Because the workload run fails, the bench figure
lane_bytes_per_cycle is taken from test=hot_uri (12.804), and the workload
run's own 12.801 is not counted. The power of the workload run was not
measured again. Its window now ends at the power_end_ns figure, printed before
the ingress loads, which leaves it as it was.

Layout of the ingress changes
-----------------------------

The RTL of f13beda was placed and routed at both levels (commit f9ddb33). The
lane holds 56.4% of its core, within the layout check's 57%. Flat timing of
the layout of ea07da4 had failed by 13.97 ps, from in_data[194] to the ready
flag of u_lane1:

::

   397.04  797.04 v input external delay
   ...     931.09 v rebuffer9237/Y (BUFx12f_ASAP7_75t_SL)      top wire, 134 ps
   ...    1313.04 v u_lane1/u_ingress.ready_flop$_SDFF_PP0_/D  lane, 382 ps
   341.80 1341.80   clock network delay (propagated)
           -13.97   slack (VIOLATED)

The lane's own timing of the same path, against its 500 ps input budget, had
27.6 ps to spare. The flat path fails because the top's buffered wire to the
east lane takes 134 ps against the 100 ps that the budgets give it, and the
lane's ingress registers are clocked 55 ps before the top's mean arrival,
where the lane alone sees 35 ps. Commit 042d6e1 therefore makes the layout
aim 30 ps inside the lane's ingress budget and 20 ps inside the top's, in the
flow constraints only. The sign-off budgets are unchanged. Flat timing then
passed on ea07da4 (+5.41 ps), but on f13beda the east lanes' in_ready failed
by 17.56 ps, because the reference clock pin of the top's output budget
arrives 44 ps before the lane's ready flag. Commit a2632bf aims the layout 40
ps inside the lane's in_ready budget and 30 ps inside the top's as well.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup at SS
     - Flat hold at FF
     - Worst path
   * - ea07da4, flow budgets as signed off
     - -13.97 ps
     - +10.33 ps
     - in_data to u_lane1 ready flag
   * - ea07da4, ingress aimed inside
     - +5.41 ps
     - +9.03 ps
     - u_lane2 aligner to parser
   * - f13beda, ingress aimed inside
     - -17.56 ps
     - +5.08 ps
     - u_lane1 ready flag to in_ready[1]
   * - f13beda, ingress and in_ready aimed inside
     - +14.33 ps
     - +9.94 ps
     - in_data to u_lane1 ready flag

Phase 4 of the ingress loads stays below line rate. Because the sign-off's
gate-level, coverage and mutant checks need every bench run to pass, commit
f9ddb33 moves its bar out of the run: test=workload prints the phase's share
as the figure chunked_upload_line_share, and each sign-off configuration
holds it to 0.995 by a goal. The goal fails at 0.9544 and stands in
signoff/pending. Phases 1, 2, 3 and 5 keep their bar inside the run.

Third attempt: release on the loop's backlog
--------------------------------------------

A trial copy of 342d5eb, not committed, ends the hold after a chunked segment
as soon as the loop's own state shows that every beat still queued costs one
pass. While the loop is in chunk data it reports the flow it holds and how
many whole beats of the chunk remain (the remaining length over 16, up to 7).
The ingress counts the beats accepted and not yet retired in a 4-bit register.
Besides the drain as before, the hold ends in the first cycle in which the
loop holds the segment's flow, the chunk's whole beats are at least the beats
not yet retired, and at most four beats are not yet retired. The next
segment's first beat reaches the loop three cycles after it is accepted, so
four beats ahead of it at one pass each do not delay it. Every term comes from
a flop: the loop's mode, remaining length, flow and held flag, the count, and
the flow of the last accepted beat. The in_* pins gain no term on the path to
the ready flag.

Every run of tb/run_bench.sh passes with the trial, test=workload and
test=latency included:

::

   [20818] workload: ingress phase 4, a chunked upload among eight flows: lowest lane 1 at 0.9729 of its line rate
   test=latency              1398 ms  BENCH PASS  verdict_latency_cycles 13

.. list-table:: Lowest lane's share of its line rate, and the largest latency over the four lanes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - 342d5eb
     - Trial
     - Trial, no hold after chunked segments
   * - ingress phase 1
     - 0.9996
     - 0.9996
     - 0.9996
   * - ingress phase 2
     - 0.9954
     - 0.9954
     - 0.9954
   * - ingress phase 3
     - 0.9964
     - 0.9964
     - 0.9964
   * - ingress phase 4 (chunked_upload_line_share)
     - 0.9544
     - 0.9729
     - 0.9811
   * - ingress phase 5
     - 0.9983
     - 0.9983
     - 0.9983
   * - latency phases 1 to 5 (cycles)
     - 12, 13, 12, 13, 12
     - 12, 13, 12, 13, 12
     - 12, 13, 12, 13, 12
   * - latency phases 6 and 7 (cycles)
     - 12, 12
     - 12, 12
     - 28, 16

The trial gave the same figures with a limit of five or six beats not yet
retired instead of four. The hold then ends when the loop is back in chunk
data after a chunk boundary, not on the count.

The trial misses the goal, and no change to this hold alone can meet it. A
simulation trace of lane 1 counted the refused cycles of phase 4, beyond the
one after each segment, over the phase's 1,615 cycles at line rate. The share
of 0.995 leaves about 8 of them. The column for 342d5eb was traced with the
trial's release turned off, which gives 342d5eb's share of 0.9544 again.

.. list-table:: Refused cycles of lane 1 in ingress phase 4
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cause
     - 342d5eb
     - Trial
     - No hold after chunked segments
   * - holds at the upload's end of headers and at its last chunk
     - 18
     - 16
     - 16
   * - holds after the nine chunked segments with an LF
     - 57
     - 27
     - 0
   * - aligner full behind a chunk boundary's passes
     - 0
     - 0
     - 13
   * - all, against about 8 allowed
     - 75
     - 43
     - 29

The two decision holds of the upload alone take twice that budget, and the
three extra passes of each chunk boundary cost port cycles even without a
hold, once the aligner and the class stage are full. The goal therefore needs
the decision holds to end before the loop has decided, and the boundary passes
to be overlapped with admission. Both change the admission rule itself, which
this attempt did not. The RTL therefore stays at 264800f's drain, and
bench_min_chunked_upload_line_share stays in signoff/pending at 0.954, the
figure of the committed RTL.

The lane was synthesized with make synth-lane (2 threads) and timed without
wires as before, against constraints/hfc_lane_flow.sdc. The trial's release
terms reach the ready flag about 12 gate levels after the loop's registers,
with 492.9 ps of slack. Its worst path from any register into the ready flag
starts at the last-entry pointer, which now also selects the held segment's
flow, and has 96.8 ps of slack against 131.0 ps for 342d5eb. The worst paths
from the ports move by synthesis noise, as before.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Paths into the ready flag, no wires
   * - 342d5eb
     - 47,536
     - 6,494
     - 10,444.4
     - -78.0 ps from in_flow, in_data -57.9, rq_done -40.9, in_bytes +7.2
   * - Trial
     - 47,804
     - 6,498
     - 10,449.0
     - -49.9 ps from in_data, in_flow -30.5, rq_done -25.1, in_bytes -22.3

The lane's unit tests of the ingress and the lane pass with the trial, whose
ingress unit test ties the new inputs to a loop outside chunk data. The trial
was not placed, and mutants, coverage and the sign-off bench were not run on
it.
