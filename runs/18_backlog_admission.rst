Chunked uploads at line rate: backlog admission
===============================================

Release 1.1 (525b2cf) missed one goal: ingress phase 4 of the workload run, a
chunked upload of 128- to 512-byte chunks among eight flows, took 0.9544 of
line rate against 0.995. runs/09 had traced lane 1 and found the admission
rule to be the limit. The holds at the upload's end of headers and at its last
chunk took 16 to 18 refused cycles, the holds after chunked segments with an
LF took 57, and even with no hold at all the three extra passes at each chunk
boundary filled the aligner (13), against about 8 that 0.995 allows.

Design
------

The specification now gives the new rule (Ingress and admission, Requests
with a body, and Pipeline and passes):

* The ingress no longer holds the port until the parser has drained. It
  charges each accepted beat an upper bound of the loop cycles it costs, from
  codes kept with the beat, and counts the backlog U: the charges of the beats
  not yet finished, less the loop cycles already spent on the oldest. The
  loop reports its cycles and retirements. The port closes while U + 1 would
  exceed U_max = 6.
* The loop takes a chunk boundary in one pass: a pass in CHUNK_END takes the
  CR LF, the size line and the start of the data, and a pass that ends a size
  line enters the data. A pass that takes a beat whole with a body or chunk
  ending in the segment's next beat starts that beat behind the end, so the
  end costs no pass. A beat that ends a request's headers stays at the head
  of the class stage until its decision is made.
* The framing mark is split into a length mark (a line that begins with
  cont) and a chunked mark (tran), which set the decision's charge. The loop
  reports each finished trailer by flow, and only that clears the chunk mark.
* A request end accepted while U is above 4 closes the port for a cycle.

The third design review (doc/design_review.rst, T1 to T11) worked the cases
that the change asked for through the plan and found eight serious faults.
Each has a test in test=latency phases 9 to 15 or in test=workload ingress
phase 8. Its cases were built into the bench before the RTL's fixes, and the
first RTL failed one of them, as below.

Attempts
--------

Each row is the full bench (tb/run_bench.sh) on the RTL named, or on a scratch
copy with the one change named. Phase 4 is the lowest lane's share of its
line rate, and latency the largest over every phase of test=latency.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Ingress phase 4
     - Latency (cycles)
     - Small chunks (phase 7)
   * - 361d520 (release 1.1)
     - 0.9544
     - 13
     - 0.6960
   * - 8f38790, U_max 5
     - 0.9908
     - 14
     - 0.8283
   * - 8f38790, U_max 6
     - 0.9957
     - 13 (phases 1 to 8)
     - 0.8653
   * - 8f38790, U_max 7
     - 0.9963
     - 14
     - 0.8829
   * - 8f38790 with latency phases 9 to 15
     - 0.9957
     - **15** (phase 10)
     - 0.8653
   * - next-beat start added
     - 0.9957
     - **15** (phase 10)
     - 0.8653
   * - and the closure behind request ends, U above 3
     - **0.9945**
     - 14
     - 0.8612
   * - the same, U above 5
     - 0.9957
     - **15**
     - 0.8653
   * - the same, U above 4, and the exact Transfer-Encoding charge (8209834)
     - 0.9957
     - 14
     - 0.8638

Phase 10 sends a Content-Length body that ends at bytes 0 to 3 of a later
beat, followed by four shortest GETs. Its fourth GET reached 15 cycles:

::

   latency: phase 10: 1280 verdicts, largest latency 15 cycles

Four request ends in consecutive beats already take the fourth to 14 cycles
with no backlog, because the client counter takes one request per two cycles,
and the body's end cost one pass that no charge covered. Starting the next
beat behind the body's end removed that pass, but the burst still started
behind the backlog of the decision. Closing the port for a cycle behind a
request end accepted while U is above 4 keeps such a burst from starting,
and phase 4 keeps its share, because the decision of a chunked upload is
charged exactly when only a size line follows its end of headers.

Results of the bench
--------------------

From tb/run_bench.sh on the RTL of 8209834 with the vectors of this record's
commit:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - 361d520
     - This commit
   * - ingress phases 1, 2, 3, 5 (share of line rate)
     - 0.9996, 0.9954, 0.9964, 0.9983
     - 0.9996, 0.9954, 0.9964, 0.9983
   * - ingress phase 4, chunked_upload_line_share
     - 0.9544
     - 0.9957
   * - ingress phase 7, small_chunk_upload_line_share (no bar)
     - 0.6960
     - 0.8638
   * - ingress phase 8, plain requests after each flow's upload
     - not run
     - 0.9995
   * - verdict_latency_cycles, phases 1 to 8
     - 13
     - 13
   * - verdict_latency_cycles, phases 9 to 15
     - not run
     - 14
   * - lane_bytes_per_cycle, lane_cycles_per_verdict
     - 12.801, 4.000
     - 12.801, 4.000

Mutants
-------

``signoff run signoff/hfc_lane.toml --only lock,design,bench,coverage,mutants
-j 6`` on bff9ddf passed, with coverage 4 of 4. The same run of
signoff/hfc_top.toml failed mutants at 24 of 30 (80%). Two survivors were in
the new ingress code:

* hfc_ingress.sv:763, the length mark of a continued segment's first beat
  taken only with in_new. Latency phase 13 gained Content-Length lines that
  end a segment, with the end of headers in the flow's next segment and
  another flow's burst of four GETs behind it. A copy with this mutant fails
  test=latency at 17 cycles.
* hfc_ingress.sv:735, the length check of a begun name's rest inverted in
  one bit. It changes only whether a beat of one or two bytes that completes
  cont marks itself, and such a beat cannot hold its request's end of headers,
  whose name line starts at least 16 bytes earlier. The mark is still set one
  cycle later from the beat's codes. A copy with it passes every run, and no
  legal traffic shows it at a port.

The lane's survivor at hfc_ingress.sv:720 (the chunk mark never cleared) is
caught by ingress phase 8, which falls to 0.8892 on a copy with it. The
mutants of both levels were not run again on the final RTL.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2)
   * - 361d520
     - 47,536
     - 6,494
     - 10,444.4
   * - 8209834 (this record's RTL)
     - 48,720
     - 6,612
     - 10,545.0
   * - counts formed at the port (dropped)
     - 48,719
     - 6,634
     - 10,544.5

The layout of 8f38790 passed sign-off timing of the lane (``signoff run
signoff/hfc_lane.toml --only slack,corners``: setup +30.9 ps at SS, hold +14.2
ps at FF) and flat timing (+16.13 ps, +12.79 ps). On 8209834 flat timing
first failed at -12.40 ps from in_data[244] to the new count of framing ends
in flight, which took the beat's bytes. Counting them from the buffer's
entries gave +25.28 ps and +16.63 ps. The placed lane then held 55,318 cells
and 57.3% of its core, above the layout check's 57%.

Three attempts followed, each placed and routed at both levels:

* The beat's LF counts for its charge are formed at the port and stored with
  it, instead of from its codes in each buffer entry: 57.1% in a scratch
  build of the lane.
* With that, the lane one width grid (0.432 um) wider, 117.936 x 177.12 um,
  which makes the top 238.032 x 419.04 um (99,745 um2, goal 99,800): the lane
  held 57.02%, and flat timing failed at -20.49 ps from in_flow through the
  history lookup to the stored counts, because an end at byte 0 or 1 rests on
  the flow's history.
* The counts behind those two ends formed from the beat alone and only
  selected by them, and the charges five bits wide, on the wider lane: 57.02%
  again (7,300.5 um2 of cells), and flat timing -87.31 ps with a skew of 50.46
  ps, from in_data[247] to the lane's ingress buffer, with the top's clock
  reaching the port 41 ps later than before. The wider outline was dropped.
* The same RTL on the lane's own outline: 57.4% (7,331.2 um2 of cells), and
  flat timing -66.58 ps from in_data[179] to the stored counts. Counting the
  LFs at the port puts a 16-bit population count behind in_data, which the
  lane's 500 ps input budget does not hold.

The RTL therefore stays at 8209834, whose layout passes flat timing (+25.28
ps, +16.63 ps, skew 27.47 ps) and misses the layout check by 0.3 points
(57.3%). This miss is open. It needs about 60 um2 of the lane's cells back,
from logic away from the port, or an outline that the top's area goal still
holds (a wider lane costs the top two width grids, and a taller one a height
grid of 2.16 um, which takes the lane past 21,000 um2).

The cells that the layout adds to the synthesized lane were then counted by
name in the lane's final DEF: 1,969 hold buffers (145.8 um2), 5,109
rebuffering cells (350.6 um2) and 3,184 resized and remapped gates (317.5
um2). The lane's timing repair used a hold margin of 20 ps, while sign-off
read the lane's hold at +14.2 ps and flat timing at +16.63 ps, so most hold
buffers stood on paths that would meet hold with less. With the margin at 12
ps (flow/hfc_lane/config.mk) and nothing else changed, in a scratch clone of
68e6580: 1,524 hold buffers, 54,059 placed cells and 7,202.5 um2 of cells,
56.8% of the core (``make check-layout-lane`` passes; SLVT 27.6%), and flat
timing with the top rebuilt on that lane +20.50 ps setup and +11.42 ps hold,
skew 26.73 ps (``make flat-timing TIMING_JOBS=4``). The flat hold keeps the
4 to 6 ps that a lane's hold loses inside the top. This closes the layout
check's miss; the sign-off run judges the lane's own hold.

IR drop before and after the ECO
--------------------------------

``make signoff-lane-ireco-before`` and ``signoff-top-ireco-before`` on the
layout of 8f38790 gave the lane 4.07 mV (VDD) and 4.99 mV (VSS, 0.79%) at
39.21 mW of virus power, at a row end beside an SRAM's halo, and the top 8.73
mV (1.39%) at 182.39 mW. After the ECO the lane gave 1.77 mV (0.28%) at 39.24
mW (``signoff run signoff/hfc_lane_ireco.toml --only power,ir``). The ECO's
targets were derived from these runs (specification, IR ECO).

The 58.32 um spine
------------------

It was not built again. runs/10 traced its failure to the admission predicate
behind about 196 ps of top wire, and the new rule still selects in_ready from
the incoming beat's bytes and flow: a beat with a possible end and a mark
closes the port, as before. The registered admission that would remove this
path was not taken, because a register at the lane's pins adds a cycle to
every request's latency, which the 14-cycle limit does not leave.

Not run
-------

No complete ``make signoff`` has run on this RTL, so the chunked upload's goal,
mutants, gate-level simulation, equivalence, crossings, DRC and LVS of the new
layout are not yet judged by the sign-off. The IR ECO's targets were derived
on the layout of 8f38790 and not on the final one.
