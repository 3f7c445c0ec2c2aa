Sign-off runs of release 1.2
============================

Four runs of ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
TIMING_JOBS=4``, each on a fresh clone with build/ linked to an empty folder,
on a machine with 15 cores and 47 GB of memory, with the default jobs of
commit 8be9246 (LANE_CORES=6, TOP_CORES=7, VIRUS_CORES=2). The clones had no
lock beside them to compare, so the lock check is N/A in each.

Before them
-----------

* The lane's hold margin went from 20 to 12 ps (commit cc253f6, runs/18),
  which brought the placed lane from 57.3% to 56.8% of its core.
* The segments run gained segments that end in a short beat while the body or
  chunk reached from the beat before runs on (commit 55ae2b4). It drives the
  loop's branch at hfc_parser_loop.sv:660 but does not catch the top's control
  mutant there: that mutant holds the branch's condition at 0 in the logic of
  consume only, and by reading the RTL the loop's own pass also consumes a beat
  whose start lies at or past its end, so no case was found in which a port
  changes. Run against the mutant with the
  mutant build of CI's draw (``+signoff_mutant=92``), the segments run passed.

Run 1: commit ac33c3d, stopped
------------------------------

Started at 21:06 and stopped at 21:26, after the layout step (575 s) and check-layout had passed. The top's control
mutants stood at 13 of 20 on this commit, and a test for one of the older
survivors was found in the meantime: the MBIST fail report
(hfc_mbist_ctrl.sv:79, request stuck at 0 in the logic of fail) was never
caught because no run plants a memory fault. Commit 7331f74 adds that test to
the regs run (+sram128_fault, a stuck bit in every context SRAM, in the
bench's model and in tb/macro_models/fakeram_256x128.sv, the model that
sign-off's simulations of the top now use) and empties signoff/pending. In the
testbench script, a copy of the RTL with the fail register never written failed
the regs run ("failing none, expected failing lane 0 ctx0, ... lane 3 ctx1"),
and ``signoff run signoff/hfc_top.toml --only design,bench`` passed 17 of 17
items with the new model.

Run 2: commit 7331f74
---------------------

From 21:27 to 23:21 (about 114 minutes).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failing
   * - hfc_lane
     - SIGNOFF PASS
     -
   * - hfc_lane_ireco
     - SIGNOFF PASS
     -
   * - hfc_top
     - SIGNOFF PASS
     -
   * - hfc_top_ireco
     - SIGNOFF FAIL
     - mutants: 25 of 30 over all modules (83.3%, bar 85%)

The chunked upload goal passed at 0.9957 in every configuration, and every
own check passed. The top's two configurations draw the same 30 and 20
mutants, but judged one of them differently: hfc_parser_classes.sv:171
(u_lane1's head_bytes[0] inverted in 'stop + 5'd1 == head_bytes') was caught
at hfc_top by the regs run, where its MBIST did not finish within 100 status
reads, and survived at hfc_top_ireco, where the same run passed with it. Rerun
from the two configurations' own mutant builds (mutants/bench0), the result
repeats exactly: each build gives its own answer. The cause lies inside the
sign-off tool's mutant builds and was not found. Either way the top stood one
mutant from the bar, so a further survivor needed a test
(runs/reports/19_first_signoff_top-ireco.txt).

The survivors over all modules at hfc_top_ireco were hfc_parser_fields.sv:274
(in_beat[11] stuck at 1), hfc_aligner.sv:59 (a constant bit of the byte mask),
hfc_context.sv:179 (back_free[0] stuck at 1), hfc_uri_bank.sv:265 (the epoch
test of unchanged_by) and hfc_parser_classes.sv:171. A new case in the
segments run, requests of one flow split between two segments inside the URI,
the Host or the User-Agent value with the first segment ending in a beat of 1
to 11 bytes (commit 3416f07), catches hfc_context.sv:179 in both top builds
(lane 1's verdict 185 differs) and passes without a mutant in the top's and
the lane's builds. It catches none of the other four.

Run 3: commit 3416f07, out of memory
------------------------------------

Started at 23:20, while the last step of run 2 (check-handoff-eco) ended and
CI (``.ci/run`` on a clone of 3416f07, 3 bench cores) ran beside it. At 23:34
the machine's 47 GB were used up (47.8 GB in a sample taken every 30 s) and
the kernel killed the hfc_lane_ireco run's sign-off process
(``make[1]: *** [Makefile:188: signoff-lane-ireco] Killed``), while the lane's,
the top's and the virus runs went on. The run was stopped at 23:51, since it
could no longer give a verdict for every configuration. CI itself passed all
10 steps in 2,046 s (34 minutes).

Run 4: commit 3416f07
---------------------

From 23:52 to 01:39 (6,419 s, 107 minutes), with CI beside it for its first
3 minutes and nothing else after that. A sample of the used memory every 30 s
peaked at 38.9 GB, at 00:05, when the lane's and the top's configurations and
the virus runs all stood side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - hfc_lane
     - SIGNOFF PASS
     - setup +26.6 ps, hold +11.4 ps; drop 0.548% at the workload's 37.90 mW
   * - hfc_lane_ireco
     - SIGNOFF PASS
     - setup +24.7 ps, hold +6.9 ps; 0.0509 mV/mW (goal 0.0848), 172 cells
       moved (goal 204)
   * - hfc_top
     - SIGNOFF PASS
     - setup +22.5 ps, hold +15.6 ps; drop 1.334% at 170.6 mW
   * - hfc_top_ireco
     - SIGNOFF PASS
     - setup +22.4 ps, hold +11.1 ps; 0.0465 mV/mW (goal 0.0479), no cell
       moved, added or resized
   * - flat-timing, flat-timing-eco
     - pass
     - setup +23.80 and +13.87 ps, hold +11.32 and +6.85 ps, skew 22.97 and
       28.80 ps
   * - the other 14 steps
     - pass
     - layout, check-layout (56.8% lane, 48.0% top), simulation-checks,
       check-handoff, lane-virus, lane-ireco-before, top-virus,
       top-ireco-before, sources, ir-maps, idle-power (9.36%), handoff-eco,
       checks-selftest, check-handoff-eco

::

   SIGNOFF PASS hfc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hfc_lane_ireco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS hfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS hfc_top_ireco: 30 passed; not applicable: lock, antenna, rebuilt, record

Every figure of the layout, power, drop, timing and coverage equals run 2's,
which ran the same RTL and layout flow. The chunked upload goal passed at
0.9957. The mutants check caught 26 of 30 and 16 of 20 in the lane and 27 of
30 and 14 of 20 at both top configurations (90% and 70%, bars 85% and 70%).
In this run both top configurations list hfc_mbist.sv:136 as the draw's
mutant 32, the entry that CI's draw also gives it, and the regs run catches it
because the MBIST no longer ends. In run 2 the two top configurations listed
hfc_parser_classes.sv:171 there; hfc_top's build still failed the regs run in
the way that hfc_mbist.sv:136 does, and hfc_top_ireco's passed. The tool's
help says that a mutant proved to change no output is replaced and that a
proof still undecided after about a minute leaves a survivor; whether the
load of run 2 moved the draw was not checked. The top's control draw
stands at its bar, and its survivors are listed in the README.

The new cases catch what they were written for: the regs run's MBIST report
catches hfc_mbist_ctrl.sv:79 (mutant 105) and the segments run's field splits
catch hfc_context.sv:179 (mutant 16), at both top configurations.

The drop before the ECO differs from the runs on 8f38790 that the ECO's
targets come from (lane 0.0897 against 0.1272 mV/mW, top 0.0478 against
0.0479): the lane's hold margin changed its layout. Derived in the same way
from this run's figures before the ECO, the targets would be 0.0598 mV/mW and
200 moved cells (182 clock buffers without a strap pair, and a tenth more) in
the lane and 0.0478 mV/mW at the top. The configurations keep the targets of
8f38790, and the run's figures meet both sets. The top's ECO found no lane
pin under its hold margin of 10 ps (worst 10.4 ps at FF) and no pin over its
slew limit, so it added and resized nothing.

``--record`` wrote the new figures to runs/signoff.csv. The drop maps and the
layout pictures in doc/images were drawn from this run's build (``make
ir-maps`` in the run, ``make pictures`` after it). runs/reports/19_* hold the
logs of the four configurations, the list of steps and the flat timing, and
the failing log of run 2's hfc_top_ireco.
