The rest of a segment cut by a memory test, the lane's outline and a sign-off
==============================================================================

A defect found by simulation of fd0d1ef: the rest of a segment cut by MBIST
lost its first bytes when the cut request's body or chunk data ended in the
beat after the cut. This record gives the defect, the mend (8035c03), the
bench cases, the layout runs that led to a wider lane outline (f7724c2) and
the sign-off of f7724c2.

The defect
----------

The specification (Parser) says that a beat without in_sos that finds no flow
held in the parser is the rest of a segment cut by rst_n or by MBIST, and
starts its own flow at REQ_START with sequence number 0. On fd0d1ef the rest
was parsed from a later byte whenever the cut request's body or chunk data
ended inside the beat after the cut:

- When a body or chunk data ends inside the segment's next beat, the loop's
  pass sets the next state (REQUEST_START or CHUNK_END) ahead, and sets
  ``start`` and ``window_start`` behind the body's bytes of that beat, with
  ``skipping`` set (rtl/hfc_parser_loop.sv, the skip behind a body or chunk).
- The test's flush cleared only ``skipping`` and ``held``. ``start`` and
  ``window_start`` kept the offset.
- The rest's first beat enters as a new connection's first beat, at
  REQUEST_START, and its pass began at the stale ``start``: up to 15 bytes
  were skipped.

rst_n was not affected, since it clears the whole loop state.

The mend
--------

8035c03 resets the loop's state register block on flush as on rst_n. Flush
(the BIST select) rises only in TEST_RUN, which the lane enters with
lane_idle: no beat is held, no pass or decision is in the loop, and no flow is
staged. Every field that a later pass reads therefore starts from its reset
value after a test. The other loop blocks hold per-pass values only, and the
parser's other stages already reset their flow state on flush or take it anew
with the rest's first beat (parser_classes, the opened flag of hfc_parser, and
the field stage, which starts a new connection from REQ_START).

Bench cases
-----------

test=tap_mbist gains test_mbist_cut_before_body_end, run twice after the case
of a segment cut after its first beat. Each sends the first beats of a
segment of lane 2, flow 38, starts MBIST from MBIST_CONTROL, offers the rest
without in_sos while the test runs, and ends the test:

- a POST with Content-Length: 035, cut after 4 beats: 14 body bytes
  (``yjnlqgpnlgl /z``) open the rest, then ``GET /next HTTP/1.1``, so the
  rest's request line is ``yjnlqgpnlgl /zGET /next HTTP/1.1`` and its URI
  ``/zGET``;
- a chunked POST with one chunk of 42 bytes, cut after 5 beats: the chunk's
  last 15 bytes (``ab /zc HTTP/1.1``) open the rest, then CR LF, ``0`` and the
  empty line, so the rest's URI is ``/zc``.

Each expects the cut request's verdict, the rest's verdict (sequence number
0, rates counted from the counters that the test cleared), a request on a new
URI, and then requests with the rest's URI (whose URI rate must be 2) and
with the URI that a late start would read (``/next`` or ``/c``, rate 1).

Runs, Verilator builds of the bench from the file list of design.json, run as
``Vhfc_tb +test=tap_mbist +period_ns=1``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - RTL
     - Result
   * - fd0d1ef, URI_BANKS = 4 and 2
     - BENCH FAIL at the body case: "lane 2 verdict 3: got flow 38 seq 2
       action 0 score 4 agent 6a09, expected flow 38 seq 2 action 0 score 5
       agent 6a09 (client rate 3, URI rate 2)". The rest was counted under
       /next.
   * - fd0d1ef with the body case left out, URI_BANKS = 4
     - BENCH FAIL at the chunk case with the same message: the rest started at
       the chunk's CR LF.
   * - 8035c03, URI_BANKS = 4 and 2
     - BENCH PASS. The other eleven bench runs passed with every figure as
       before (URI_BANKS = 4).

The 2-bank builds are copies of the tree whose hfc_top has URI_BANKS = 2 by
default.

Layout of the mend
------------------

The lane stood at 56.9% of its core on fd0d1ef, against the layout check's
57%. make lane NUM_CORES=8 on fd0d1ef laid it out again exactly as runs/22
did (55,281 cells, 7,231.7 um2 of cells). On the outline of 117.504 x 177.12
um:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL
     - Synthesis (um2)
     - Cells
     - Cell area (um2)
     - Utilization
   * - fd0d1ef
     - 10,535.7
     - 55,281
     - 7,231.7
     - 56.9%
   * - 8035c03, loop state reset on flush
     - 10,509.9
     - 55,171
     - 7,253.0
     - 57.0% (over)
   * - start, window_start and skipping cleared by flush after the pass
       (runs/patches/26_flush_clears_start.diff)
     - 10,527.7
     - 55,446
     - 7,311.4
     - 57.3% (over)
   * - the same four registers in a block of their own, reset by rst_n or
       flush (runs/patches/26_flush_own_reset.diff)
     - 10,716.2
     - 58,497
     - 7,478.8
     - 58.1% (over)

The core is 20,256.2 um2 and holds 4,213.4 um2 of macros and 80.4 um2 of taps.
8035c03 came to 57.003%, 0.6 um2 over the line. Its synthesis was smaller
than fd0d1ef's, and placement and repair added the difference. The two
partial clears put a mux or a second reset term on the loop's critical path,
which ends at window_start, and repair then swapped cells to SLVT (34.2% and
33.8% of the lane's cells, against 30.5% for 8035c03).

The outline
-----------

The lane's outline steps by 0.432 um in x and 2.16 um in y. One more row step
(117.504 x 179.28 um) takes the lane to 21,066 um2, over its goal of 21,000.
One step in x gives 117.936 x 177.12 um, 20,888.8 um2, and the top, two lanes
wide, 238.032 x 419.04 um, 99,745 um2 against its goal of 99,800. A second
step in x would take the top to 100,107 um2. f7724c2 sets LANE_DIE in
flow/floorplan.py to 117.936 x 177.12 um. make lane NUM_CORES=8 on it laid
out 8035c03's RTL at 56.9% (55,219 cells, 7,281.7 um2 of cells in a core of
20,331.8 um2, SLVT 32.3%).

The two throughput defects
--------------------------

No mend of the throughput defects (segments that open with CR LF or LF on a
flow that misses the history table, and the chunked upload with line ends in
its chunk data) was found that fits the lane's limits. Their trials of runs/22
and runs/24 stand. One new probe (runs/27) widened the ingress's line-end
history to 32 entries: three draws whose phase 2 missed 0.995 then ran at
0.9975 to 0.9978, but a load of more than 32 flows misses that table again,
and it synthesized to 1,006 cells and 192 um2 more, which the lane's core
cannot take under 57%.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TIMING_JOBS=4`` ran on
f7724c2 from an empty build folder, 02:16 to 06:25. Its steps:

.. code-block:: text

   layout passed in 969 s
   check-layout passed in 40 s
   simulation-checks passed in 88 s
   check-handoff passed in 717 s
   lane-ireco-before FAILED in 1787 s
   lane-virus FAILED in 1795 s
   lane passed in 4358 s
   lane-ireco FAILED in 4776 s
   top-ireco-before passed in 1186 s
   top-virus passed in 1215 s
   top-ireco FAILED in 5646 s
   top passed in 7667 s
   sources passed in 25 s
   ir-maps passed in 41 s
   flat-timing passed in 267 s
   flat-timing-eco passed in 282 s
   idle-power passed in 427 s
   checks-selftest passed in 435 s
   handoff-eco passed in 517 s
   check-handoff-eco passed in 508 s
   16 passed, 4 failed

- hfc_lane: SIGNOFF OPEN (goals). Setup +16.3 ps, hold +9.5 ps, drop at the
  sustained workload 0.797% of VDD, mutants 27 of 30 and 15 of 20, coverage
  99.75% of lines and 99.53% of branches.
- hfc_top: SIGNOFF OPEN (goals, and levels, which finds the lane open).
  Setup +21.1 ps, hold +12.0 ps, drop at the sustained workload 1.416%,
  mutants 26 of 30 (one proved equivalent, one set aside and redrawn) and 14
  of 20, coverage 99.66% and 99.49%. Survivor 0, bit 1 of the constant in
  the ingress's ``in_bytes >= 5'(4 - m)`` for a name that resumes in the next
  beat (rtl/hfc_ingress.sv:836), is new in this draw; no test was written
  for it.
- lane-virus and lane-ireco-before (power, ir and lvs of the lane before the
  ECO at virus power): FAIL, drop/VDD 0.812% (5.116 mV at 42.07 mW) against
  0.8%, at clkbuf_leaf_118__006839_, (97.74, 133.11) um. That is a clock
  buffer by the row ends beside the upper client-counter SRAM, where the
  ECO adds an M5 strap pair (at x = 97.716 um). On the layout of 40c98ba the
  worst point of that run stood nearby, at (96.9, 133.7) um, with 3.69 mV.
- hfc_lane_ireco: SIGNOFF FAIL (goals): 206 cells moved against the target of
  187 derived from the layout of 40c98ba. Every other check passed, with a
  drop of 0.234% (0.0350 mV/mW) after the ECO.
- hfc_top_ireco: stopped after its gatesim check, when the lane's ECO run had
  failed and its targets were being derived anew; its levels check would
  have read that failed run.
- Flat timing of the top and four lanes: setup +6.06 ps, hold +6.42 ps, skew
  28.30 ps; after the ECO +5.74 ps, +7.27 ps and 27.34 ps. Idle power 10.95%
  of the workload's standard-cell power (8.903 mW at SS).

The ECO script found 211 of the lane's clock buffers under no strap pair
(170 on the layout of 40c98ba) and moved 206; five had no free place within
reach. The specification's rule for the ECO targets (IR ECO) takes them from
the runs before the ECO on the layout being signed off: two thirds of the
lane's 0.1216 mV/mW, that is 0.0810, and 211 cells and a tenth more, 232, for
the lane (08c7a58), and the top's own 0.04703 mV/mW (9.188 mV at 195.37 mW,
acd6915). Both ECO configurations ran again on acd6915, each with its own
output folder, beside the end of the make run:

- hfc_lane_ireco on acd6915 (signoff run signoff/hfc_lane_ireco.toml
  --record -j 6, its own output folder): SIGNOFF OPEN (goals). Setup +15.0
  ps, hold +8.9 ps, drop 0.234% of VDD at 42.10 mW (0.0350 mV/mW against
  0.0810), 206 cells moved against 232, 549 nets rerouted, mutants 27 of 30
  and 15 of 20.
- hfc_top_ireco on acd6915 (signoff run signoff/hfc_top_ireco.toml --record
  -j 5, its own output folder): SIGNOFF FAIL (levels; goals open). Setup
  +19.2 ps, hold +11.9 ps, drop 1.425% of VDD at 195.47 mW (0.0459 mV/mW
  against 0.04703), no cell moved, added or resized, 1,400 nets rerouted,
  mutants 26 of 30 and 14 of 20. Its levels check failed with
  "build/signoff/hfc_lane_ireco/report.json says FAIL": it had read the
  lane's ECO report when it started, at 04:50, while that folder still held
  the failed run of the make run.
- A first run of the lane's ECO configuration on acd6915, with -j 4 beside
  three other sign-off runs (a load of about 18 on 15 cores), failed its rtl
  check: "354 of 6474 registers' next states differ from the RTL"
  (u_aligner.entry), where the runs of the same netlist and RTL with -j 6
  counted 6,555 registers and proved them. It was stopped during its mutants
  and run again with -j 6 (above), whose rtl check passed. The cause of the
  difference was not traced.

build/signoff/hfc_lane_ireco was linked to the lane's run on acd6915 at
06:25, and that run's report (OPEN) was written at 06:55, but the top's run
had taken the lane's verdict at its start. The top's ECO configuration ran
once more on acd6915 (signoff run signoff/hfc_top_ireco.toml -j 12, its own
output folder, 07:17 onwards, alone on the machine), with the lane's run on
acd6915 in build/signoff: SIGNOFF OPEN (goals; levels), with the same figures
(runs/reports/26_signoff_top-ireco.txt).

Report excerpts: runs/reports/26_signoff_*.txt.

Not run
-------

- No layout run was made for the two throughput defects, and no new mend of
  them was written; the 32-entry history was synthesized only (runs/27).
- The new bench cases ran at URI_BANKS = 4 in the sign-off's bench and
  gatesim; at URI_BANKS = 2 they ran only in the Verilator builds above.
- The survivor 0 of the top's mutant draw has no test.
- The first ECO run's rtl difference was not reproduced on purpose or traced.
- The before-ECO drop of the lane over 0.8% was not mended in the layout; the
  ECO mends it, and the production views are those after the ECO.
