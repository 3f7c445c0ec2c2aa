Placement of both levels with the URI bank cache
================================================

Both levels were rebuilt from a clean build folder on commit 0b7de66 with
``make place-lane place-top equivalence-lane NUM_CORES=4``. The lane's RTL is
the same as at commit 6adcd87, where the same figures were seen. The top adds
the four-word cache of each URI bank, which resolved the case of several lanes
flooding different URIs of one bank.

===========  ===================  ========  ============  ============
Level        Stage                WNS (ps)  TNS (ps)      Worst slack
===========  ===================  ========  ============  ============
hfc_lane     global placement     -0.9      -0.9          -0.9
hfc_lane     detailed placement   0         0             +57.4
hfc_top      global placement     -410.5    -132,121.9    -410.5
hfc_top      detailed placement   0         0             +34.3
===========  ===================  ========  ============  ============

The figures are the placement estimate at the slow corner, with ideal clocks
and the flow's constraints, so they are estimates. At global placement, before
any buffering, the top's worst paths end in the crossbar's round-robin
pointers and head buffers, whose lookup now feeds the bank caches:

::

   u_xbar.pointer[0][1]$_SDFFE_PP0P_/D    939.10  1349.59  -410.49 (VIOLATED)
   u_xbar.head_hash[2][18]$_DFFE_PP_/D    934.93  1303.32  -368.39 (VIOLATED)

Buffering and the setup repair before legalization close them. The top grew
from 21,288 to 26,995 placed cells with the cache.

==================  =========  =========
Figure              Lane       Top
==================  =========  =========
Die (um)            117.5 x    239.3 x
                    177.1      412.6
Placed cells        44,970     26,995
Taps                2,757      1,813
Utilization         51.4%      53.4%
SLVT share          20.9%      14.1%
Scan flops          5,761      4,679
==================  =========  =========

The whole block places at 4 x 44,970 + 26,995 = 206,875 cells, about 60% over
the requirement's estimate of 130,000. The lane's 45,000 cells against its
28,000 are the parser's, which alone synthesizes to about 30,000. URI_BANKS
stays at 4: 2 banks would save about 3,000 cells but would leave the spine
far below 52% and only equal the verdict rate that four lanes need.

The placed lane's netlist was proved equal to its RTL (synthesized netlist
against the RTL, then the placed netlist against the synthesized one, with
scan_en held at 0), and scripts/check_floorplan.py passed at both levels.
Not run: clock tree, routing, hold, IR, the full sign-off.
