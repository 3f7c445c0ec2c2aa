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

The block is handed off as the views below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - hfc_top with the four lane instances merged, and the lane alone
   * - LEF
     - abstract of hfc_top for chip placement, and of hfc_lane
   * - Liberty
     - timing views of each level at the slow (SS) and fast (FF) corners
   * - Netlist
     - the routed Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level by mode (func, scan_shift, mbist)
   * - IR maps
     - static IR drop at the virus load, before and after the IR ECO, for
       both levels

The SRAM macros have typical views only. Timing and power figures of paths and
loads that include them are estimates, and their instances carry a 10% derate
in the block's own sign-off.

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
       insertion delay given in the block's timing views.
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

The block is a rectangle of about 235 x 402 um at its first placement (an
estimate, until the routed layout fixes the outline). Its pins are on three
edges:

* ingress (in_*, in_ready), clk and rst_n on the west edge, in the spine,
* verdicts (vd_*) on the east edge, in the spine,
* register port, TAP and scan on the south edge.

The block uses M1 to M7 for signals, and M8 and M9 carry its power grid only.
Chip signals must therefore not cross the block on M8 or M9. The block's grid
expects VDD and VSS bumps in a checkerboard on a 50 um pitch over the whole
block, starting 25 um from its south-west corner, with VDD where the column and
row numbers add up to an even number, wherever a whole 20 um pad fits on the
block (32 sites on the first outline). Each lands on M9 over four M9 straps of
its own net. Align the chip's bump array to that pitch over
the block.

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

Test access
===========

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0]: 8 in each
lane and 8 in the top (7 on clk and 1 on reg_clk, which is bit 39). The
longest holds 670 flops at the first placement. For a shift, set test_mode and
scan_en to 1 and clock clk and reg_clk at 100 MHz. Each stage inverts, so a
chain of n flops gives scan_in inverted n times. The TAP flops and the reset
synchronizers are not on the chains.

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register,
with BYPASS, IDCODE and two instructions that start the memory test of all 20
macros and read its result. The TAP can start the test only while test_mode is
1. In service the test is started through the MBIST_CONTROL register instead,
and it erases all flow contexts and counters. The codes and registers are in
the interface document.
