Defects of 2dd900a: known chunk data handover, the token refill, LF openings on more than 16 flows, and the chunked upload
==========================================================================================================================

Simulation of hfc_top on 2dd900a found three faults in the ingress admission,
each on input that the interface allows. The first two were mended at their
cause and each mend has a bench case that fails on the RTL of 2dd900a and
passes on 40c98ba. Part of the second fault, and the third, stay open: both
need more storage in the ingress than the lane's core has room for. Both
levels were laid out again from synthesis on 40c98ba, the IR ECO targets were
derived again, and the sign-off ran on 0e41cc0 (see Sign-off below).

Known chunk data handed to another flow
---------------------------------------

The ingress keeps the chunk data known ahead for one chunked flow. known_lookup
was registered from known_flow at the edge at which the record of another
flow's segment end gave that flow the place. In the next cycle a segment of
the old flow was taken as the kept flow's, and once the loop reported the new
flow's data beats, the old flow's beats were taken as chunk data: their
possible ends and charges were cleared. On lane 3, flow 10's eight to fifteen
shortest GETs after its last chunk then took seven ends of headers in 11
cycles and a verdict 16 cycles after its end of headers. The lookup now
compares the offered flow with the flow that holds the place after the edge
(c059046).

The latency run ends with the case in eight rounds (flow 11's chunk data 16 to
93 bytes, flow 10's GETs 8 to 15). On the ingress of 2dd900a it fails with
"lane 3 admitted 6 request ends in 7 cycles, more than the token bucket
allows", and with that check taken out every round reaches 16 cycles. On
40c98ba its largest latency is 13 cycles.

Token refill
------------

The bucket gained its refill at phase 3 only while T was below 2, so a refill
that met a spend at a full bucket was lost. The bucket then gave fewer tokens
than the 2 + floor(W/4) that the admission rules count on, and a segment that
opens with LF on a flow missing from the history table, with its two possible
ends, took T to -1 and closed the port. The refill is now also granted when a
spend meets it, which keeps T at most 2 (c059046, 40c98ba).

The first form, a cap after the sum, laid the lane out at 57.4% and 57.7% of
its core (56,117 and 56,317 cells, 34.4% and 34.6% SLVT) against the 56.6% of
2dd900a, and 57.2% with the cap alone. The same bucket written as a wider
refill condition laid out at 56.9% (55,281 cells, 31.0% SLVT), and is the one
kept.

The segments run gains loads of header-only requests longer than 52 bytes
without framing headers in 64-byte segments, with a watch that fails the run
when in_ready falls in a cycle that does not follow an accepted beat with
in_eos. In the directed case flow 0 ends a request in the beat before its
segment's end and flow 1, which the history no longer holds, opens its next
segment with the LF before X-Pad: f and ends its headers in that beat. From a
full bucket the two spends lie three cycles apart, at each of the four refill
phases in turn. The ingress of 2dd900a closes its port in one of them (cycle
53879, flow 1 offered); that of 40c98ba in none.

LF openings on more than 16 flows
---------------------------------

The rest of the segments run's new loads (64-byte requests on 17 flows in
turn, and four random draws each on 17 flows in turn and on 32 flows in random
order, 217 LF openings on flows missing from the table) still close the port
outside a segment gap, 79 cycles on 40c98ba. The possible end that a segment
opening with LF or CR LF takes from the assumed history may be false, and it
counts in three places: the bucket, when another flow's end lies in the beat
before the segment gap so that three ends fall in one refill period; the
credits (4 - C' - P' - a); and the rule for possible ends in consecutive
beats, when the real end of headers lies in the next beat. The specification's
bound of 1 + (12.8 W + 16) / 53 ends also held only for one flow's ends.

None of these rules can tell a false end from a real one without the flow's
last line ends, and a flop pair for each of the 512 flows does not fit a lane
at 56.9% of its core against 57%. The loads print FIGURE
lf_opening_held_cycles, every configuration holds it to 0 as a goal, and
signoff/pending lists the miss. The same cause gave 0.9948 in phase 2 of one
of ten redrawn ingress loads (seed 5), below the 0.995 that the bench holds
phases 1 to 5 to; the committed draw (seed 707) passes.

Chunked upload
--------------

The ingress charges each beat of a chunk-marked flow that is not inside known
chunk data 1 + L, and the loop reported the whole data beats only at a
segment's last beat. runs/patches/22_beat_reports.diff (against c059046)
reports them at every retired beat instead, credits the beats of the flow that
are already charged in flight and in the buffer, and counts the data beats
still to come for the next ones. It raised the lowest lane of ten draws of
phase 4 only a little, because the loop retires a beat four or more cycles
after the port takes it, by which time the beats behind a size line have been
charged and have closed the port:

.. list-table:: Lowest lane's share in phase 4, ten draws of the ingress run (test=workload)
   :header-rows: 1

   * - Seed
     - c059046
     - with the patch
   * - 1
     - 0.9859
     - 0.9873
   * - 2
     - 0.9907
     - 0.9907
   * - 3
     - 0.9891
     - 0.9891
   * - 4
     - 0.9911
     - 0.9911
   * - 5
     - 0.9910
     - 0.9910
   * - 6
     - 0.9894
     - 0.9894
   * - 7
     - 0.9924
     - 0.9929
   * - 8
     - 0.9917
     - 0.9917
   * - 9
     - 0.9895
     - 0.9911
   * - 10
     - 0.9856
     - 0.9874
   * - 707 (committed)
     - 0.9910
     - 0.9910

A trace of lane 1 in the committed draw put 5 of its 12 lost cycles at the
upload's end of headers (the beat's closed port, then charges of 4, 4 and 3
on the next beats) and the rest behind size lines. Only an ingress that
follows the chunk framing itself, from the loop's exact byte count, would
charge those beats 1 in time, and its hex parse, byte counter and the
crediting of beats in flight do not fit the lane's core either. The patch was
not kept, and the goal stays in signoff/pending with the ten draws.

Phase 13
--------

The specification now describes ingress phase 13 as the generator makes it
with seed 707, so that 0.9788 belongs to one reproducible load. Ten draws of
the phase with other seeds gave 0.9534 to 0.9802 on the lowest lane, and ten
with host names of 6 to 18 random characters 0.9719 to 0.9815, at 4 and 2 URI
banks alike (RTL of c059046).

Layout of 40c98ba and IR ECO targets
------------------------------------

Both levels were built from synthesis on 40c98ba (make signoff-layout). The
lane fills 56.9% of its core (55,281 cells, 31.0% SLVT) and the top 48.3%
(29,848 cells, 15.4% SLVT); the chip's SLVT share is 29.1%. A slack run of
the lane alone (signoff run signoff/hfc_lane.toml --only
slack,electrical,crossings) gave setup +18.1 ps and hold +10.3 ps.

The runs before the ECO gave the lane 3.875 mV at 41.90 mW of virus power
(0.0925 mV/mW) and the top 9.323 mV at 194.47 mW (0.04794 mV/mW), and the
lane's ECO found 170 clock buffers under no strap pair. The targets are now
0.0616 mV/mW and 187 cells moved for the lane, and 0.04794 mV/mW for the top
(252db38).

Sign-off
--------

make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TIMING_JOBS=4 on 2255030
passed its layout, check-layout, simulation-checks and check-handoff steps and
the lane's virus runs, and both lane configurations failed only their mutants
check, with the goals open:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3485 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL hfc_lane (not signed off): 27 passed; failed: mutants; open: goals

The control draw's survivors were 92, 96, 97, 99, 100, 107 and 108. Survivor
108 (hfc_parser_classes.sv:355, the enable of prior_valid stuck at 1) sets
prior_valid between the first and second segment start after a reset or
flush, where no flow can be staged, so by reading it changes no output; its
proof ran out of time. Survivor 99 (hfc_ingress.sv:877, lookup_hit[4] stuck
at 1 in hit_chunked) gives every flow that hits the history the chunked mark
of entry 4. The segments run now leaves a flow after its Transfer-Encoding
line in entry 4 and ends another flow's headers, held with only a length mark,
in its next segment's first beat behind a drained backlog, where the port must
stay open (0e41cc0). The mutant closes it at cycle 65255; the RTL keeps it
open.

That run was stopped during the top's configurations, since the testbench had
changed under it. The four configurations then ran on 0e41cc0 (make
signoff-lane, signoff-lane-ireco side by side, then signoff-top,
signoff-top-ireco), with the top's virus runs and the remaining steps (flat
timing before and after the ECO, idle power, feed points, drop maps, hand-off
after the ECO and its check, the checks' self-test) run by their make targets
beside them. Flat timing ran twice: its first run read the lane's parasitics
while the lane's configuration was writing them, and its figures (setup 3.13
ps) are not used.

.. list-table:: Sign-off of 0e41cc0 (runs/reports/22_signoff_*.txt, 22_own_checks.txt)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Mutants, all and control
     - Drop at virus power
   * - hfc_lane
     - OPEN (goals)
     - +18.1 / +10.3
     - 27 of 30, 15 of 20
     - 0.615% before the ECO
   * - hfc_lane_ireco
     - OPEN (goals)
     - +16.0 / +7.8
     - 27 of 30, 15 of 20
     - 0.340%, 0.0511 mV/mW, 154 cells moved
   * - hfc_top
     - OPEN (goals, levels)
     - +25.3 / +15.6
     - 27 of 30, 14 of 20
     - 1.480% before the ECO
   * - hfc_top_ireco
     - OPEN (goals, levels)
     - +25.0 / +7.6
     - 27 of 30, 14 of 20
     - 1.440%, 0.0466 mV/mW, 3 cells resized

Every other check passed at all four. Flat timing gave setup +6.86 ps and
hold +10.33 ps (+6.29 and +7.81 ps after the ECO), with 27.29 ps of skew
(39.26 ps). Idle power is 10.17% of the workload's standard-cell power. The
lane's control draw caught 92 and 99 with the new case, and the top's control
draw stands exactly at its bar of 14 of 20, with one survivor proved
equivalent. The bench runs took 56 s in all.

CI (.ci/run on a clone of b604453, CI=true, empty HOME) then passed 9 of 10
steps. The ingress unit test failed with "beats accepted with more request
ends than admission allows" and "more than four requests outstanding": its
reference bucket still gained a refill only below its depth, and with the
kept refill the saturation with 19-byte requests reaches five credits, which
the specification allows (four, and the overdrawn beat). The reference now
refills, spends and caps as the ingress does, and its credit bound is five
(b9d9dcc). Neither file is read by the sign-off.
