First route of both levels
==========================

The first runs past placement took the lane and then the top through the
clock tree, global and detailed routing and GDS, on the netlists of commit
78016a5 with the flow changes that the commits after it carry. The lane
routed on its first try. The top did not, and four faults had to be mended
before its detailed route finished clean.

Top: congestion over the banks
------------------------------

The first global route of the top overflowed by 22,223 tracks, nearly all of
it in the two 2.16 um row strips above and below the URI banks. About 720
wires cross each bank (the east lanes' ingress, their requests and the
verdicts), and the banks leave only M6 free over them. The strips were raised
to 8.64 um (flow/floorplan.py, BANK_ROWS), which made the spine 64.8 um tall,
and the next global route ended with 987 tracks of overflow that detailed
routing cleared.

Top: pins and banks
-------------------

Detailed routing then stopped on three kinds of fault:

- DRT-0073, no access point on pins of the banks and lanes. place_macro had
  been called with -exact, which leaves a macro's pins off the routing tracks.
  Without it the macros snap to the tracks.
- 459 M4 width-table and minimum-area faults on the top's ingress and verdict
  pins, which were 0.032 um wide on M4. M4 admits only its wire width
  (0.024 um), so each pin now takes its layer's width.
- One M4 spacing fault at x = 119.70 um, where the blocked M4 of two banks
  that stand back to back touched. They are now 0.216 um apart (BANK_GAP).

With these the top's detailed route ended with 0 violations.

Lane: port buffers
------------------

The first full sign-off run of the lane failed its electrical check on three
ports that timing repair had wired straight to logic, without a buffer of
their own: in_valid, scan_out[0] and scan_out[1]. flow/port_buffers.tcl now
runs after the repair that follows the clock tree and gives each switching port
a buffer of its own, 29 in the lane and 89 at the top of that build, with the
port net kept from later repair. The next lane run passed
electrical, 19 of 19.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Figure
   * - hfc_lane
     - clock tree
     - skew 8.8 ps, insertion 246.6 to 255.4 ps; worst slack +8.9 ps after repair
   * - hfc_lane
     - detailed route
     - 0 violations
   * - hfc_top
     - global route, 2.16 um strips
     - 22,223 tracks of overflow
   * - hfc_top
     - global route, 8.64 um strips
     - 987 tracks of overflow (6 horizontal, 1 vertical at the worst place)
   * - hfc_top
     - detailed route
     - 0 violations

The lane's full sign-off run on this layout is in runs/06.
