========================
Linseyan-HFC release 1.1
========================

Release 1.1 of Linseyan-HFC is commit 525b2cf. It has the same RTL,
constraints and layout as release 1.0 (`release_1.0.rst <release_1.0.rst>`_),
and its views are the same files. It adds a case to the testbench's tap_mbist
run, a MBIST test started at once after rst_n and stopped inside the clearing
sweep, and the paragraph of the specification that the case checks (see
`Memory BIST <specification.rst#memory-bist>`_). The views that a chip
integration team takes are built from it with ``make handoff-eco`` (see
`integration.rst <integration.rst>`_).

The release is **not signed off**. Its sign-off run is ``make signoff`` from a
fresh clone of 525b2cf (runs/17).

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
     - the same, and the lane's open verdict
   * - hfc_top_ireco
     - OPEN
     - the same as hfc_top

Every other check of the four runs passes, among them timing in every mode at
SS, TT and FF before and after the ECO, DRC, LVS, the drop at the virus load,
the ECO's frozen check and targets, the gate-level runs with MBIST of all 20
macros, equivalence, crossings, coverage, mutants (26 of 30 at the top, 27 of
30 in the lane) and the planted memory fault. Every own check of the run
passes: flat timing before and after the ECO (hold +7.98 ps and +12.95 ps),
skew through the hierarchy (29.4 ps, 39.9 ps after the ECO), idle power (8.83%
of the sustained workload's), the layout check, the scan shift, the
four-state runs, the hand-off constraints of both states and the checks'
self-test.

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
   * - Top IR ECO
     - drop per mW 2.7% lower
     - the top's drop lies in the M8 and M9 mesh between the bumps

Estimates
=========

The SRAMs have typical-only timing views and a locked macro power, so power,
static drop, and slack on paths through a macro are estimates.
