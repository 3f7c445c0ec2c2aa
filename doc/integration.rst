==============================
Linseyan-HFC integration notes
==============================

Linseyan-HFC is delivered as one hard block, hfc_top, with its four lanes
placed inside it. You place it between the TCP reassembly block, which abuts
its west edge, and the policy engine, which lies across the die to the east.
The ports and registers are specified in `interface.rst <interface.rst>`_ and
the function in `specification.rst <specification.rst>`_.

Hand-off views
==============

The block is handed off as the views below. ``make handoff`` builds both levels
and copies their views into build/handoff/hfc_top and build/handoff/hfc_lane,
with build/handoff/SHA256SUMS over all of them. Check a copy that you receive
with ``sha256sum -c SHA256SUMS`` in that folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (hfc_top, and the same for hfc_lane)
     - Content
   * - final.gds
     - hfc_top with the four lane instances merged. The lane's own GDS is for
       the lane's checks alone.
   * - hfc_top.lef
     - abstract of the block for chip placement and routing
   * - hfc_top_SS.lib, hfc_top_TT.lib, hfc_top_FF.lib
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - final.v, final.spef
     - the routed netlist and its extracted parasitics
   * - final.def
     - the routed layout
   * - hfc_top_func.sdc, hfc_top_scan_shift.sdc, hfc_top_mbist.sdc
     - the constraints of each mode, and the files that they source
       (hfc_top_environment.sdc, hfc_top_ports.sdc)
   * - hfc_top_views.sdc
     - the constraints from which the timing views were written

The IR maps at the virus load, before and after the IR ECO, belong to the
hand-off too. The ECO is not built yet, so they are not in build/handoff.

The SRAM macros have typical views only. Timing and power figures of paths and
loads that include them are estimates, and their instances carry a 10% derate
in the block's own sign-off.

Using the views
---------------

Place the block from hfc_top.lef. It is 239.328 x 423.36 um, with its pins on
the edges given under `Placement and bumps`_. The abstract blocks every layer
from M1 to M9 over the whole block, so route chip signals around it. Its VDD
and VSS pins are the M9 straps (1.5 um wide, a VDD and VSS pair on every 5 um)
that run the height of the core, and the bumps land on them.

Time the block with the Liberty view of each corner: SS for setup, FF for hold,
and TT where a typical corner is needed. Each view was written in a session of
its own, from the routed layout and its extracted parasitics, with the clock
tree propagated and a source latency of 0. Your tree's latency to the clk pin
therefore adds to the view's arcs, and the view's clock tree path on clk gives
the insertion delay that your tree must balance. The views carry no derate and
no driving cell on the clock port, so their arcs are those of the corner
itself. The block's own sign-off covers its inner paths with 5% OCV. The lane's
views are for the top alone, because the lanes are part of the block.

For a flat run across the hierarchy, read final.v of both levels, link
hfc_top, read the top's final.spef, and read the lane's final.spef once for
each of u_lane0 to u_lane3 with ``read_spef -path``.

The SDC files are in ps and fF. The mode files (func, scan_shift, mbist) set
the mode's clocks, uncertainty and case analysis, and source two others by the
path constraints/NAME.sdc, relative to the folder you run from:

* hfc_top_environment.sdc sets the driving cell (BUFx4) and load (10 fF) that
  the block assumes at its ports, 5% OCV on cells and nets, and a 10% derate
  on the SRAMs.
* hfc_top_ports.sdc sets the port budgets, the bounds on the asynchronous
  resets and the bounds on the register port and TAP crossings. Their reasons
  are written beside them.

Run from a folder that holds the files under constraints/, such as the
repository's root or a level's hand-off folder, which keeps them there. hfc_top_ports.sdc in
turn sources /opt/signoff/sdc.tcl, the sign-off tool's SDC library, for its
at_mean_arrival command. While the clocks are ideal, at_mean_arrival gives the
clock alone, so the budgets count from the ideal edge. Once the tree is built,
and with the Tcl variable ::clock_tree_built set to 1 before the SDC is read,
it names as reference pin the register clock pin nearest the tree's mean
arrival at every corner, so the budgets count from the mean arrival. A flow
without that library must define at_mean_arrival and drop the source line.
hfc_top_views.sdc holds only the clocks and the port budgets, and serves to
rebuild the views, not to sign off.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Port
     - What to provide
     - Notes
   * - clk
     - 1.0 GHz in service and MBIST, 100 MHz for scan shift
     - The line rate needs at least 977 MHz. The block's clock tree is
       balanced to 100 ps of skew inside it (28.9 ps in the flat timing of
       the routed levels). Balance the chip's tree to the
       insertion delay given in the block's timing views, which for a rising
       edge with a sharp transition is 322 to 362 ps at SS, 235 to 271 ps at
       TT and 186 to 219 ps at FF.
   * - reg_clk
     - 50 MHz in service and MBIST, 100 MHz for scan shift
     - asynchronous to clk
   * - tck
     - up to 100 MHz
     - asynchronous to both, may be stopped
   * - rst_n
     - low for at least 8 clk cycles
     - may be asserted asynchronously. It is synchronized inside.
   * - reg_rst_n
     - low for at least 4 reg_clk cycles
     - resets only the reg_clk side of the register port
   * - trst_n
     - low for at least 10 ns
     - works with tck stopped. Hold it low in service if the TAP is not used.

The resets may be applied in any order and together. After rst_n ends, in_ready
stays low while the block clears its SRAMs, which takes 256 cycles. Register
accesses made in that time are served, and beats offered wait at the port.

Keep test_mode and scan_en at 0 in service. MBIST can then start only from the
MBIST_CONTROL register, which rst_n clears.

Placement and bumps
===================

The block is a rectangle of 239.328 x 423.36 um in its routed layout. Its pins
are on three edges:

* ingress (in_*, in_ready), clk and rst_n on the west edge, in the spine, from
  y = 180.3 to 243.0 um, 718 pins on a 0.087 um pitch on M4 and M6 in turn,
* verdicts (vd_*) on the east edge, in the spine, from y = 187.8 to 235.6 um,
  200 pins on a 0.24 um pitch on M4 and M6 in turn,
* register port, TAP and scan on the south edge, from x = 80.5 to 158.8 um,
  164 pins on a 0.48 um pitch on M7.

The block uses M1 to M7 for signals, and M8 and M9 carry its power grid only.
Its abstract blocks all of them, so chip signals must not cross the block. The
block's grid expects VDD and VSS bumps in a checkerboard on a 50 um pitch over
the whole block, starting 25 um from its south-west corner, with VDD where the
column and row numbers add up to an even number, wherever a whole 20 um pad
fits over the block's core. The routed outline has 40 sites, 5 columns by 8
rows (20 VDD, 20 VSS). Each lands on M9 over four M9 straps of its own net.
Align the chip's bump array to that pitch over the block. If the chip's bumps
stand elsewhere, the block's drop figures do not hold, because its sign-off
feeds the grid only at these sites.

The block's IR budget is 3% per rail at 1.25 times its power-virus power,
counted from its bumps. The drop in the package and bumps belongs to the chip.

Port budgets
============

The block's constraints assume the following of its neighbours, in func and
mbist, at the 1.0 GHz clock.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Ports
     - Block's budget
     - What the neighbour must meet
   * - in_* (from reassembly)
     - 400 ps input delay
     - launch and wire to the block's pins within 400 ps of the clock edge
   * - in_ready (to reassembly)
     - 600 ps output delay
     - wire and capture, with setup, within 600 ps of the pin. The block
       drives it from a flop within 400 ps.
   * - vd_valid, vd_data (to the policy engine)
     - 550 ps output delay
     - wire and capture, with setup, within 550 ps of the pin
   * - vd_ready (from the policy engine)
     - 550 ps input delay
     - launch and wire to the pin within 550 ps of the clock edge
   * - reg_* (register host)
     - 40% of the reg_clk period, in and out
     - 8 ns each way at 50 MHz
   * - test_mode, scan_en, scan_in, scan_out
     - 25% of the scan clock period
     - 2.5 ns each way at 100 MHz. These are static in service.
   * - tms, tdi, tdo
     - 40% of the tck period
     - 4 ns each way at 100 MHz
   * - rst_n, reg_rst_n, trst_n
     - asynchronous
     - no timing relation to any clock. The block synchronizes rst_n and
       reg_rst_n itself.

The budgets count from the mean clock arrival at the block's registers (see
`Using the views`_). The block meets every one of them in its own sign-off,
with its lanes timed by their views, and in the flat timing of the two routed
levels, which passes in every mode at SS and FF. The ingress is the tightest
port, with 8.6 ps of flat setup slack at SS behind the 400 ps budget.

Test access
===========

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0]: 8 in each
lane and 8 in the top (7 on clk and 1 on reg_clk, which is bit 39). The
longest holds 720 flops in the routed netlists. For a shift, set test_mode and
scan_en to 1 and clock clk and reg_clk at 100 MHz. Each stage inverts, so a
chain of n flops gives scan_in inverted n times. The TAP flops and the reset
synchronizers are not on the chains.

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register,
with BYPASS, IDCODE and two instructions that start the memory test of all 20
macros and read its result. The TAP can start the test only while test_mode is
1. In service the test is started through the MBIST_CONTROL register instead,
and it erases all flow contexts and counters. The codes and registers are in
the interface document.
