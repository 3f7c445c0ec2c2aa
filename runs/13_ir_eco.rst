IR ECO of both levels
=====================

The virus drop of the routed levels lay within each level's share before any
ECO (the lane at 0.48% of its 0.8%, the top at 1.35% of its 1.6%), and the
requirements still ask for the virus hot spots to be cleared by an ECO on the
routed databases. flow/ir_eco.tcl does it on a copy of each level
(specification, IR ECO), and signoff/hfc_lane_ireco.toml and
hfc_top_ireco.toml sign the result off with the virus run as their workload
and a [frozen] table against the routed level.

The first ECO pushed the cells beside a crowded clock buffer aside, and the
frozen check then needed their names, which change with every build. Commit
feaa504 leaves such a buffer in place instead. The first top ECO run failed
LVS because its GDS merge had lost the LVT and SLVT cell LEFs (the lists that
the ECO set on make's command line replaced the platform's additions, and the
merge created dummy cells, with every flipped cell one row off). Commit
f9ddb33 passes the lane's folder to the top's flow settings as one variable.

The ECO's log in the sign-off run of runs/14:

::

   M5 strap pair at 56.730 um by the west row ends from 89.640 to 176.040 um
   M5 strap pairs over u_client_counter.u_way0.u_macro: 2 added between 3
   clock buffers without a strap pair over them: 148; moved into free places: 137, left in place for want of room: 11; 137 now have a pair
   nets routed again: 541
   M7 straps over 4 blocks from 6.480 um, pitch 10.8 um, first net VDD
   clock buffers without a strap pair over them: 171; moved into free places: 143, left in place for want of room: 28; 143 now have a pair
   nets routed again: 809

Before and after
----------------

Static drop at SS with the virus run's activity, from the runs
hfc_lane_ireco_before, hfc_lane_ireco, hfc_top_ireco_before and
hfc_top_ireco of the sign-off run of runs/14. At the top each lane counts with
its own run of the same state.

.. list-table::
   :header-rows: 1

   * - Level and state
     - Power
     - VDD drop
     - VSS drop
     - Drop per mW
     - Target
   * - hfc_lane, before
     - 38.14 mW
     - 3.03 mV (0.482%)
     - 3.04 mV (0.482%)
     - 0.0797 mV/mW
     -
   * - hfc_lane, after
     - 38.16 mW
     - 1.51 mV (0.240%)
     - 1.64 mV (0.260%)
     - 0.0429 mV/mW
     - at most 0.0592
   * - hfc_top, before
     - 177.9 mW
     - 8.49 mV (1.348%)
     - 8.10 mV (1.286%)
     - 0.0477 mV/mW
     -
   * - hfc_top, after
     - 178.0 mW
     - 8.27 mV (1.312%)
     - 7.48 mV (1.187%)
     - 0.0464 mV/mW
     - at most 0.0476

The lane's drop falls by 46%, and its worst point moves from a clock buffer by
the row ends east of the SRAMs to a register of the parser's loop. The top's
worst point stays at the middle of u_lane2's VDD pin straps, and its drop per
milliwatt falls by 2.7% only, because the drop there lies mostly in the M8 and
M9 mesh between the bumps. The lane moved 137 cells (goal at most 215) and
rerouted 650 nets, and the top 143 cells (at most 228) and 1,347 nets.

Timing after the ECO, from the same runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
   * - hfc_lane
     - +38.9 ps
     - +16.6 ps
   * - hfc_lane_ireco
     - +37.9 ps
     - +13.8 ps
   * - hfc_top
     - +23.6 ps
     - +7.8 ps
   * - hfc_top_ireco
     - +22.7 ps
     - -4.6 ps
   * - flat timing, before and after
     - +16.55 ps, +15.47 ps
     - +7.98 ps, -4.57 ps

::

   FAIL  slack        69 of 72 items passed, 675 s
         fail hold/func/FF: -0.004588 ns (at least 0), g_bank[3].u_bank.slot_word[0][55]$_DFFE_PP_/QN to g_bank[3].u_bank.slot_word[3][57]$_DFFE_PP_/SI; 5 of 10621 endpoints miss, by 0.01022 ns in all

The failing paths are scan-in paths of bank 3, from one flop's QN straight to
the next flop's SI. Launch and capture hang on two branches of the bank's
gated clock (clkbuf_leaf_5 and clkbuf_leaf_15 of the gate's tree), and after
the ECO's moves the capture clock arrives 51 ps after the launch clock. Before
the ECO the top's hold was +7.8 ps. Because the top's worst drop lies at the
lanes' pins and not at its clock buffers, the top's ECO can leave its clock
buffers in place, which keeps the tree as the flow built it. That change is
not built or run yet, and the miss stands in signoff/pending. The first run of
the ECO on the layout of a6bf582's RTL passed the top's hold, so the miss
comes with this layout's tree.

The maps are doc/images/hfc_lane_virus_VDD_before.png and the like, drawn by
make ir-maps from these runs on one colour scale for both states of a level.

What was not checked
--------------------

The drop is static, with the SRAMs at the locked macro power and their
typical-only views, so every figure is an estimate. The clock buffers left in
place for want of room (11 in the lane, 28 at the top) still draw their
current along the rails. The ECO's targets were set from the runs before it
on the layout of a6bf582's RTL, and the layouts differ slightly from build to
build (148 clock buffers without a pair in this run's lane, 141 in a build of
the same commit), so the targets carry no exact figure of this layout.
