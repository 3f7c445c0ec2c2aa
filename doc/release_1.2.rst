========================
Linseyan-HFC release 1.2
========================

Release 1.2 of Linseyan-HFC is commit 3416f07. Its sign-off run is ``make
signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TIMING_JOBS=4`` from a fresh clone
of that commit, with build/ linked to an empty folder (runs/19). The views
that a chip integration team takes are built from it with ``make
handoff-eco`` (see `integration.rst <integration.rst>`_). Release 1.1
(525b2cf) stays buildable from its own commit.

The release is **signed off**: the run gave SIGNOFF PASS for hfc_lane,
hfc_lane_ireco, hfc_top and hfc_top_ireco, with nothing in signoff/pending,
and every own check of the run passed: flat timing before and after the ECO
(setup +23.80 and +13.87 ps, hold +11.32 and +6.85 ps), skew through the
hierarchy (22.97 ps, 28.80 ps after the ECO), idle power (9.36% of the
sustained workload's), the layout check (56.8% lane, 48.0% top), the scan
shift, the four-state runs, the hand-off constraints of both states and the
checks' self-test. The chunked upload among eight flows passed its goal at
0.9957 of line rate. The figures are in the README and the specification
(Sign-off of the routed layout, IR ECO).

.. list-table:: Sign-off state
   :header-rows: 1
   :widths: 24 16 60

   * - Configuration
     - Verdict
     - Setup and hold at their worst mode and corner
   * - hfc_lane
     - PASS
     - +26.6 ps, +11.4 ps
   * - hfc_lane_ireco
     - PASS
     - +24.7 ps, +6.9 ps
   * - hfc_top
     - PASS
     - +22.5 ps, +15.6 ps
   * - hfc_top_ireco
     - PASS
     - +22.4 ps, +11.1 ps

What changed since release 1.1
==============================

* The lane's ingress admits on the parser loop's backlog instead of holding
  the port until the parser drains. It charges each beat an upper bound of
  its loop cycles and closes the port while the backlog would pass six
  cycles. The loop takes a chunk boundary in one pass, starts the segment's
  next beat behind a body or chunk that ends inside it, and keeps the beat
  that ends the headers at the head of the class stage until its decision is
  made (`specification.rst <specification.rst>`_, Requests with a body;
  runs/18; design review, third review, rows T1 to T11). The chunked upload
  among eight flows went from 0.9544 to 0.9957 of line rate; the largest
  verdict latency is 14 cycles.
* The lane's synthesis went from 47,532 to 48,716 cells (sign-off's count)
  and from 6,494 to 6,612 registers.
* The lane's timing repair keeps a hold margin of 12 ps instead of 20, which
  takes 445 hold buffers out and keeps the placed lane at 56.8% of its core,
  inside the layout check's 57% (runs/18).
* The bench adds an upload of 1- to 15-byte chunks (a figure, 0.8638 of line
  rate), plain requests after uploads, the design review's latency cases,
  segments that end in short beats inside a body, a chunk or a header field,
  and an MBIST report of a planted stuck bit in every context SRAM (the regs
  run with +sram128_fault). Sign-off's simulations of the top use
  tb/macro_models/fakeram_256x128.sv for the context SRAM, which behaves as
  the kit's model and plants that fault.
* The sign-off steps run with LANE_CORES=6, TOP_CORES=7 and VIRUS_CORES=2 by
  default (README, Using the repository).

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Figure
     - Cause and record
   * - Upload of 1- to 15-byte chunks
     - 0.8638 of line rate (no bar)
     - each such chunk costs the parser two passes beyond its beats
       (specification, Requests with a body)
   * - 58.32 um spine
     - not built
     - the in_* pins still reach in_ready through the admission logic, which
       failed that spine in runs/10 (runs/18)
   * - Top IR ECO
     - drop per mW 2.7% lower
     - the top's drop lies in the M8 and M9 mesh between the bumps
   * - IR ECO targets
     - derived from the layout of 8f38790
     - derived from this release's runs before the ECO they would be 0.0598
       mV/mW and 200 moved cells in the lane and 0.0478 mV/mW at the top;
       the release's figures meet both sets (runs/19)

Estimates
=========

The SRAMs have typical-only timing views and a locked macro power, so power,
static drop, and slack on paths through a macro are estimates.
