Top outline and the east lanes' ingress
=======================================

The routed top of runs/06 was 239.328 x 423.36 um (101,322 um2) against the
outline goal of 99,800 um2, and its spine held 46.3% against 52%. Its spine was
64.8 um tall: an upright bank (42 um), two 2 um halos and two 8.64 um row
strips make 63.28 um, which the 2.16 um grid rounds up. A spine of 58.32 um
reaches 51.4% but had missed flat timing at the ingress of the east lanes
(runs/06, trials B to D).

Each attempt below was built to GDS at both levels from the layout of
commit f2fb7f3 with the change named, judged at the top's global route
(overflow of the final global route, in tracks) and by make flat-timing on the
flow's own extraction, every mode at SS and FF. The congestion maps come from
make congestion-maps (scripts/congestion_map.py) and are in runs/images.

The failing path
----------------

Every failing path runs from an ingress port to the admission flag of an east
lane (u_ingress.ready_flop). From the 58.32 um spine of attempt 1a:

::

   400.00  793.42 ^ input external delay
    40.48  836.04 ^ port_buffer7332/Y (BUFx3_ASAP7_75t_SL)      20.42 fF
    40.72  876.76 ^ input259/Y (BUFx2_ASAP7_75t_SL)
    42.17  918.93 ^ rebuffer1513/Y (BUFx4_ASAP7_75t_SL)         25.01 fF
    72.84  991.77 ^ u_lane1/port_buffer9037/Y (BUFx2_ASAP7_75t_R)
    47.79 1039.56 ^ u_lane1/input320/Y (HB1xp67_ASAP7_75t_L)
    ...  (11 gates of the admission predicate)
          1307.74   data arrival time
          1291.50   data required time
           -16.24   slack (VIOLATED)

The top spends about 196 ps between the port and the lane's first buffer on a
wire of about 200 um, and the lane about 316 ps from its pin to the flag. The
lower spine leaves fewer tracks past the banks, so the router detours the
ingress (7,197 tracks of overflow against 868) and the top's share grows.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spine
     - Top utilization
     - Die (um2)
     - Global route overflow
     - Flat setup at SS
     - Flat hold at FF
   * - Layout of runs/06
     - 64.8 um
     - 46.3%
     - 101,322
     - 868
     - +4.24 ps
     - +17.9 ps
   * - 1a: 5.4 um bank strips
     - 58.32 um
     - 51.4%
     - 99,771
     - 7,197
     - -16.24 ps
     - +17.70 ps
   * - 1b: 1a with the lane's derates in its timing views
     - 58.32 um
     - 51.4%
     - 99,771
     - 8,327
     - -53.29 ps
     - +17.44 ps
   * - 1c: 1a with each port's buffer at its pin
     - 58.32 um
     - 51.9%
     - 99,771
     - 7,729
     - -61.38 ps
     - +13.50 ps
   * - 2a: 1a with the lane's ingress buffers sized and kept
     - 58.32 um
     - not routed
     - 99,771
     - route failed, 2,908 violations left
     - not timed
     - not timed
   * - 2b: 2a on the outline of 3a
     - 62.64 um
     - 47.7%
     - 99,383
     - not kept
     - +1.96 ps
     - +7.04 ps
   * - 3a: 8.1 um bank strips and a 1.08 um die margin
     - 62.64 um
     - 47.7%
     - 99,383
     - 4,278
     - +1.60 ps
     - +17.14 ps
   * - 3b: 3a with each port's buffer at its pin (built)
     - 62.64 um
     - 48.3%
     - 99,383
     - 3,203
     - +9.02 ps
     - +14.08 ps

Attempt 1 lowers the spine by narrowing the row strips above and below the
banks. 1b writes the lane's timing views with its own 5% derates, so that the
top's repair sees the setup constraint at the lane's pins that flat timing
sees. The hold constraints grow by 17 ps with them, and the top then pads every
ingress wire for hold (1,342 hold buffers), which lengthens the setup path by
more than the repair wins. 1c puts a strong buffer at each port, but on the
detoured wires repair then strings up to eight slew buffers on one ingress net.
The lower spine's congestion, west of each bank pair where the ingress, the
requests and the time base meet the banks' pins, is what fails it.

Attempt 2 attacks the lane's share. Its ingress buffers had become hold cells
(HB1xp67, about 45 ps) in placement repair. Sizing them to BUFx4f and keeping
them moves the lane's hold padding elsewhere: with the pin's net kept too, the
top adds the padding in front of the lane instead (hold7454 and hold5885 in the
reports), so setup gains nothing, and the lower spine did not route.

Attempt 3 keeps the strips that route and removes the slack of the outline
instead. The strips of 8.1 um make 62.28 um, which rounds to 62.64 um rather
than 64.8 um, and the die margin of 1.08 um still holds the pins on the west,
east and south edges. 3b adds a strong buffer at each port's pin (flow/
port_buffers.tcl), since repair had left the first buffer of many ports 100 um
into the spine, where the outside driver saw a slew of 117 ps. This is the
layout now built.

Sign-off of 3b
--------------

``signoff run --only slack,clocks,electrical,placement,goals`` on the built
layout (build of the working tree at 13:25):

::

   hfc_lane  PASS slack 54 of 54, clocks 15 of 15, electrical 19 of 19, goals 1 of 1
             setup_slack_ns=0.028595 hold_slack_ns=0.012702 die_area_um2=20812
   hfc_top   PASS slack 72 of 72, clocks 33 of 33, electrical 19 of 19
             setup_slack_ns=0.012905 hold_slack_ns=0.015764 die_area_um2=99383

make check-layout gives 52.4% for the lane and 48.3% for the top, both within
the check's 5 points of 52%, with SLVT at 18.7% of the chip.

The top's own setup slack falls from +37.1 ps to +12.9 ps, and flat timing
keeps +9.0 ps at SS. Both levels' full sign-off runs of this layout are in the
table of runs.
