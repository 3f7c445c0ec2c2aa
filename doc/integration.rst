==============================
Linseyan-HFC integration notes
==============================

Linseyan-HFC is delivered as one hard block, hfc_top, with its four lanes
placed inside it. You place it between the TCP reassembly block, which abuts
its west edge, and the policy engine, which lies across the die to the east.
The lane partition, hfc_lane, is handed off as well, with its own abstract and
views, for the level that places it (see `Placing the lane`_). The ports and
registers are specified in `interface.rst <interface.rst>`_ and the function in
`specification.rst <specification.rst>`_.

Hand-off views
==============

The block is handed off as the views below. The production views are those
after the IR ECO, in build/handoff/hfc_top_eco and build/handoff/hfc_lane_eco,
which ``make handoff-eco`` writes. ``make handoff`` writes the routed levels
from before the ECO into build/handoff/hfc_top and build/handoff/hfc_lane,
which you need only to compare the two states. build/handoff/SHA256SUMS covers
every file. Check a copy that you receive with ``sha256sum -c SHA256SUMS`` in
that folder, and check its constraints with ``make check-handoff`` and ``make
check-handoff-eco`` (see `Constraints`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (hfc_top, and the same for hfc_lane)
     - Content
   * - final.gds
     - hfc_top with the four lane instances merged. The lane's own GDS is the
       one that those instances hold.
   * - hfc_top.lef
     - abstract of the block for placement and routing
   * - hfc_top_SS.lib, hfc_top_TT.lib, hfc_top_FF.lib
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - final.v, final.spef
     - the routed netlist and its extracted parasitics
   * - final.def
     - the routed layout
   * - hfc_top_MODE_CORNER.sdc
     - the constraints of each mode (func, scan_shift, mbist) at each corner
       (SS, TT, FF), nine files, each complete in itself

build/handoff/ir_maps holds the static drop maps of the virus load at both
levels, before and after the IR ECO, for each rail. The ECO adds supply
shapes at both levels and moves clock buffers in the lane; in release 1.2 the
top's ECO found no pin to repair and added no cell. The ports, pins, outline
and abstract of both levels are the same in both states, but the lane's clock
insertion is about 10 ps longer after the ECO, so use the timing views and
constraints of the state that you place.

Using the views
---------------

Place the block from hfc_top.lef. It is 238.032 x 419.04 um, with its pins on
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
itself. The block's own sign-off covers its inner paths with 5% OCV.

For a flat run across the hierarchy, read final.v of both levels, link
hfc_top, read the top's final.spef, and read the lane's final.spef once for
each of u_lane0 to u_lane3 with ``read_spef -path``.

Constraints
-----------

Each SDC file holds one mode at one corner and sources nothing. It sets the
mode's clocks, uncertainty and case analysis, the driving cell and load that
the level assumes at its ports, 5% OCV on cells and nets with 10% on the
SRAMs, the port budgets, the bounds on the asynchronous resets and crossings,
and propagated clocks. The reasons for each exception are written beside it.
Times are in ps and loads in fF.

The port budgets count from the mean clock arrival at the registers on port
paths, so that the level's own clock tree does not eat into its neighbour's
share. The files carry that arrival already worked out. For each clock they
give its mean late and early arrival at the corner of the file, measured on the
routed layout, and every port delay is the budget with the arrival added (an
input) or taken away (an output): the late arrival in each -max delay and the
early one in each -min delay. For example, the top's in_* inputs have 400 ps,
which hfc_top_func_SS.sdc writes as ``-max 780.2``, because clk reaches the
top's port registers 380.2 ps after its source at SS on average (late figure).
Use the file of the corner that you time, because the arrival differs between
corners.

Read the SDC after the netlist, then read the SPEF again: the loads that the
file sets are timed without parasitics until the SPEF is read after them. The
files are written by flow/handoff_sdc.tcl from the repository's constraints
(constraints/LEVEL_MODE.sdc and the files that they source), in which the same
budgets count from a reference pin that the sign-off tool's SDC library picks.
``make check-handoff`` loads every file in sta on the hand-off netlist and
SPEF, with ``source`` disabled, and fails on a file that sources anything,
names a path outside its folder, leaves a clock ideal or an endpoint
unconstrained, or names an object that the netlist lacks.

Note that sta and openroad pass no clock edge through an ASAP7 clock gate
whose enable or test enable is held at 1. In scan_shift, test_mode and
scan_en hold every root gate open, and in mbist the BIST select holds the
bank gates open, so these tools leave the registers behind those gates
untimed (10,392 endpoints of the lane in scan_shift, 6,492 and 3,704 of the
top in scan_shift and mbist). The block's sign-off times them. The check
accepts these endpoints only because each of them is timed once the mode's
case analysis is lifted.

The figures below are those of the hand-off built by ``make signoff`` from a
fresh clone of commit 3416f07, release 1.2 (runs/19).

.. list-table:: Mean clock arrival at the port registers (late, early)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and clock
     - SS
     - TT
     - FF
   * - hfc_top, clk (232 registers)
     - 380.2, 329.9 ps
     - 279.0, 243.0 ps
     - 221.7, 193.9 ps
   * - hfc_top, reg_clk (64)
     - 192.7, 170.5 ps
     - 140.0, 124.0 ps
     - 111.2, 98.7 ps
   * - hfc_top, tck (50)
     - 220.1, 195.1 ps
     - 158.0, 140.1 ps
     - 123.7, 109.9 ps
   * - hfc_lane, clk (2,450)
     - 246.7, 210.1 ps
     - 177.3, 151.7 ps
     - 138.8, 119.3 ps

At the top, the lanes are left out of the mean, because their clock pins stand
ahead of their own trees.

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
       balanced to 100 ps of skew inside it. Balance the chip's tree to the
       insertion delay given in the block's timing views, which for a rising
       edge with a sharp transition is 353 to 391 ps at SS, 266 to 290 ps at
       TT and 211 to 233 ps at FF in the hand-off of commit a45b429.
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

The block is a rectangle of 238.032 x 419.04 um in its routed layout. Its pins
are on three edges:

* ingress (in_*, in_ready), clk and rst_n on the west edge, in the spine, from
  y = 179.2 to 239.8 um, 718 pins on a 0.085 um pitch on M4 and M6 in turn,
* verdicts (vd_*) on the east edge, in the spine, from y = 185.6 to 233.4 um,
  200 pins on a 0.24 um pitch on M4 and M6 in turn,
* register port, TAP and scan on the south edge, from x = 79.9 to 158.2 um,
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

The block's constraints assume the following of its neighbours. Each budget
counts from the mean clock arrival at the block's port registers (see
`Constraints`_).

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
     - 8 ns each way at 50 MHz, 4 ns at 100 MHz
   * - test_mode, scan_en, scan_in[38:0], scan_out[38:0]
     - 25% of the clk period
     - 2.5 ns each way at the 100 MHz shift clock. test_mode and scan_en
       are static in service.
   * - scan_in[39], scan_out[39]
     - 25% of the reg_clk period
     - 2.5 ns each way at 100 MHz. Chain 39 shifts on reg_clk.
   * - tms, tdi, tdo
     - 40% of the tck period
     - 4 ns each way at 100 MHz. tdo changes on the falling edge of tck.
   * - rst_n, reg_rst_n, trst_n
     - asynchronous
     - no timing relation to any clock. The block synchronizes rst_n and
       reg_rst_n itself and bounds each reset's wire inside (1 ns, 8 ns and
       4 ns).

The in_* and vd_* budgets hold in every mode. The block meets every budget in
its own sign-off, with its lanes timed by their views (runs/06 and runs/08),
and in the flat timing of the two routed levels. The ingress is the tightest
port, because the lane's admission logic takes the beat's bytes and the flow
history to its ready flag behind the 400 ps budget.

Placing the lane
================

The lane is hardened once and placed four times. hfc_lane.lef is 117.936 x
177.12 um, and all its signal pins are on its south edge, on M5. Place the
lanes of the north row in R0 and those of the south row in MX, so that every
lane's pins face the spine between the rows. The lanes of a row abut, with no
channel between them. The lane routes on M1 to M6 and blocks them, so the level
above may cross it on M7 only, and M8 and M9 carry power.

The lane's supply pins are its horizontal M6 straps, 0.288 um wide, with a VDD
and VSS pair on every 5.4 um over the whole core (49 of each). Feed every one
of them from above. At the top, M7 straps 0.544 um wide, a pair on every
10.8 um, cross the lanes and join each M6 strap that they cross, with the via
cuts on a 0.078 um pitch so that the deck's V6 spacing holds. The lane's IR
budget is 0.8% of each rail at its virus power, counted from its M6 pins with
all of them fed. The level above takes the remaining 1.6%, because the two
drops add and share 2.4% between them.

Drive the lane's clk pin from a tree balanced to the lane's insertion delay.
Its timing views give a clock tree path on clk of 217 to 240 ps at SS, 161 to
179 ps at TT and 129 to 144 ps at FF, for a rising edge with a sharp
transition. The top's tree reaches the lanes' clk pins about 147 ps after its
source at SS, so that the lanes' flops, behind their own tree, are clocked
close to the top's port registers (406 ps late on average), well within the
skew bound of 100 ps through the hierarchy.

The lane's budgets count from its own mean clock arrival, as the top's do.
They are derived in the specification's `Lane port budgets`, and
hfc_lane_MODE_CORNER.sdc carries them with the arrival worked out.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Lane ports
     - Budget
     - What the level above must meet
   * - in_* inputs
     - 500 ps, 35 ps minimum
     - arrive between 35 and 500 ps after the clock edge
   * - in_ready
     - 650 ps output delay
     - take it to the die edge within 50 ps
   * - rq_* outputs, mbist_done, mbist_fail
     - 600 ps output delay
     - wire and logic to a register within 600 ps
   * - rq_uri_ready, rq_done, cfg_*, tm_*, rst_n, mbist_en, mbist_start
     - 400 ps input delay
     - drive from a register, with its wire, within 400 ps
   * - test_mode, scan_en, scan_in, scan_out
     - 40% of the clk period
     - 4 ns each way at the 100 MHz shift clock

Estimates
=========

The SRAM macros (fakeram_256x128 and fakeram_256x64) have a typical Liberty
view only. Their arcs are the same in the SS, TT and FF views of both levels,
and their instances carry a 10% derate in each level's sign-off and in the
hand-off SDC. These figures therefore rest on typical-only views and are
estimates:

* the slack of every path that starts or ends at an SRAM pin, in the views and
  in any timing run,
* the power of both levels and of the SRAMs, whose power is the stated figure
  at 1.0 GHz (3.5 mW for a 256x128 and 2.0 mW for a 256x64),
* the static IR drop and the drop maps, which rest on that power.

Register-to-register paths between standard cells, the port budgets and the
clock arrivals rest on the kit's SS, TT and FF cell views and are not
estimates.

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
