Ingress phases over draws of the ingress run
============================================

The figures of ingress phases 10 to 15 in the specification and the README
came from one draw of the ingress vectors, that of seed 707 in
tests/cases/ingress. Phase 10, the POST flood on eight flows, misses its bar,
so its figure should be one that a user can count on for the load as
described. These runs measure every ingress phase over other draws, on the
RTL of 8035c03 (the RTL of the sign-off of runs/26).

Runs
----

runs/scripts/27_ingress_draw.sh writes the ingress vectors with another seed
into a folder of its own, links the other vector runs from tests/cases, runs
``Vhfc_tb +test=workload +period_ns=1`` there and prints each ingress phase's
lowest lane. The bench was built from the file list of design.json with
``verilator --binary --timing -j 5 --timescale 1ns/1ps -Wno-fatal -Wno-lint
-Wno-style --top-module hfc_tb``. Seed 707 gave vectors identical to
tests/cases/ingress and every committed figure (BENCH PASS).

Seeds 1 to 48 ran at URI_BANKS = 4. For seed 44 the generator stops with
"no fill of 60 bytes" in a plain stream and writes no ingress run, so 47
draws ran. Seeds 707, 1 to 8, 23 and 39 also ran on a second build whose
hfc_top has URI_BANKS = 2 by default, with the workload and ingress verdicts
written by the model at 2 banks (the script's BANKS argument).

Results
-------

Lowest lane's share of its line rate, by seed and ingress phase, at 4 banks:

======  ========  ========  ========  ========  ========  ========  ========  ========  ========
Seed    2         4         5         10        11        12        13        14        15      
======  ========  ========  ========  ========  ========  ========  ========  ========  ========
707     0.9956    0.9910    0.9983    0.9320    0.8575    0.6892    0.9788    0.9747    0.6220
1       0.9954    0.9859    0.9984    0.9358    0.8394    0.6757    0.9801    0.9754    0.6269
2       0.9956    0.9907    0.9984    0.9348    0.8180    0.6830    0.9783    0.9775    0.6246
3       0.9967    0.9891    0.9984    0.9220    0.8380    0.6781    0.9779    0.9758    0.6267
4       0.9963    0.9911    0.9982    0.9095    0.8413    0.6820    0.9768    0.9770    0.6279
5       0.9948    0.9910    0.9983    0.9329    0.8339    0.6884    0.9795    0.9774    0.6304
6       0.9956    0.9894    0.9983    0.9372    0.8262    0.6853    0.9728    0.9780    0.6260
7       0.9960    0.9924    0.9984    0.9311    0.8341    0.6860    0.9789    0.9731    0.6269
8       0.9975    0.9917    0.9984    0.9360    0.8500    0.6834    0.9781    0.9723    0.6239
9       0.9966    0.9895    0.9983    0.9373    0.8471    0.6818    0.9763    0.9753    0.6227
10      0.9966    0.9856    0.9968    0.9347    0.8293    0.6798    0.9802    0.9715    0.6271
11      0.9967    0.9824    0.9984    0.9364    0.8341    0.6662    0.9750    0.9740    0.6257
12      0.9968    0.9893    0.9984    0.9365    0.8358    0.6717    0.9784    0.9699    0.6280
13      0.9967    0.9900    0.9916    0.9377    0.8231    0.6813    0.9788    0.9762    0.6277
14      0.9968    0.9868    0.9984    0.9322    0.8307    0.6826    0.9760    0.9761    0.6283
15      0.9966    0.9897    0.9982    0.9341    0.8269    0.6807    0.9760    0.9742    0.6274
16      0.9937    0.9858    0.9985    0.9359    0.8384    0.6809    0.9769    0.9760    0.6279
17      0.9950    0.9907    0.9983    0.9345    0.8364    0.6826    0.9752    0.9725    0.6290
18      0.9963    0.9908    0.9984    0.9333    0.8128    0.6820    0.9791    0.9766    0.6243
19      0.9956    0.9883    0.9984    0.9348    0.8380    0.6752    0.9610    0.9743    0.6223
20      0.9956    0.9870    0.9983    0.9350    0.8446    0.6850    0.9769    0.9753    0.6271
21      0.9966    0.9914    0.9983    0.9341    0.8359    0.6746    0.9768    0.9743    0.6203
22      0.9969    0.9887    0.9984    0.9365    0.8339    0.6835    0.9762    0.9751    0.6299
23      0.9956    0.9928    0.9965    0.9187    0.8355    0.6708    0.9768    0.9717    0.6267
24      0.9975    0.9897    0.9982    0.9337    0.8254    0.6849    0.9785    0.9744    0.6248
25      0.9962    0.9874    0.9984    0.9352    0.8449    0.6817    0.9655    0.9749    0.6251
26      0.9959    0.9894    0.9967    0.9352    0.8337    0.6858    0.9756    0.9771    0.6238
27      0.9966    0.9873    0.9984    0.9336    0.8324    0.6773    0.9739    0.9724    0.6247
28      0.9957    0.9908    0.9983    0.9355    0.8320    0.6962    0.9775    0.9741    0.6303
29      0.9966    0.9876    0.9983    0.9361    0.8239    0.6858    0.9775    0.9695    0.6259
30      0.9963    0.9891    0.9984    0.9371    0.8343    0.6833    0.9780    0.9740    0.6270
31      0.9967    0.9842    0.9983    0.9222    0.8545    0.6862    0.9775    0.9768    0.6262
32      0.9956    0.9935    0.9983    0.9359    0.8379    0.6812    0.9782    0.9769    0.6269
33      0.9955    0.9904    0.9952    0.9345    0.8436    0.6796    0.9778    0.9755    0.6285
34      0.9948    0.9928    0.9983    0.9335    0.8376    0.6851    0.9780    0.9789    0.6283
35      0.9969    0.9892    0.9984    0.9361    0.8509    0.6810    0.9792    0.9742    0.6266
36      0.9967    0.9890    0.9984    0.9349    0.8343    0.6739    0.9789    0.9775    0.6240
37      0.9948    0.9914    0.9984    0.9348    0.8360    0.6753    0.9767    0.9774    0.6276
38      0.9976    0.9916    0.9983    0.9364    0.8323    0.6761    0.9773    0.9753    0.6247
39      0.9939    0.9874    0.9985    0.9166    0.8467    0.6738    0.9761    0.9740    0.6262
40      0.9978    0.9920    0.9983    0.9366    0.8252    0.6737    0.9738    0.9703    0.6282
41      0.9962    0.9917    0.9984    0.9361    0.8367    0.6779    0.9793    0.9766    0.6262
42      0.9929    0.9899    0.9984    0.9347    0.8255    0.6833    0.9766    0.9719    0.6246
43      0.9968    0.9894    0.9984    0.9367    0.8339    0.6821    0.9809    0.9708    0.6305
44      \-
45      0.9978    0.9919    0.9984    0.9325    0.8099    0.6799    0.9784    0.9741    0.6265
46      0.9963    0.9901    0.9972    0.9379    0.8335    0.6810    0.9769    0.9751    0.6289
47      0.9966    0.9897    0.9954    0.9353    0.8399    0.6799    0.9750    0.9781    0.6275
48      0.9942    0.9906    0.9984    0.9369    0.8446    0.6785    0.9622    0.9752    0.6272
======  ========  ========  ========  ========  ========  ========  ========  ========  ========

Over the 47 draws, on the lowest lane:

- phase 1 (names like cont or tran): 0.9996 to 0.9997;
- phase 2 (seventeen flows in turn): 0.9929 to 0.9978, below 0.995 with
  seeds 5, 16, 17, 34, 37, 39, 42 and 48 (17 prints 0.9950 and is below it
  before rounding);
- phase 3 (thirty-two flows in random order): 0.9967 to 0.9987;
- phase 4 (chunked upload among eight flows): 0.9824 to 0.9935;
- phase 5 (flows after a POST): 0.9916 to 0.9985, below 0.995 with seed 13
  only;
- phase 7 (1- to 15-byte chunks): 0.8437 to 0.8947, as in runs/23;
- phase 8 (plain requests after uploads): 0.9953 to 0.9996;
- phase 10 (POST flood, eight flows): 0.9095 (seed 4, lane 3) to 0.9379;
  41 of the 47 draws are above seed 707's 0.9320 and 6 below it;
- phase 11 (POST flood, 17 flows): 0.8099 (seed 45) to 0.8545;
- phase 12 (POST flood, 32 flows): 0.6662 (seed 11) to 0.6962;
- phase 13 (shortest GETs with Content-* headers): 0.9610 (seed 19) to
  0.9809;
- phase 14 (bodies at segment and beat edges): 0.9695 to 0.9789;
- phase 15 (chunked POST flood): 0.6203 to 0.6305.

Every draw matched every verdict. Nine bench verdicts were BENCH FAIL, each
only for the bar of 0.995 on phases 1 to 5 (phase 2 or phase 5 above), after
all figures were printed.

At 2 banks, seeds 707, 1 to 8, 23 and 39 gave the same figures as at 4 banks
in every phase, except phase 2 of seed 6 (0.9924 against 0.9956) and phase 4
of seed 5 (0.9905 against 0.9910). Phase 10 was the same in all eleven,
0.9095 with seed 4 included.

The history table and phase 2
-----------------------------

A probe build whose ingress keeps 32 flows in its line-end history instead of
16 (HISTORY_ENTRIES and history_victim widened, in a copy outside the
repository) ran seeds 42, 16 and 39, the three lowest in phase 2:

======  ===========  ===========  ===========  ===========
Seed    Phase 2      Phase 10     Phase 11     Phase 12
======  ===========  ===========  ===========  ===========
42      0.9978       0.9347       0.9346       0.9055
16      0.9977       0.9359       0.9289       0.9282
39      0.9975       0.9343       0.9248       0.9278
======  ===========  ===========  ===========  ===========

against 0.9929, 0.9937 and 0.9939 in phase 2 with 16 entries. The misses of
phase 2 therefore come from flows that miss the 16-entry history table,
whose segments are taken as possibly opening with an end of headers. That is
the cause of the open defect of segments that open with LF or CR LF. A table
of 32 entries is not a mend: a load of more than 32 flows misses it again,
and ``make synth-lane`` on f7724c2 with that ingress gave 49,927 cells and
10,701.8 um2, against 48,921 cells and 10,509.9 um2 without it (192 um2 more,
which the lane's core does not hold under 57%).

Documents
---------

The specification's tables of phases 1 to 8 and 10 to 15 now name seed 707,
and the text after each gives the range over these draws. The README's rows
for the ingress loads and the POST floods name seed 707 and the lowest draw.

Not run
-------

No sign-off step, layout or gate-level run, and no bench test other than
test=workload. The draws change only the seed of the generator, so they keep
its structure; loads outside it were not drawn. Seeds 9 to 22, 24 to 38 and
40 to 48 were not run at 2 banks. The probe build's other phases and verdicts
were not compared.
