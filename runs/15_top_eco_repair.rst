Top ECO: clock tree kept, hold and slew repaired
=================================================

The sign-off run of runs/14 failed hfc_top_ireco on hold at FF (-4.6 ps on
five scan-in paths of bank 3). runs/13 traced them to the top ECO's clock
buffer moves, which set two branches of the bank's gated clock 51 ps apart.

First change
------------

Since the top's worst drop lies at the lanes' pins, the top's ECO was made to
keep its clock tree (``MOVE_CLOCK_BUFFERS=0`` for the top in flow/eco.mk; the
lane still moves its buffers). The layouts were rebuilt from commit 342d5eb
with this change, and ``signoff run signoff/hfc_top_ireco.toml --only
slack,frozen`` still failed hold, now at a lane's input pins:

::

   FAIL  slack        69 of 72 items passed, 280 s
         fail hold/func/FF: -0.004726 ns (at least 0), in_data[316] to u_lane2/in_data[60]; 2 of 10621 endpoints miss, by 0.005323 ns in all

The lane's ECO makes the lane's own clock later. Its moved buffers and the
reroutes beside its new straps lengthen the parser's gated branch, and the
lane's FF view, written after the ECO, gives a minimum clock tree path of
123.6 ps against 116.1 ps before it (maximum 141.8 against 131.8 ps). The hold
time that the view gives at in_data[60] rises by the same 12 ps. The top's
tree was balanced to the lane's view from before the ECO, so the top's paths
from its input ports to u_lane2's pins lost the margin that the flow had given
them.

Fix
---

flow/eco_repair.tcl is a new stage of the top's ECO, after the straps. It
times SS and FF on the ECO's own extraction with the lane's views from after
the lane's ECO, and puts a delay cell ahead of each endpoint with less than
10 ps of hold. Sign-off read the worst pin 4.1 ps below this extraction
(-4.7 ps against -0.6 ps), so the margin leaves about 6 ps.

The first sign-off of the repaired top then failed electrical, on one pin:

::

   FAIL  electrical   16 of 19 items passed, 279 s
         fail slew/func/SS: 1 pins over; worst port_buffer8306/Y 0.3938 ns (at most 0.32)

port_buffer8306 drives tdo. It stands with the other port buffers, abutted in
the spine's south row at y = 180 um, and its wire runs down the channel
between the two southern lanes to the pin on the south edge. The ECO's M7
straps over the lanes lie beside that wire and raise its capacitance from 23.9
to 35.9 fF (the flow's extraction). The stage now also sizes up each buffer
over the slew limit at SS: a faster flavour of the same footprint first, then
a stronger buffer where one fits in place, until the pin is a tenth under the
limit. tdo's buffer went from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL. The
stage stops the build if hold still misses or a pin is still over its limit.

The stage's log:

::

   before the repair: worst hold slack -0.6 ps (FF), worst setup slack -14.2 ps (SS), flow constraints
   endpoints under the hold margin of 10 ps at FF: 12
   pins over the slew limit at SS: 1
   port_buffer8306/Y: slew 261.488 against 320.000, port_buffer8306 sized up to BUFx2_ASAP7_75t_SL
   after the repair: worst hold slack 10.4 ps (FF), worst setup slack -14.2 ps (SS), flow constraints

The twelve delay cells (HB1xp67) drive eleven pins of u_lane2 and one of
u_lane0, all on in_data, where setup has 88 to 141 ps to spare at SS. The
setup figure in the log is against the flow's tighter port budgets.

Result
------

``signoff run signoff/hfc_top_ireco.toml --only
slack,frozen,placement,routing,electrical,clocks,antenna`` on the layout of
commit 0d0222c passes every check it ran (the slack check's one failure asked
for the pending row to be removed). ``make flat-timing-eco`` on the same
layout passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/14
     - Tree kept
     - Tree kept, repaired
   * - hfc_top_ireco setup at SS
     - +22.7 ps
     - +23.0 ps
     - +23.0 ps
   * - hfc_top_ireco hold at FF
     - -4.6 ps
     - -4.7 ps
     - +6.0 ps
   * - slew at SS
     - passes
     - not run
     - passes (0.394 ns at tdo's buffer before its swap)
   * - flat timing after the ECO, setup and hold
     - +15.47 ps, -4.57 ps
     - +17.74 ps, +3.16 ps
     - +17.74 ps, +13.70 ps
   * - skew through the hierarchy after the ECO
     - 52.5 ps
     - 40.0 ps
     - 40.0 ps
   * - top cells moved, added, resized
     - 143, 0, 0
     - 0, 0, 0
     - 0, 12, 1

The flat timing figures here read the flow's parasitics, and those of
runs/14 sign-off's. The frozen table of hfc_top_ireco.toml now keeps the
top's placement with no exception and no longer keeps its netlist, since the
ECO adds cells. Its logic check still allows only buffers and sizes, and the
goals record cells_added and cells_resized. Power, drop, DRC and LVS of this
layout were not run here; the complete sign-off run judges them.
