========================
Linseyan-HFC release 1.0
========================

Release 1.0 of Linseyan-HFC is commit 9c3a7d6. It holds the RTL of the lane
and the top, the reference model and its bench vectors, the self-checking top
testbench, the constraints of every mode, the layout flow of both levels with
the IR ECO, the sign-off configurations, and the project's own checks. The
views that a chip integration team takes are built from it with ``make
handoff-eco`` (see `integration.rst <integration.rst>`_). It replaces the
candidate of commit 9b5d611 (runs/14), whose top failed hold after the ECO.

The release is **not signed off**. Its sign-off run is ``make signoff`` from a
fresh clone of 9c3a7d6 (runs/16).

.. list-table:: Sign-off state
   :header-rows: 1
   :widths: 24 16 60

   * - Configuration
     - Verdict
     - Open
   * - hfc_lane
     - OPEN
     - chunked upload at 0.954 of line rate (goal 0.995)
   * - hfc_lane_ireco
     - OPEN
     - the same
   * - hfc_top
     - OPEN
     - the same, mutants 25 of 30 (bar 85%), and the lane's open verdict
   * - hfc_top_ireco
     - OPEN
     - the same as hfc_top

Every other check of the four runs passes, among them timing in every mode at
SS, TT and FF before and after the ECO, DRC, LVS, the drop at the virus load,
the ECO's frozen check and targets, the gate-level runs with MBIST of all 20
macros, equivalence, crossings, coverage and the planted memory fault. Every
own check of the run passes: flat timing before and after the ECO (hold
+7.98 ps and +12.95 ps), skew through the hierarchy (29.4 ps, 39.9 ps after the
ECO), idle power (8.83% of the sustained workload's), the layout check,
the scan shift, the four-state runs, the hand-off constraints of both states
and the checks' self-test.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Figure
     - Cause and record
   * - Chunked upload among eight flows
     - 0.954 of line rate (bar 0.995)
     - the ingress holds the port while the parser drains after each chunked
       segment with an LF; three attempts, the best at 0.973, and the rest
       needs a change to the admission rule (runs/09)
   * - Mutants, top
     - 25 of 30 (83.3%, bar 85%)
     - no test from the specification found for five survivors after two
       passes (runs/11)
   * - Top IR ECO
     - drop per mW 2.7% lower
     - the top's drop lies in the M8 and M9 mesh between the bumps

Estimates
=========

The SRAMs have typical-only timing views and a locked macro power, so power,
static drop, and slack on paths through a macro are estimates.
