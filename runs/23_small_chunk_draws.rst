Small-chunk upload over draws of the ingress run
================================================

Ingress phase 7, an upload of 160 to 200 chunks of 1 to 15 bytes among seven
flows of plain requests, has no bar, and its one figure, 0.8663 of line rate,
came from the committed vectors of seed 707. These runs measure the same load
drawn with other seeds, on the RTL of c86f040, whose rtl/, tb/ and model/ are
those of the sign-off commit 0e41cc0.

Runs
----

The bench was built from ``git archive c86f040`` in a build folder outside the
repository, with the file list of design.json and ``verilator --binary
--timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
--top-module hfc_tb``, and run as ``Vhfc_tb +test=workload +period_ns=1``.
For each draw a script set ``gen_vectors.RUN_SEEDS["ingress"]`` to the seed,
called ``gen_vectors.main(["--out", DRAW/tests/cases, "--runs", "ingress"])``
and linked the other runs from the committed tests/cases. With seed 707 it
wrote vectors identical to tests/cases/ingress, and the run gave the committed
figure (BENCH PASS):

.. code-block:: text

   ingress phase 7, ...: lane 0 11.316 bytes/cycle, line rate 12.815
   ingress phase 7, ...: lane 1 11.117 bytes/cycle, line rate 12.816
   ingress phase 7, ...: lane 2 11.104 bytes/cycle, line rate 12.817
   ingress phase 7, ...: lane 3 11.459 bytes/cycle, line rate 12.812
   ingress phase 7, ...: lowest lane 2 at 0.8663 of its line rate

The bench has no URI_BANKS parameter of its own. The 2-bank runs used a second
build from a copy of the same tree whose hfc_top has URI_BANKS = 2 by default.
Their workload and ingress verdicts came from the model at 2 banks
(``hfc_model.Classifier(uri_banks=2)``), because the committed 4-bank verdicts
fail the workload case at 2 banks (lane 3, verdict 53, score 26 against 30).
The ingress beats are those of the 4-bank draws.

Results
-------

Lowest lane's small_chunk_upload_line_share, the committed seed and seeds 1 to
32 at 4 banks, and the committed seed and seeds 1 to 8 at 2 banks. Every run of
the table matched every verdict.

======  ====  ==========  ==========
Seed    Lane  4 banks     2 banks
======  ====  ==========  ==========
707     2     0.8663      0.8663
1       1     0.8821      0.8821
2       1     0.8562      0.8562
3       2     0.8590      0.8590
4       0     0.8528      0.8528
5       1     0.8709      0.8709
6       2     0.8584      0.8584
7       3     0.8680      0.8680
8       1     0.8658      0.8658
9       3     0.8595
10      3     0.8628
11      3     0.8583
12      2     0.8783
13      0     0.8947
14      1     0.8653
15      0     0.8747
16      3     0.8580
17      2     0.8849
18      3     0.8437
19      1     0.8709
20      0     0.8505
21      2     0.8741
22      3     0.8728
23      0     0.8524
24      0     0.8743
25      1     0.8845
26      1     0.8702
27      2     0.8640
28      1     0.8492
29      3     0.8579
30      2     0.8798
31      0     0.8685
32      1     0.8571
======  ====  ==========  ==========

The 32 other draws gave 0.8437 to 0.8947, and 17 of them fall below 0.8663.
The 2-bank runs gave the same figure and lane as the 4-bank runs in every
draw. Replaying the generator for each seed gave the phase's shape over the
132 lanes: upload heads of 91 to 182 bytes, plain requests of 59 to 236 bytes,
260 to 563 segments a lane, and 16 to 82 segments after the upload's last. A
lane's share follows the upload's part of its segments (correlation -0.93),
and hardly the head's length (0.04) or the segments after the upload (-0.20).
The lowest lane, seed 18 lane 3, carries the upload in 38 of its 265 segments
(14.3%). With seed 707 the upload takes 10.6% to 12.8% of a lane's segments.

The specification now describes phase 7 as the generator makes it with seed
707 and gives the range of the draws, and the README row names that load.

Other phases
------------

Five runs missed the bar of 0.995 that the run holds phases 1 to 5 to, so
their verdict was BENCH FAIL after all figures were printed. Phase 2 gave
0.9948 with seed 5 (already known from runs/22), 0.9937 with seed 16, and
0.9950 as printed with seed 17, below the bar before rounding. Phase 5 gave
0.9916 with seed 13. At 2 banks phase 2 gave 0.9924 with seed 6, against
0.9956 at 4 banks. None of these was traced.

Not run
-------

No sign-off step, layout or gate-level run, and no bench test other than
test=workload. The draws change only the seed of the generator, so they keep
its structure (the head's header order, the plain flows' run beside the upload
and their tail, one flow after another); loads outside that structure were not
drawn. Seeds 9 to 32 were not run at 2 banks.
