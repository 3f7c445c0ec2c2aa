Sign-off run of release 1.1
===========================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=3
TIMING_JOBS=4`` ran on a fresh clone of commit 525b2cf, with build/ linked to
an empty folder, from 04:37 to 07:36 on 15 cores (179 minutes). Against
9c3a7d6 (runs/16) the commit adds the MBIST case of runs/11's third pass to
test=tap_mbist, one paragraph of the specification, the record of that pass,
and the removal of the top's mutant row from signoff/pending. The RTL, the
constraints and the layout flow are unchanged. For the first 28 minutes CI ran
beside it (see below), which made the steps about 15% slower than in runs/16.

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
     - the same, and levels (the lane's open verdict)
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

   PASS  mutants      2 of 2 items passed, 5838 s
   SIGNOFF OPEN hfc_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN hfc_lane_ireco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN hfc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN hfc_top_ireco (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, record

The top's mutants check now passes at both of its configurations, with 26 of
30 caught over all modules (86.7%, bar 85%) and 15 of 20 in control logic
(75%, bar 70%). The new case is the one that catches the MBIST start at
hfc_lane.sv:317. The only item left open at any level is the chunked upload's
goal, and at the top the levels check, which carries the lane's open verdict.

Every recorded figure is the same as in runs/16, so ``--record`` left
runs/signoff.csv unchanged, and the drop maps that the run redrew are the same
files. The layout repeats exactly: setup and hold +38.9 and +16.6 ps in the
lane, +37.9 and +13.8 ps after its ECO, +23.6 and +7.8 ps at the top and +23.0
and +6.0 ps after its ECO. The virus drop is 0.482% before and 0.260% after the
ECO in the lane, and 1.348% and 1.312% at the top (0.0464 mV/mW against 0.0476).
The top's ECO moves no cell, adds 12 and resizes one, and the lane's moves 137.
Coverage stays at 98.9% and 98.8% in the lane and 98.5% and 98.1% at the top.
runs/reports/17_* hold the logs of each configuration and the list of steps.

CI, ``.ci/run`` on a fresh clone of commit 525b2cf with CI=true, an empty HOME
and 3 bench cores (CI_BENCH_CORES=3), passed all 10 steps in 1,679 s (28
minutes), beside this run.
