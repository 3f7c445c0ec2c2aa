Bench cases for two faults that passed every run
================================================

Two one-line faults of the RTL passed every run of the bench on 04f900e, and
with it every step of CI. Each was taken as a missing test. The bench gained a
case for each (b444407), and no RTL was changed. The faults are kept as
patches against main's RTL in runs/patches (outside the build and CI):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Patch
     - Fault
     - Effect at the ports of hfc_top
   * - 25_first_valid_reset.diff
     - rtl/hfc_client_counter.sv, line 241: rst_n no longer clears
       first_valid, the read stage's valid bit.
     - A request read from the client counter in the cycle before the lane's
       reset stays in the read stage through the reset. After the release
       its rate result leaves the counter, and the top joins it with the URI
       part of the next request, whose verdict then carries the old flow,
       sequence number and agent. The specification (Resets, What a reset
       does) says that requests in flight are discarded without a verdict.
   * - 25_line_feed_at_in_bytes.diff
     - rtl/hfc_ingress.sv, line 693: the line-start summary of the last
       accepted beat takes byte in_bytes as valid.
     - An LF in the first byte above in_bytes starts a header line after a
       beat that ends inside a value, so a Content-Length or
       Transfer-Encoding text at the next beat's start sets a framing mark,
       and the port is held for a length decision or a chunked body that the
       request does not have. The interface says that the bytes at and above
       in_bytes are ignored (doc/interface.rst).

Why no run caught them
----------------------

- first_valid is 1 in only one cycle per read. The runs that assert rst_n in
  mid-traffic do so at fixed times (after 60, 120 or 180 cycles of traffic,
  inside bodies, after a segment's first beats), and none met that cycle on
  any lane. At power-on the bench's flops start at 0, so the missing reset
  changes nothing there.
- The bench drew the bytes at and above in_bytes at random. An LF in the
  first of them is one draw in 256, and it matters only after a beat that
  ends inside a line and before a beat that opens with cont or tran, or it
  moves a line start that no framing name follows.

New cases
---------

test=resets, "rst_n in each cycle of a request's flight": one request on each
lane, and rst_n for 8 cycles asserted 0 to 18 cycles after lane 0 took the
beat with the end of headers (IN_FLIGHT_CYCLES = MAX_VERDICT_LATENCY + 4:
the latency bound, the two edges by which the lanes' reset follows rst_n, and
two more). After the sweep each lane gets one request, whose verdict must
match exactly, with client and URI rates counted from 0. A verdict for a
request that the reset cut fails the run, either as an unexpected verdict or
as a mismatch of the next one.

test=segments, "LF at and above in_bytes": on every lane, requests in beats
of 1 to 15 bytes whose X-Pad value holds Content-Length: 9 or
Transfer-Encoding: chunked from the start of a beat, with every byte at and
above in_bytes set to LF (the traffic source's unused_fill). No line begins
with a framing name, so the full-rate check holds the port to one refused
cycle per segment boundary. The case runs last in test=segments, so the
earlier cases keep their URIs and the run's figure.

Runs
----

Each bench was built outside the repository from the file list of
design.json, with the fault's file swapped for a patched copy, by
``verilator --binary --timing -j 5 --timescale 1ns/1ps -Wno-fatal -Wno-lint
-Wno-style --top-module hfc_tb``, and run from the repository's root as
``Vhfc_tb +test=NAME +period_ns=1``. The faults ran on the bench of
b444407; the runs on main's RTL used the same bench before two of its
comments were reworded.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - RTL
     - Run
     - Result
   * - main (04f900e's RTL)
     - test=resets
     - BENCH PASS; 19 resets in flight, each with 1, 1, 1, 1 verdicts checked
       after the sweep
   * - main
     - test=segments
     - BENCH PASS; LF at and above in_bytes: 29 cycles refused over 29
       segment boundaries on each lane, 30 verdicts each;
       lf_opening_held_cycles 273, as before
   * - main
     - test=workload, test=latency
     - BENCH PASS, every figure as on 04f900e
   * - 25_first_valid_reset.diff
     - test=resets
     - BENCH FAIL at the reset 2 cycles after the end of headers: "lane 0
       verdict 0: got flow 330 seq 1 action 0 score 2 agent 211e, expected
       flow 330 seq 0 action 0 score 2 agent bbe0 (client rate 1, URI rate
       1)"
   * - 25_line_feed_at_in_bytes.diff
     - test=segments
     - BENCH FAIL: "LF at and above in_bytes: lane 0 refused 51 cycles over
       29 segment boundaries" (51 on each lane); every earlier case of the
       run passed

CI (``.ci/run`` on a clone of b444407, CI=true, empty HOME) passed all 10 of
its steps in 1,244 s. Its bench step, the sign-off tool's lock, design,
bench, coverage and mutants checks of signoff/hfc_top.toml, gave BENCH PASS
in all 12 runs (50.8 s of simulation), every figure as on 04f900e (among
them lf_opening_held_cycles 273, verdict latency 15, chunked upload 0.9910),
lines 99.66% and branches 99.49%, and mutants 27 of 30 (90%, two proved
equivalent, one set aside) and 14 of 20 in control logic (70%, one proved
equivalent):

.. code-block:: text

   mutants  pass  all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
                  control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The same bench with the random bytes above in_bytes drawn from another
start (the traffic source's filler seed changed, not committed) gave the same
figures in test=workload, test=latency and test=segments, and passed
test=resets. An earlier form of the bench that ran the new segments case
before the LF-opening case gave lf_opening_held_cycles 263 instead of 273.
Its URIs shift the serial numbers, and so the lengths, of the URIs of the
LF-opening case, which is taken as the cause, since the random bytes alone
do not move the figure; this was not traced further. The case was moved to
the end of the run, which gives 273 again.

Not done
--------

- The cases were not run on the gate-level netlists; sign-off's gatesim runs
  them with the rest of the bench.
- The sign-off tool's mutants check draws its own mutants, which need not
  include these two. The faults were run only as the patches above.
- Other faults of the same kinds, a lost reset on another one-cycle valid bit
  or another byte at in_bytes, were not searched for.
