========================
Linseyan-HFC release 1.0
========================

Release 1.0 of Linseyan-HFC is commit 9b5d611. It holds the RTL of the lane
and the top, the reference model and its bench vectors, the self-checking top
testbench, the constraints of every mode, the layout flow of both levels with
the IR ECO, the sign-off configurations, and the project's own checks. The
views that a chip integration team takes are built from it with ``make
handoff-eco`` (see `integration.rst <integration.rst>`_).

The release is **not signed off**. Its sign-off run is ``make signoff`` from a
fresh clone of 9b5d611 (runs/14).

.. list-table:: Sign-off state
   :header-rows: 1
   :widths: 24 16 60

   * - Configuration
     - Verdict
     - Open
   * - hfc_lane
     - OPEN
     - mutants 25 of 30 (bar 85%), chunked upload at 0.954 of line rate
   * - hfc_lane_ireco
     - OPEN
     - the same
   * - hfc_top
     - OPEN
     - the same, and the lane's open verdict
   * - hfc_top_ireco
     - FAIL
     - hold at FF -4.6 ps on five scan-in paths of bank 3, and the open items
       of hfc_top

Every other check of the four runs passes, among them timing in every mode at
SS, TT and FF, DRC, LVS, the drop at the virus load, the gate-level runs with
MBIST of all 20 macros, equivalence, crossings, coverage and the planted
memory fault. The project's own checks pass: flat timing before the ECO (setup +16.55 ps, hold
+7.98 ps), skew through the hierarchy (29.4 ps), idle power (8.83% of the
sustained workload's), the layout check (56.4% lane, 48.1% top), the scan
shift, the four-state runs and the hand-off constraints before and after the
ECO. Flat timing after the ECO misses hold by 4.57 ps on the same paths as
hfc_top_ireco, and the checks' self-test failed in the run because it ran
beside the idle power run that one of its cases reads (runs/14).

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Figure
     - Cause and record
   * - Mutants, both levels
     - 25 of 30 (83.3%, bar 85%)
     - tests missing for five survivors at each level (runs/11)
   * - Chunked upload among eight flows
     - 0.954 of line rate (bar 0.995)
     - the ingress drains the parser after each chunked segment with an LF
       (runs/09)
   * - Top hold after the IR ECO
     - -4.6 ps at FF, five endpoints
     - the ECO's clock buffer moves set two branches of bank 3's clock 51 ps
       apart; leaving the top's clock buffers in place is not built yet
       (runs/13)
   * - Checks' self-test in make signoff
     - one case
     - ran beside idle power; the step order is corrected in 09d68bd and
       not yet run in a complete run (runs/14)
   * - Top IR ECO
     - drop per mW 2.7% lower
     - the top's drop lies in the M8 and M9 mesh between the bumps

Estimates
=========

The SRAMs have typical-only timing views and a locked macro power, so power,
static drop, and slack on paths through a macro are estimates.
