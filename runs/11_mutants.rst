Mutant survivors
================

The sign-off runs of runs/06 caught 20 of 30 mutants in the lane's draw and
22 of 30 in the top's, against a bar of 85% of all and 70% of control logic.
Each survivor was taken as a missing test, and the bench gained the runs and
checks below. The design was not changed for any of them.

Bench changes
-------------

Commit 93c7aac:

* test=idle alternates two clients of one client counter set for each of the
  23 tag bits, so that a client whose tag differs in one bit from another's
  gets its own count.
* Counts taken at a half-life of 8 must survive a sleep of a whole background
  scrub round with the lane gated, unchanged.
* Requests can carry extra header lines and a body.

Commit 73ffaa3:

* test=segments streams 64-byte requests on sixteen flows a lane, one flow
  after the other and then in turn, with segments that open with line ends
  that are not ends of headers. A stale or lost line-end history entry then
  shows as refused cycles.
* URI, Host and User-Agent values, empty ones too, end at every byte of a
  beat, and a Transfer-Encoding name is split after each of its characters,
  spelt right and with one character wrong.
* Interleaved one-beat segments carry bodies, decision headers and new
  connections, which fill the context write-back buffer.
* test=tap_mbist raises the MBIST start for one clk cycle after a finished
  test and expects done to clear.

The new sixteen-flow case of test=segments failed on the RTL of a6bf582 (143
refused cycles over 63 segment boundaries), which runs/09 traces to the
ingress hold and fixes.

Results
-------

The draws below come from ``signoff run signoff/hfc_lane.toml --only
lock,design,bench,coverage,mutants`` and the same run of signoff/hfc_top.toml,
on commit f9ddb33, whose RTL and bench are those of the sign-off run of
runs/14. A draw depends on the RTL, so the draws before and after are not the
same 30 mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - runs/06
     - f9ddb33
     - Bar
   * - hfc_lane, all
     - 20 of 30 (66.7%)
     - 25 of 30 (83.3%, one more proved equivalent)
     - 85%
   * - hfc_top, all
     - 22 of 30 (73.3%)
     - 25 of 30 (83.3%, two more proved equivalent, one set aside)
     - 85%
   * - control logic, both levels
     - 75%
     - passes
     - 70%

::

   OPEN  mutants      1 of 2 items passed, 758 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Both levels miss the bar by one mutant, and the rows stand in
signoff/pending. The survivors of the lane's draw of all modules are:

* hfc_ingress.sv:539, twice: the test of a header name's start at a later
  byte of a beat (stuck at 0, and the letter compare stuck at 1)
* hfc_mbist.sv:220: bit 0 of the MBIST fail register inverted in its update
* hfc_parser_pkg.sv:116: bit 1 of the User-Agent mask's smear stuck at 1
* hfc_parser_names.sv:71: bit 12 of a name's digit stop stuck at 1

The top's survivors of all modules are:

* hfc_parser_fields.sv:274: bit 11 of the parser's beat count stuck at 1
* hfc_aligner.sv:59: a byte beyond a beat's count taken as valid
* hfc_context.sv:179: the write-back buffer's first slot always free
* hfc_lane.sv:317: the MBIST start allowed while the client counter is busy
* hfc_uri_bank.sv:265: a bank's decay shortcut for entries near in time

The top's control draw also left the late settle of the ingress
(hfc_ingress.sv:761) alive. That hold is not reached by the bench (runs/09),
and a test that ends a body's headers in the first beat of a segment at an
idle port is still missing. None of the survivors has been worked through
with a new test since this draw.

Second pass on the survivors
----------------------------

The draws of commit 342d5eb were run again with ``signoff run
signoff/hfc_lane.toml --only lock,design,bench,coverage,mutants`` and the same
for signoff/hfc_top.toml. They are the draws listed above, with each mutant's
exact change in mutants/mutants.csv. Each survivor was worked through from the
RTL line to the ports, and the bench gained three cases.

* test=segments (commits 37b479f and 15c6d72) starts header lines one
  letter away from cont or tran (xont, cxnt, xran and so on) one to three
  bytes before the end of beats of 1 to 16 bytes, and completes the word in
  the next beat. No such line announces a body, so the port must
  refuse only the cycle after each segment. This catches both lane survivors
  at hfc_ingress.sv:539, which take any short tail of a beat as a begun name
  and hold the port (183 and 179 refused cycles over 175 segment boundaries).
* test=latency (commit 7913127) ends the headers of a request with a
  Content-Length body in the first beat of a segment that arrives at an idle
  port, with a flow that the port did not see in the cycle before, and sends a
  short GET on the same flow after it. The driver changes in_flow while
  in_valid is low, which the interface allows. The GETs take 12 cycles. In a
  trial on a copy of the ingress with the late hold taken out they took 16,
  so the case fails without that hold. No mutant of this draw sits there.
* test=latency (commit ba25dbd) also sends a chunked body in one-beat
  segments of two chunks, each at an idle port, with a GET of another flow
  after each. This catches the top's control survivor at hfc_ingress.sv:761
  (the late body hold), whose GETs take 16 cycles on the mutated lane.

The GETs of both cases count in verdict_latency_cycles, which stays at 13.

Survivors left
~~~~~~~~~~~~~~

None of the survivors below changes what the ports show under inputs that the
interface allows, as far as the analysis goes, so no test written from the
specification catches them. The equivalence proof did not settle any of them
within its time limit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - lane, hfc_mbist.sv:220, fail bit 0 inverted at each update
     - The bit toggles at every read of context macro 0. March C- reads each
       word five times, 1,280 reads, so the bit is 0 at done on a fault-free
       macro. Only a faulty macro shows it, and the bench can neither plant
       a fault in the macro models nor reach inside the design.
   * - lane, hfc_parser_pkg.sv:116, bit 1 of the smear stuck at 1 in
       agent_mask_second
     - It clears bit 0 of the second region's User-Agent mask. The second
       region begins after an end of headers inside the pass, so it never
       holds byte 0.
   * - lane, hfc_parser_names.sv:71, byte 12 of the digit stops stuck at 1
       for offset 4
     - It changes the digit run from byte 4 only when bytes 4 to 15 are all
       digits, to 28 instead of 12. Both are more than 8 digits, so the
       Content-Length is invalid either way. Carried digits, which could make
       the 5-bit total wrap, only occur at a pass's first byte.
   * - top, hfc_parser_fields.sv:274, in_beat[11] of lane 1 stuck at 1
     - The field stage reads in_beat only to find the Transfer-Encoding
       value's first byte and the byte after chunked, and compares the result
       with the byte count. A beat of 12 bytes or more has bit 11 set anyway,
       and in a shorter beat position 11 is beyond the count, so every compare
       gives the same result.
   * - top, hfc_aligner.sv:59, bytes beyond the count of lane 3 filled with
       0x20 instead of 0
     - Every byte class and field mask of the parser is qualified with the
       byte count, so these bytes are never read.
   * - top, hfc_context.sv:179, first write-back slot of lane 1 taken as free
     - It loses an entry only when an eviction meets a read of the same
       macro while the entry that arrived at the edge before is still waiting.
       That needs evictions in consecutive cycles. Segment starts, and so
       evictions and reads, are at least two cycles apart. A trial with
       one-beat segments of eight new connections queued behind a stopped
       loop still evicted every second cycle and did not catch it.
   * - top, hfc_lane.sv:317, lane 2's MBIST start not waiting for its client
       counter
     - The counter's last access is dropped by the wrapper's BIST path or
       lands before the first March element writes every word. The fail bits
       and the counts after the test are the same.
   * - top, hfc_uri_bank.sv:265, no-epoch test of bank 0 stuck at 0 in the
       borrow branch
     - The borrow branch is taken only when a stamp is above now[23:0], after
       tm_time[23:0] wraps 2^32 cycles (4.3 s) after reset, which no bench
       run reaches. A trial that moved the saturation run's URI to bank 0 did
       not catch it, which places the mutant in that branch.

Figures
~~~~~~~

The runs after the changes are of commit 15c6d72, from the same RTL as
342d5eb. Bench time is rtl_simulation_s, the sum of the twelve runs as the
sign-off tool took them, three at a time beside the other level's run.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - 342d5eb
     - 15c6d72
     - Bar
   * - hfc_lane
     - mutants, all
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
     - 85%
   * - hfc_lane
     - mutants, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 70%
   * - hfc_lane
     - lines, branches
     - 98.90%, 98.77%
     - 98.90%, 98.77%
     - 90%
   * - hfc_lane
     - bench time
     - 23.3 s
     - 22.4 s
     - 40 s
   * - hfc_top
     - mutants, all
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 85%
   * - hfc_top
     - mutants, control
     - 14 of 20 (70%)
     - 15 of 20 (75%)
     - 70%
   * - hfc_top
     - lines, branches
     - 98.47%, 98.07%
     - 98.47%, 98.07%
     - 90%
   * - hfc_top
     - bench time
     - 22.8 s
     - 21.9 s
     - 40 s

The lane's run reads:

::

   FAIL  mutants      2 of 3 items passed, 656 s
         fail pending/all: nothing fails under the pending row hfc_lane*:mutants:all: remove the row

Its draw of all modules passes with 27 of 30 caught (90%), so the lane's row
in signoff/pending has nothing left under it and has to go. The top stays at
25 of 30, one short of the bar, with the five survivors above, and its row
stays.

The new cases add about 0.25 s to test=segments and 0.05 s to test=latency,
measured alone. Between the two sign-off runs single runs move by up to half a
second with the load of the machine, which is larger than the change.

Third pass on the top's survivors
---------------------------------

Commit cc024af adds one case to test=tap_mbist and one paragraph to the
specification's Memory BIST section. The draw is the one listed above, and the
RTL is unchanged.

The survivor at hfc_lane.sv:317 drops the client counter's busy flag from the
condition under which lane 2's engine leaves its drain and begins its March.
That flag is the only one of the lane's terms that covers the clearing sweep
after rst_n (the context store's own sweep runs in the same 256 cycles but is
not in its busy flag). The specification's first step already had each lane
finish its functional SRAM accesses before the test, and the new paragraph
states what follows from it: a lane begins its March only when its sweep
after the reset has ended, and a stop before that leaves its macros as they
are, so it does not sweep again and its in_ready rises when the reset sweep
ends.

The new case loads the TAP's MBIST_START instruction with test_mode high, ends
a core reset, shifts the start bit in at once and drops test_mode 80 cycles
later, after mbist_en has risen and while the sweep still runs. It then
requires in_ready to be 1 on all four lanes within 320 cycles of the end of
rst_n (the bound that the bench already allows for the reset sweep), reads
MBIST_STATUS and the TAP status as 0, and runs traffic with every flow at
REQ_START. The case fails its own run if the stop comes later than 224
cycles after the reset, where it would no longer fall inside the sweep.

::

   [22150] tap_mbist: TAP start 61 cycles and stop 141 cycles after rst_n ended, in_ready high after 261

On a scratch copy of the RTL with lane 2 alone mutated as the draw mutates it,
the run fails:

::

   tap_mbist: BENCH FAIL in_ready 1011 still low 321 cycles after rst_n ended, after a stop inside the clearing sweep

The mutated lane had begun its March at mbist_en, so the stop sent it into the
256-cycle sweep that follows an aborted March.

For the other four survivors a differential run was made on scratch copies,
not committed: each mutant applied to all four lanes (or all banks), all
twelve bench runs and test=random with seeds 2 to 9, and every top output
(in_ready, vd_valid, vd_data, reg_ack, reg_rdata, tdo and scan_out) written at
every clk edge and compared with the same runs of the unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Third pass
   * - hfc_parser_fields.sv:274, in_beat[11] stuck at 1
     - All 20 runs pass, and every output is the same at every edge. No
       stimulus of the bench reaches a port with it.
   * - hfc_aligner.sv:59, bytes beyond the count filled with 0x20
     - The same: 20 runs, no output differs.
   * - hfc_context.sv:179, first write-back slot taken as free
     - The same: 20 runs, no output differs. A probe in the unmutated RTL
       counted 56,687 evictions over the four lanes and the 20 runs, none in
       the cycle after another, so the mutant's one condition (an eviction
       while the first slot still waits behind a read of its macro) never
       arose. The probe does not prove that it cannot arise.
   * - hfc_uri_bank.sv:265, no-epoch test in the borrow branch
     - Not run: the branch needs tm_time[23:0] to wrap, 2^32 cycles after
       reset, and tm_time is a free-running count that no register sets.

``signoff run signoff/hfc_top.toml --only lock,design,bench,coverage,mutants
-j 8`` on cc024af, beside the same run of signoff/hfc_lane.toml with -j 6:

::

   FAIL  mutants      2 of 3 items passed, 906 s
         fail pending/all: nothing fails under the pending row hfc_top*:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - 15c6d72
     - cc024af
     - Bar
   * - hfc_top
     - mutants, all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 85%
   * - hfc_top
     - mutants, control
     - 15 of 20 (75%)
     - 15 of 20 (75%)
     - 70%
   * - hfc_top
     - lines, branches
     - 98.47%, 98.07%
     - 98.47%, 98.07%
     - 90%
   * - hfc_top
     - bench time
     - 21.9 s
     - 24.4 s
     - 40 s
   * - hfc_lane
     - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 85%, 70%
   * - hfc_lane
     - bench time
     - 22.4 s
     - 21.4 s
     - 40 s

The top's draw of all modules now passes, so its row in signoff/pending has
nothing left under it and goes. The four survivors stand as noted by the
check, none argued away here. The bench times were taken with the two levels'
runs side by side and move with the load of the machine.
