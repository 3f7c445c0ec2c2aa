Sign-off run of release 1.0
===========================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=3
TIMING_JOBS=4`` ran on a fresh clone of commit 9b5d611, with build/ linked to
an empty folder, from 18:59 to 21:54 on 15 cores (175 minutes). It built both
levels from synthesis to GDS, their IR ECO and hand-off views, and ran the
four complete sign-off runs, the virus drop runs, the project's own checks and
the drop maps. With ``--record`` the four complete runs wrote their figures to
runs/signoff.csv, so their record checks compared nothing in this run. The
clone had no lock to compare, so the lock checks were not applicable in this
run. They passed in the runs made in the working checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Open or failing
   * - hfc_lane
     - SIGNOFF OPEN
     - mutants 25 of 30, chunked upload goal 0.9544
   * - hfc_lane_ireco
     - SIGNOFF OPEN
     - the same
   * - hfc_top
     - SIGNOFF OPEN
     - the same, and levels (the lane's open verdict)
   * - hfc_top_ireco
     - SIGNOFF FAIL
     - hold at FF -4.6 ps on five scan-in paths (runs/13), and the open items
       of hfc_top
   * - flat-timing
     - pass
     - setup +16.55 ps, hold +7.98 ps, skew 29.37 ps
   * - flat-timing-eco
     - fail
     - hold -4.57 ps on the same paths, skew 52.47 ps
   * - checks-selftest
     - fail
     - its idle power case ran before the idle power run had written its
       activity
   * - the other 14 steps
     - pass
     - layout, check-layout, simulation-checks, check-handoff, lane-virus,
       lane-ireco-before, top-virus, top-ireco-before, sources, ir-maps,
       idle-power (8.83%), handoff-eco, check-handoff-eco

::

   SIGNOFF OPEN hfc_lane (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN hfc_top (not signed off): 26 passed; open: mutants, levels, goals; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF FAIL hfc_top_ireco (not signed off): 26 passed; failed: slack; open: mutants, levels, goals; not applicable: lock, antenna, rebuilt, record

The self-test's order was a fault of the step list: it stood beside idle-power
in one line. ``make checks-selftest`` on the same build after the run passed
(34, 28 and 10 cases), and the step list now runs it after idle power. No
complete run has been made with that order. runs/reports/14_* hold the
verdict lines of each run and step.

CI, ``.ci/run`` on a fresh clone of commit 9b5d611 with CI=true and an empty
HOME, passed all 10 steps in 30 minutes, while this run took most of the
cores and the bench had 3 of them (CI_BENCH_CORES=3). It was not timed on its
own.
