First full sign-off of both levels
==================================

The routed lane and top of runs/05 went through the full sign-off run, the
virus drop runs and the project's own checks. The lane passed every check but
the mutants. The top's first run failed its structure and crossings checks,
which only listed what the configuration had not yet named. Flat timing across
the hierarchy missed setup at the ingress, and the top missed its utilization.
The trials below found the cause of the timing miss and closed it with the
lane's port budget. The utilization miss stays open.

Top structure and crossings
---------------------------

The top's first run found 16 unread inputs (reg_wdata[31:16], since no
register is wider than 16 bits) and 1,127 crossings with no entry. The
configuration then listed each crossing by its scheme: the register and MBIST
handshakes through their synchronizers, the words that the synchronized
handshakes qualify, the two synchronized resets, trst_n, the static test_mode
and the reg_clk chain's last flop on scan_out. A run of those two checks
passed, 13 of 13 crossings items and 7 of 7 structure items.

Flat timing at the ingress
--------------------------

The top's own timing run, with the lanes as their timing views, passed 72 of
72 items. Flat timing of the top with its four routed lanes missed setup at SS
in func and mbist:

::

   func SS: setup WNS -18.66 ps, TNS -47.79 ps; hold WNS 39.18 ps
   worst setup path: in_flow[12] to u_lane1/u_ingress.ready_flop

Every failing path ran from an ingress port to an east lane's admission flag.
It starts 400 ps after the mean clock arrival, spends about 81 ps in the top's
buffers and wire to the lane, and about 400 ps in the lane, of which 88 ps were
hold buffers that the lane's repair had put on its ingress pins, since the
lane's constraints allowed those inputs 0 ps of minimum delay. The views leave
out the lane's 5% derates, so the top's own run saw 19.9 ps of slack where flat
timing saw -18.7 ps.

Each trial below was built to GDS and timed flat. A was timed on the sign-off
runs' netlists and extraction (the flow's own extraction gave -21.10 ps), the
others on the flow's extraction of each level:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top utilization
     - Top's own setup, hold
     - Flat setup at SS
   * - A: 8.64 um bank rows, ingress 450 ps, minimum 0 (first build)
     - 46.0%
     - +19.9 ps, +17.9 ps
     - -18.66 ps, to u_lane1
   * - B: 5.4 um bank rows
     - 51.4%
     - -40.4 ps (in_data[190] to u_lane1)
     - not run
   * - C: 5.4 um rows, ingress 500 ps
     - 51.4%
     - result not kept
     - -27.33 ps, to u_lane3
   * - D: 5.4 um rows, ingress 500 ps, minimum 50 ps
     - 51.4%
     - +10.4 ps, -7.9 ps at FF
     - -34.79 ps, to u_lane2
   * - E: 8.64 um rows, ingress 450 ps, minimum 20 ps
     - 46.0%
     - not run
     - -8.57 ps, to u_lane3
   * - F: 8.64 um rows, ingress 500 ps, minimum 20 ps
     - 46.0%
     - not run
     - -6.37 ps, to u_lane3
   * - G: 8.64 um rows, ingress 500 ps, minimum 35 ps
     - 46.0%
     - +37.1 ps, +17.2 ps
     - +4.24 ps; hold +17.91 ps at FF

The lower spine of B to D brings the top to 51.4%, but the ingress wires then
pass more congestion (7,257 tracks of global route overflow against 987), and
the top's share of the path grows. A tighter lane budget (C) shortens the
lane's logic by about 50 ps, which the hold buffers at its pins still eat. A
minimum delay of 50 ps (D) is more than the top's shortest wire gives, so the
top adds hold buffers on the west lanes' ingress behind a weak port buffer, and
the west lanes then miss. With 20 ps (E, F) the lane keeps one hold buffer on
some pins. With 35 ps (G), which the top's port buffer and wire give at FF, the
lane puts no hold buffer on its ingress, the top adds none, and flat timing
closes in every mode and corner. G is the layout now built; its sign-off
figures are in the README.

The admission path itself, from the beat's bytes and the flow history to the
ready flag, takes about 330 ps in the lane. With the 400 ps input budget it
leaves little margin, and it is the first place to look if the ingress misses
again.

Final runs
----------

The layout of trial G was built from commit c5383f7 and signed off with the
bench of commit edbece4 (runs/reports holds the excerpts):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - signoff run signoff/hfc_lane.toml
     - OPEN: 28 checks pass, mutants open (20 of 30); setup +23.5 ps, hold
       +14.5 ps; drop 0.54% at the sustained workload
   * - signoff run signoff/hfc_top.toml
     - OPEN: 29 checks pass, mutants open (22 of 30) and levels open (the
       lane's open mutants); setup +37.1 ps, hold +17.2 ps; drop 1.27%. The
       first run of this layout had failed its levels check, because it read
       the lane's report of an earlier run, and was repeated once the lane's
       run gave OPEN.
   * - virus runs of power and ir
     - lane 29.7 mW, 0.41%; top 164.2 mW, 1.27%
   * - make flat-timing
     - setup +8.58 ps at SS, hold +17.25 ps at FF, every mode; skew 28.9 ps
   * - make idle-power
     - 7.66% of the sustained workload's standard-cell power
   * - make check-layout
     - lane 52.3%, top 46.3% (miss); SLVT 17.8% of the chip; channels 2.24 um
   * - make scan-shift, fourstate, fourstate-final
     - 40 chains shift; no control output unknown after reset

The lane draws less in the virus run than in the sustained workload, because
the shortest requests hold each lane to one verdict every four cycles and the
parser then sees fewer bytes than at 12.8 bytes a cycle. Each drop is within
its level's share.
