Defects of f8c630e: parsing rules, cut segments, MBIST, register reset, TAP status, admission and the power window
===================================================================================================================

Simulation of hfc_top on f8c630e found ten defects, each on input that the
interface allows. Each was mended at its cause. Every design mend has a bench
case that fails on the RTL of f8c630e and passes on 6e3a85f, except the chunk
data of defect 6, whose phase is a sign-off goal and still misses it. Both
levels were laid out again from synthesis on 6e3a85f, and the sign-off ran on
commit abfeb0b, whose RTL is that of 6e3a85f.

Parser
------

1. A request line that opens with SP hashed its second word as the URI. The
   field stage ended the method at any SP after a method byte, the method's
   own first byte included, and so also where that SP was a beat's last byte.
   One mask (an SP that is not the first byte of the request line) now serves
   the method scan, the URI start and the mode at the beat's end (0405840).
2. The rest of a segment cut by rst_n or by an MBIST start was parsed on the
   loop's stale or reset state, and after rst_n its verdict named flow 0. A
   beat without in_sos that finds no flow held now enters as a new
   connection's first beat: its own flow, its in_src as client key, REQ_START
   and sequence number 0 (0afe36d, one flop).
3. A Content-Length whose colon is a beat's last byte, right after a value
   that ended in that beat, was lost, so the first value stood. The colon now
   takes precedence and opens a new value (860aafe).

The segments run has cases for all three rules (parse_rule_cases), the resets
run cuts a segment by rst_n after one and two beats, and the tap_mbist run
cuts one by MBIST. On f8c630e the segments run fails at a URI rate off by one,
and with only the first mend it fails at a flow gone LOST; the resets run
gets flow 0 and the tap_mbist run sequence number 1.

MBIST, register port and TAP
----------------------------

4. After MBIST one client-counter set of each lane held an entry that no
   request wrote. mbist_busy fell as the engine entered TEST_DONE while
   bist_select stayed 1 for that cycle, so the background scrub took a read
   slot on the idle BIST port and wrote back what the macro gave. busy now
   covers every cycle of bist_select (6a0e050). At the top a bank's clearing
   sweep that still ran when the next test raised mbist_en kept writing into
   the switched wrapper; it now ends there (85bdd13).
5. MBIST hung while a verdict waited on vd_*, and deadlocked when a request
   waited for a credit. lane_idle counted credits and URI parts not yet
   answered. It now waits only for beats and requests that still reach a
   lane's macro (a84e6ec). A URI part offered after mbist_en waits in the
   crossbar and is counted in the cleared bank after the test.
6. (see Ingress below)
7. An rst_n of 8 cycles could end before any reg_clk edge, and the core then
   performed the captured access again on the reset values. The request to the
   core is now withheld until the port side has left the reset (eb39113).
8. The TAP read busy and done through separate synchronizer bits, and the
   fail bits against the synchronized done. The sequencer now copies busy,
   done and fail into a clk register at a request toggle from tck, and the TAP
   takes the word behind the synchronized acknowledge (4b4ef6d, a56e538).

The tap_mbist run checks clients A, B, A in every set after a test, and a
test with one verdict held through it and five requests waiting for credits.
The resets run applies an rst_n of 8 cycles in four phases of a register
transfer, and the regs run restarts a failing test while the TAP waits in
Capture-DR. On f8c630e these fail with a client rate of 1 where 2 is due,
"not done after 100 reads", HALF_LIFE reading 0x0a0b after the reset, and a
status word that mixes two tests.

Ingress
-------

6. The admission held the port below line rate on ordinary traffic. With more
   than 16 flows, a flow that missed the history table took every mark from
   its one-bit flow table entry, which a segment cut after C, Co, Con, T, Tr or
   Tra also set. The bit now records only a length, chunked or chunk mark, and
   a flow with its bit clear takes the length or chunked mark only if its
   first bytes can be the rest of conten or transf (24dd93e). Six letters are
   needed, because four let TE and Cache-Control through. In chunk data every
   beat was charged 1 plus its line feeds, while the loop's pass inside a
   chunk's data stops only at its end. The loop now reports, at a segment's
   last beat, the whole beats of chunk data that follow, and the ingress keeps
   that count for one chunked flow and charges those beats 1.

Phases 2 and 3 of the ingress loads now carry header-only GETs with Host,
Connection, Cache-Control, Cookie, TE and Traceparent, and phase 4's upload
carries line ends in its chunk data. Phase 13 uses the shortest GETs that its
description allows.

.. list-table:: Lowest lane's share of its line rate (test=workload, vectors of 6e3a85f)
   :header-rows: 1
   :widths: 50 25 25

   * - Phase
     - RTL of f8c630e
     - 6e3a85f
   * - 2, seventeen flows in turn
     - 0.9094
     - 0.9956
   * - 3, thirty-two flows
     - 0.9386
     - 0.9981
   * - 4, chunked upload with line ends in its data
     - 0.9760
     - 0.9910
   * - 5, flows after a POST
     - 0.9924
     - 0.9983
   * - 11, POST flood, 17 flows
     - 0.8537
     - 0.8575
   * - 12, POST flood, 32 flows
     - 0.6884
     - 0.6892

Phase 4 still misses its bar. The count comes only at a segment's last beat,
about four beats behind the port, so the upload's beats behind its end of
headers, or behind a chunk's size line in the same segment, are charged 1 + L.
A charge that counts only the line ends that can stop a pass (a line feed
followed by a hex digit, a last chunk, a possible end) was tried in four
variants: it reached 0.9936 at best, and every variant that is an upper bound
of the loop's cost gave 15 cycles in latency phase 11. It was not kept. The
goal stays in signoff/pending.

Power window
------------

9. The virus and workload power counted activity from time 0, so reset, sweep,
   register writes and the drain lowered the virus power and every drop figure
   at it. Both runs now print power_start_ns once every lane has returned a
   verdict and power_end_ns at the earliest lane's last accepted beat, and all
   four configurations read both (2544de3). On the layout of the RTL of
   f8c630e the lane's virus power before the IR ECO went from 39.05 mW to
   42.04 mW, and its drop from 3.094 mV to 3.411 mV (signoff-lane-ireco-before,
   window 1303 to 10225 ns of 10277.5).
10. The unread-input allow of reg_wdata[31:16] was untrue (a TIME write reads
    all 32 bits) and is gone, and the in_ready budget comment now says 600 ps
    to the reassembly block.

Layout of 6e3a85f
-----------------

Both levels were built from synthesis on 6e3a85f (make lane, make top, make
check-layout). The lane fills 56.6% of its core (54,202 cells, 28.8% SLVT)
and the top 48.3% (29,879 cells); the chip's SLVT share is 27.4%. On the
layout of f8c630e's RTL, built the same way on this machine, the lane filled
56.8%. Sign-off slack (signoff --only slack,electrical,crossings) is +23.1 ps
setup and +11.1 ps hold in the lane, +22.1 ps and +17.4 ps at the top.

The register request into its clk synchronizer is now gated by the port's
reg_clk copy of rst_n, which the crossings check found as an unlisted
crossing. It is listed as a reset crossing that reaches only that chain, and
the check passes (13 of 13 at the top).

The IR ECO targets were derived again from the runs before the ECO on this
layout, with the new power window:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - before the ECO
     - target
     - earlier target (99a08e5)
   * - hfc_lane
     - 3.685 mV at 41.60 mW, 0.0886 mV/mW
     - 0.0590 mV/mW, 251 cells moved
     - 0.0528 mV/mW, 249 cells moved
   * - hfc_top
     - 9.257 mV at 193.19 mW, 0.04792 mV/mW
     - 0.04792 mV/mW, no cell moved
     - 0.04797 mV/mW, no cell moved

The lane's ECO found 229 clock buffers under no strap pair and moved 217 of
them (make ir-eco).

Surviving mutants
-----------------

The mutants checks of the two configurations (signoff --only
lock,design,bench,coverage,mutants on 6e3a85f's netlists) caught 24 of 30 and
12 of 20 in the lane's draw and 23 of 30 in the top's, below the bars of 26
and 14. New tests were written for the survivors, each checked with the
mutated netlist of the draw (+signoff_mutant) and on the design as it is:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Test that catches it
   * - lane 18, 29
     - the ingress's match of an open name start at a beat's end
     - segments run, lines one letter away from cont or tran joined into long
       segments, which may refuse only at segment boundaries
   * - lane 28
     - the carried compare of a Transfer-Encoding name across a beat edge
     - segments run, Transfer-Enxoding: chunked behind Transfer-Encoding: gzip,
       its name cut after 2 to 11 bytes
   * - lane 94
     - the client counter's scrub pass restarted in every cycle of its window
     - decay run, counts scrubbed by exactly one pass
   * - lane 105
     - the port held open for an end of headers when MBIST starts
     - tap_mbist run, every lane's in_ready low from the edge at which an
       idle lane closes
   * - top 16
     - a context write-back slot taken as free
     - segments run, evictions in consecutive cycles while a context read
       holds the macro
   * - top 30
     - the URI bank's saturated count in the borrow case of its decay
     - contention run, a saturated count across a wrap of tm_time[23:0]
   * - top 31
     - the segment-end numbering of the known chunk data count
     - latency phase 21, a loop report that arrives after the upload's next
       segment end

That brings the lane's draw to 27 of 30 and 14 of 20, and the top's to 26 of
30 (control passed already). Survivors that stay: lane 7, 21, 100 and 107 and
top 8 change no verdict on legal input, by reading of the RTL (a mask bit that
no region reaches, a mode code that the loop never holds, pass_header that
implies pass_valid, a prior flag whose only use needs a held flow, a byte
mask whose forced bit only moves a result that is already past the beat);
the tool's proofs did not decide them. Lane 4 (fail bit 0 inverted) toggles
on every clean compare, and a clean March makes an even number of them.
Lane 92, 96, 97 and 99 and top 12, 22 and 29 are charge, timing or buffer
changes that no test here reaches.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TIMING_JOBS=4`` on commit
abfeb0b, on the layout built above (its stages were current, so the run began
with the hand-off views and the IR ECO), gave SIGNOFF OPEN for all four
configurations. Every check passed except the goals that signoff/pending
lists, and at the top the levels check, which finds the lane open. The
excerpts are runs/reports/21_signoff_{lane,lane-ireco,top,top-ireco}.txt.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - hfc_lane
     - hfc_top
   * - setup at SS, hold at FF
     - +23.1 ps, +11.1 ps
     - +22.1 ps, +17.4 ps
   * - the same after the IR ECO
     - +16.4 ps, +7.3 ps
     - +21.9 ps, +16.6 ps
   * - virus power, drop before the ECO
     - 41.60 mW, 0.585% (3.69 mV)
     - 193.2 mW, 1.469% (9.26 mV)
   * - drop after the ECO
     - 0.278% (1.75 mV), 0.0420 mV/mW, 217 cells moved
     - 1.430% (9.01 mV), 0.0466 mV/mW, no cell moved
   * - sustained workload power, drop
     - 40.59 mW, 0.567%
     - 181.9 mW, 1.428%
   * - coverage, lines and branches
     - 99.75%, 99.54%
     - 99.66%, 99.49%
   * - mutants, all and control
     - 90.0%, 70%
     - 86.7%, 70%

In the top's draw survivor 0 (hfc_ingress.sv:835) was proved equivalent in
both top configurations. A CI run (.ci/run on a clone of 1aade2b, which
differs from abfeb0b only in the specification) started beside this
sign-off, with the machine loaded past its cores, left that proof undecided
after its minute, counted 25 of 30 and failed its mutants step; its other nine
steps passed. Both top configurations now give every tool twice its time
(patience = 2), so that the proof is decided beside a layout run.

The project's own steps passed: flat timing of the top and four lanes (setup
+13.54 ps, hold +11.14 ps, skew 22.54 ps; after the ECO +11.19 ps, +7.31 ps
and 24.41 ps), idle power (9.77% of the sustained workload's standard-cell
power, 7.767 mW), the layout, scan-shift (40 chains, longest 807), four-state,
hand-off and feed-point checks, and the drop maps, which the run redrew in
doc/images.
