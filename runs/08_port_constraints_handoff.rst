Scan chain 39 on its own clock and stand-alone hand-off SDC
===========================================================

The top's full run of runs/06 passed its constrained check with a note that
five ports were timed by a set_max_delay alone, with no port budget:

::

   timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n, scan_in[39], scan_out[39], trst_n

scan_in[39] and scan_out[39] are the ends of the top's reg_clk scan chain, but
the constraints timed every scan port against clk. Their only paths therefore
crossed between clk and reg_clk and met the crossing bounds instead of a
budget. The crossings check then needed an entry that named the chain's last
flop, a bit of u_regs.request_wdata that stitching picks by place. Both scan
ports are now timed against reg_clk in every mode, with 25% of its period like
the other chains, and the entry is gone. The three resets stay bounded by a
set_max_delay alone, because they are asynchronous and reach only
asynchronous clears. Their comment now gives each one its reason, since
trst_n clears the TAP directly rather than a synchronizer and reg_rst_n and
trst_n take their interface's 40% rather than one clock period.

The hand-off constraints sourced the sign-off tool's SDC library for
at_mean_arrival. ``make handoff`` now writes one file for each level, mode and
corner (flow/handoff_sdc.tcl) with every port delay worked out on the routed
layout, and ``make check-handoff`` loads each in sta with nothing sourced.

Build
-----

``make handoff NUM_CORES=3`` rebuilt both levels from commit 3e78f1b and then
wrote the hand-off SDC with the generator of commit a45b429. The lane's
constraints changed only in a comment, and its final DEF and timing views came
out byte for byte equal to those of c5383f7. The top was synthesized and laid
out again, because its port constraints changed. Its tree came out slower than
before, which moved the mean clock arrival at its port registers at SS from
341.7 ps to 378.6 ps (sign-off's figure) and its views' insertion delay from
322 to 362 ps to 353 to 391 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/hfc_top.toml --only crossings,constrained,sdc,exceptions,slack,clocks,electrical --out build/signoff/top-sdc -j 3``
     - PARTIAL, 7 of 7 checks pass. Crossings 12 of 12 items (13 before,
       with the scan_out entry). Setup +20.0 ps at SS (a bank's read path,
       an estimate), hold +13.8 ps at FF. The note now names reg_rst_n,
       rst_n and trst_n only.
   * - ``signoff run signoff/hfc_lane.toml --only timing --out build/signoff/lane-timing -j 3``
     - PARTIAL, 8 of 8 checks pass: setup +23.5 ps, hold +14.5 ps
   * - ``make flat-timing TIMING_JOBS=3`` on the flow's netlists and SPEF
     - PASS: setup +3.58 ps at SS, hold +15.77 ps at FF, skew 23.43 ps
   * - ``make check-handoff NUM_CORES=3``
     - PASS, 18 of 18 files load in sta
   * - ``tests/handoff/run.sh``
     - 10 of 10 cases as expected

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - runs/06 (c5383f7)
     - This run (a45b429)
   * - Ports timed by set_max_delay alone
     - 5
     - 3 (the resets)
   * - Crossing entries
     - 9
     - 8
   * - Excepted endpoints
     - 1,296
     - 1,284
   * - Setup, SS; hold, FF
     - +37.1 ps; +17.2 ps
     - +20.0 ps; +13.8 ps
   * - Flat setup, SS
     - +8.58 ps (u_lane1 ingress)
     - +3.58 ps (u_lane3 to in_ready[3])

The worst paths of this run (a bank's read path at SS, vd_ready to
u_scorer.rq_done at FF and u_lane3's in_ready in flat timing) touch neither
chain 39 nor a reset, so the slack moved with the new tree and placement, not
with the constraints.

Hand-off SDC
------------

Each file inlines the mode's constraints and the files that they source, and
writes each budget with the mean late arrival (for -max) or early arrival (for
-min) of its clock at the registers on port paths. Loaded in sta on the
hand-off netlist and SPEF of the top at SS in func, the worst port paths came
out within 2.6 ps of the repository's constraints, which count from the
sign-off library's reference pin (outputs, setup: +48.1 against +50.7 ps); at
the lane within 0.1 ps.

The first check failed every scan_shift file of the lane and every mbist file
of the top, with 10,392 and 3,704 unconstrained endpoints. sta passes no clock
edge through an ASAP7 clock gate whose enable or test enable is held at 1, and
those modes hold the gates open. The check now lifts the case analysis and
counts again, and accepts the endpoints only when none is left.

Not fixed, not run
------------------

- The lane's in_ready budget (650 ps) allows 50 ps of top wire, where the
  in_* inputs allow 100 ps for the same run along the spine to the east
  lanes. The rebuilt top's worst flat path is now u_lane3's in_ready, with
  3.58 ps. The ingress budgets are changed on another branch, so this one was
  left as it is.
- The full sign-off runs, the record check against runs/signoff.csv and the
  project's other checks were not run on this layout.
- Neither level limits fanout in its SDC, which the electrical check notes.
