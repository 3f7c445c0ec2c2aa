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
