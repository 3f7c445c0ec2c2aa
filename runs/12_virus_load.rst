Virus load at full rate
=======================

The virus run of runs/06 sent 18-byte requests. The admission rule takes at
most one request end every 4 cycles, so in_ready stayed low most of the time
and the parser saw about 4.5 bytes a cycle. The lane then drew 29.7 mW in the
virus run against 35.7 mW in the sustained workload, and the top counted each
lane at the higher workload figure.

Fix
---

Commit 87ce3f9 rebuilt the virus vectors (model/gen_vectors.py). Each lane
takes a beat in every cycle except the one after each 64-byte segment, and ends
a request every 4 cycles, so the requests are 51 or 52 bytes long. URI, Host
and User-Agent bytes are random characters that the protocol allows in each
field. Request n of lane L goes to bank (n + L) mod 4, and a URI never names
one of the last four words that its lane used in that bank, so every bank
reads and writes its SRAM once every 4 cycles and no access hits a cached
word. The bench run fails when a lane refuses a beat outside the segment gap,
and the model's tests check the load's shape and that no bank access can hit
a cached word (they fail once the rule on recent words is dropped). The
specification defines the load under Virus load.

Results
-------

Power at SS from the power check of the sign-off tool. The old rows are the
runs of runs/06. The new rows are the runs of the layout of the RTL of
a6bf582, built from commit cbe2d7d (build/signoff/hfc_lane_virus and
hfc_top_ireco_before, whose top counts each lane at its virus run).

.. list-table::
   :header-rows: 1

   * - Run
     - hfc_lane
     - hfc_top with its four lanes
   * - sustained workload, runs/06
     - 35.70 mW
     - 161.2 mW
   * - virus, 18-byte requests, runs/06
     - 29.7 mW
     - 164.2 mW (lanes at 35.7 mW)
   * - sustained workload, a6bf582
     - 36.45 mW
     - 164.6 mW
   * - virus at full rate, a6bf582
     - 37.31 mW
     - 174.5 mW (lanes at 37.31 mW)

The virus load is now the highest of the bench runs at both levels. The power
of every bench run that carries traffic was measured once, on the layout of
the RTL of da83315 (the table in the specification, Power grid and IR drop),
and was not repeated on later layouts. The runs regs, tap_mbist, resets and
idle were not measured.
