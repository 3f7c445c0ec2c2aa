Verdict latency in the latency run
==================================

The first complete runs of the top testbench (commit 3dd87d0) passed eleven
of twelve runs. test=latency failed:

::

   BENCH FAIL verdict_latency_cycles 16 is above 14
   lane 0 verdict 237 (flow 506 seq 23): end-of-headers beat accepted in cycle 4767, vd_valid 4783

All three slow verdicts came in phase 3 (shortest requests on interleaved
flows, one request a segment), within 40 cycles of each other in every lane.
A lane-only probe driven by the same vectors showed two causes that add up.
The context store held a segment start while a write-back to the same macro
was waiting, which cost one cycle for every third request. The client
counter's scrub waited for a quiet cycle, which never comes at full rate, so
after 127 cycles it forced a three-cycle stall of the request path, and beats
piled up behind it.

Context reads now always win the macro, and write-backs wait in a four-entry
buffer that forwards to reads. The scrub takes the first free read slot once
it is due. The parser's unit run gained a case with this traffic.

==========================  ======  =====
Figure                      Before  After
==========================  ======  =====
verdict_latency_cycles      16      13
lane_bytes_per_cycle        12.801  12.801
lane_cycles_per_verdict     4.000   4.000
==========================  ======  =====

After the change (commit 6adcd87) all twelve runs pass. The buffer depth of
four rests on an argument, not a proof; the tests never filled more than two
entries. A request right behind one with a body still waits longer, and no
run measures that case.
