First placement of both levels
==============================

The first synthesis and placement ran on the RTL as it stood at 23:07, before
it was committed, to size the floorplan and to find the long paths early.

Synthesis gave 36,284 cells for the lane and 17,506 for the top with four URI
banks (14,902 with two). Four lanes and the top placed at about 175,000 cells,
a third over the 130,000 of the requirement, and the excess was the lane's.
Two banks came nearer the count but left the top's spine at 35% utilization,
because the spine cannot be lower than one upright bank, and they would only
equal the verdict rate that four lanes need (review case R1). URI_BANKS stays
at 4.

The lane was 87 ps short after detailed placement until synthesis was told of
the 5% derate that the constraints apply (``derate 0.05`` in its layout
estimate). With it the lane met setup after detailed placement:

==========  ==================  ========  =========
Level       Stage               WNS (ps)  TNS (ps)
==========  ==================  ========  =========
hfc_lane    global placement    -24.9     -210.9
hfc_lane    detailed placement  0         0
hfc_top     global placement    -488.6    -19,114
hfc_top     detailed placement  0         0
==========  ==================  ========  =========

The top's worst path at global placement ran from a bank's copy of the time
base, placed beside the time counter at the west end of the spine, 70 um to
its bank on an unbuffered 67 fF net. Buffering and repair before legalization
brought it to +15 ps. The east lanes' ingress pins, 110 to 160 um from the west
edge, kept only +15 ps against the lane's 450 ps input budget, which leaves
little for clock skew once the tree is built.

Not run: clock tree, routing, hold, IR.
