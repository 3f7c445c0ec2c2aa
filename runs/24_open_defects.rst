Defects of c86f040 that stay open: LF and CR LF openings on more than 16 flows, and the chunked upload
=======================================================================================================

Two defects of the ingress admission remain on c86f040, each on input that the
interface allows. Mends of both were built and measured on branches from
c86f040. Each one removes or narrows its defect in simulation, but none fits
the lane's limits (56,000 cells, a die of 21,000 um2, and the layout check's
57% of the core, with the top's die of 99,800 um2 holding two lanes across).
No RTL changed on main. The segments run gained the failing case of the first
defect as a counted load, and the specification now states what the bucket
allows for several flows.

CR LF openings
--------------

A segment that opens with CR LF or LF on a flow missing from the 16-entry
line-end history takes a possible end at its first bytes, because the flow is
assumed to have ended with LF and LF CR. The segments run now sends seventeen
flows in turn whose second segment ends inside an Accept value and whose third
opens with that line's CR LF and ends the headers in its second beat. On
c86f040 the assumed end is spent one cycle before the real one, and the rule
for possible ends in consecutive beats closes the port (lane 0, cycle 54294,
flow 0 offered: ``\r\nX-Line: vvvvvv`` then ``vvvvvv\r\n\r\nGET /l``). The
load's held cycles count in lf_opening_held_cycles, which rose from 79 to 273
(test=segments on ee6a680).

Three mends were tried:

.. list-table:: Line-end mends, against c86f040
   :header-rows: 1

   * - Mend
     - Held cycles (segments run)
     - Lane at synthesis
     - Lane in layout
   * - c86f040
     - 79 (without the CR LF load)
     - 49,059 cells, 10,535.7 um2
     - 55,281 cells, 56.9% (runs/22)
   * - a bit per flow beside the marks table (24_line_end_table.diff)
     - 0
     - 50,483 cells, 10,765.9 um2
     - not laid out; 58.0% to 58.3% estimated
   * - the flow's context word read at the closed port (24_context_line_ends.diff)
     - 0, CR LF load included
     - 49,428 cells, 10,551.6 um2
     - 57,107 cells, 58.2%, 34.7% SLVT

The table of one bit per flow is the complete mend. It keeps the last
segment's LF or LF CR for every flow, written at the record like the marks and
read a cycle ahead. It adds 512 flops and a 512-to-1 read from in_flow, which
the layout estimate puts 88 ps further behind the clock. At 57% its cells need
a core of about 20,684 um2. The widest lane that the top allows (117.936 um)
would reach 57.98%, a lane of 21,000 um2 at least 57.66%, and a lane that
holds 57% (120.096 x 177.12 um) is a die of 21,271 um2 and makes the top
101,555 um2. A 2-bit table for both line ends took 50,392 cells and
10,784.0 um2. The POST floods on 17 and 32 flows rose from 0.8575 and 0.6892
to 0.8592 and 0.6986 with it (test=workload).

The context read fits the synthesis estimate. While the first beat of a
continued segment waits in the segment gap, the ingress reads the flow's word
from its context macro and takes the line ends from its mode, and a shadow of
the two history entries replaced last covers flows that come back soon. The
read is trusted only while at most two in_eos records wait for the loop's
report, so that the flow's last segment has been written back. The lane
bench's directed case (flow 400 pushed out of the history and its shadow while
the loop holds its last segment behind a held URI port) fails when that bound
is taken out. Laid out with `make lane` from c86f040 with the patch, before its
last change (the kept read below), the lane had 57,107 cells and filled 58.2%
of its core. The path from in_flow to the macro's address,
500 ps into the cycle at the lane's port, missed by 36 ps at global placement,
and the worst slack at global placement fell from -133.7 ps to -288.2 ps. Repair
then added 423 buffers, 279 inverters and about 171 um2 of larger gates over
the layout of 40c98ba.

The same mend was reviewed against the requirements alone before any layout,
with cases worked cycle by cycle:

* The read loses the macro to the aligner's context read after a continued
  segment of one beat on the same macro. The line ends are then assumed
  again, so traffic that mixes one-beat segments into line rate still takes
  false ends.
* With one-beat segments more than two records can wait for the loop's
  report, and the read is not trusted.
* A read serves only the cycle after it. A trusted read is now kept while its
  flow waits (the patch's last change).
* The guarantee that traffic of requests longer than 52 bytes at 12.8 bytes
  per cycle is never held does not hold on several flows even with exact line
  ends. Eight flows of 53-byte requests whose fifth segments each hold two
  ends bring 16 ends in 40 cycles against 13 tokens, and a lane issues at most
  one request per four cycles. The specification now says that one flow is
  never held and that flows share the bucket.

The review found no way for a real end of headers to escape the count.

Chunked upload
--------------

The ingress charges each beat of a chunk-marked flow outside known chunk data
1 + L, and the loop reports the chunk data left only at a segment's last beat,
about four cycles behind the port. The beats right behind the upload's end of
headers or a chunk's size line are therefore charged for every LF in their
data, though the loop takes them in one pass each.

runs/patches/24_chunk_size_lines.diff (against c86f040) lets the ingress read
the size line itself, behind chunked headers and at a data end that the loop reported as an exact byte count. From the size
line's first digits it takes a lower bound of the chunk's length and charges
the beats that bound covers 1. Any framing end of the flow stops those
charges, so U stays an upper bound. It adds a segments case, a chunked upload
of text lines among four flows of header-only requests, which fails on
c86f040 (lane 0, cycle 65219) and passes with the patch. Every bench run
passes, with latency phase 7 at 13 cycles instead of 12.

.. list-table:: Lowest lane's share in phase 4 (test=workload), 4 and 2 URI banks alike but where noted
   :header-rows: 1

   * - Seed
     - c86f040
     - with the patch
   * - 707 (committed)
     - 0.9910
     - 0.9949
   * - 1
     - 0.9859
     - 0.9922
   * - 2
     - 0.9907
     - 0.9952
   * - 3
     - 0.9891
     - 0.9945
   * - 4
     - 0.9911
     - 0.9956
   * - 5
     - 0.9910 (0.9905 at 2 banks)
     - 0.9963
   * - 6
     - 0.9894
     - 0.9948
   * - 7
     - 0.9924
     - 0.9967
   * - 8
     - 0.9917
     - 0.9962
   * - 9
     - 0.9895
     - 0.9950
   * - 10
     - 0.9856
     - 0.9945

Five of the eleven draws stay below 0.995. What is left is about one cycle for
the loop's decision on the upload's headers, the port that closes after the
header beat, possible ends that are false in boundary beats, and last chunks
that start a segment. The hfc_ingress alone synthesized to 9,554 cells and
1,299.9 um2 against 8,487 and 1,191.3 on c86f040, and its worst path into
in_ready's flop arrived at 1,037 ps against 764 ps. The whole lane
synthesized to 49,481 cells and 10,597.1 um2 (49,059 and 10,535.7 on c86f040),
which scaled by main's layout puts it at about 57.2% to 57.6% of the core and
55,700 to 56,350 cells. Applying the charges a cycle late brought the path
back to 770 ps but phase 4 down to 0.9900 to 0.9947. A mend that reaches 0.995
on every draw would also have to remove the header decision's cycle, and has
no room in the lane's core.

Phase 2 of other draws
----------------------

Thirty-two draws of the ingress run (seeds 1 to 32, runs/23) ran phase 2 at
0.9937 to 0.9950 in seeds 5, 16 and 17 on c86f040, below the bar of 0.995.
With the context read (the patch before its kept read) every draw ran phase 2 at 0.9973 or
more. Seed 13 ran phase 5 at 0.9916 on both, from another cause that was not
traced.

Not run
-------

No layout of the table mend or of the size-line reader, and no sign-off of
any mend. Main's RTL is that of
c86f040, whose sign-off is runs/22.
