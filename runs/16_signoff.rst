Sign-off run of release 1.0
===========================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=3
TIMING_JOBS=4`` ran on a fresh clone of commit 9c3a7d6, with build/ linked to
an empty folder, from 00:42 to 03:28 on 15 cores (166 minutes). The commit
holds the top ECO's repair stage of runs/15 and the bench cases of runs/11's
second pass. It built both levels from synthesis to GDS, their IR ECO and
hand-off views, and ran the four complete sign-off runs, the virus drop runs,
the project's own checks and the drop maps. With ``--record`` the four
complete runs wrote their figures to runs/signoff.csv, so their record checks
compared nothing in this run. The lock checks compared the project's copies
of the locked limits and passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Open or failing
   * - hfc_lane
     - SIGNOFF OPEN
     - chunked upload goal 0.9544
   * - hfc_lane_ireco
     - SIGNOFF OPEN
     - the same
   * - hfc_top
     - SIGNOFF OPEN
     - the same, mutants 25 of 30, and levels (the lane's open verdict)
   * - hfc_top_ireco
     - SIGNOFF OPEN
     - the same as hfc_top
   * - flat-timing
     - pass
     - setup +16.55 ps, hold +7.98 ps, skew 29.4 ps
   * - flat-timing-eco
     - pass
     - setup +19.51 ps, hold +12.95 ps, skew 39.9 ps
   * - the other 14 steps
     - pass
     - layout, check-layout, simulation-checks, check-handoff, lane-virus,
       lane-ireco-before, top-virus, top-ireco-before, sources, ir-maps,
       idle-power (8.83%), checks-selftest, handoff-eco, check-handoff-eco

::

   SIGNOFF OPEN hfc_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN hfc_lane_ireco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN hfc_top (not signed off): 27 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN hfc_top_ireco (not signed off): 28 passed; open: mutants, levels, goals; not applicable: antenna, rebuilt, record

Against the run of runs/14, every recorded figure of the lane is the same
(the layout repeats exactly), and the lane's mutants check now passes with 27
of 30 caught. The top before the ECO is also unchanged. After the ECO the top
moves no cell, adds the twelve delay cells of runs/15 and swaps one port
buffer's flavour, and its hold at FF goes from -4.6 to +6.0 ps. runs/reports/16_*
hold the verdict lines of each run and step.

.. list-table:: The top after the IR ECO
   :header-rows: 1

   * - Figure
     - runs/14
     - This run
   * - setup at SS, hold at FF
     - +22.7 ps, -4.6 ps
     - +23.0 ps, +6.0 ps
   * - virus drop, worst rail
     - 1.312% (8.27 mV)
     - 1.312% (8.27 mV)
   * - drop per milliwatt (goal at most 0.0476)
     - 0.0464 mV/mW
     - 0.0464 mV/mW
   * - cells moved, added, resized
     - 143, 0, 0
     - 0, 12, 1
   * - nets rerouted
     - 1,347
     - 940
   * - flat timing after the ECO, hold
     - -4.57 ps
     - +12.95 ps

CI, ``.ci/run`` on a fresh clone of commit 3e38521, which adds only the
record of runs/11 and the top's pending row text to 9c3a7d6, passed all 10
steps in 29 minutes (1,753 s) with CI=true and an empty HOME. It ran beside
this run with 3 bench cores (CI_BENCH_CORES=3). On a clone of commit 66f1bb2,
which adds this record and the documents' figures, it passed all 10 steps in
875 s with the machine to itself and the default 8 bench cores.
