# Linseyan-HFC

Linseyan-HFC is the HTTP flood classifier of a 400 GbE application-layer DDoS
appliance ASIC, in ASAP7 at 1.0 GHz. Each of its four lanes parses the
reassembled TCP payload of one 100 GbE port, hashes the URI, Host and
User-Agent of every request and counts the request rate of each client. The
top counts the rate of each URI over all lanes, weighs the two rates into a
score and returns a pass, challenge, rate-limit or drop verdict for every
request. The lane (hfc_lane) is hardened once and placed four times in the
top (hfc_top), with 20 SRAM macros in all.

![Top level, routed](doc/images/hfc_top_small.png)

The last release is 1.2 (doc/release_1.2.rst), commit 3416f07. `make signoff`
from a fresh clone of that commit (runs/19) gave **SIGNOFF PASS** for all four
configurations: hfc_lane and hfc_top, and both after the IR ECO
(hfc_lane_ireco, hfc_top_ireco), and every check of the project's own passed.
Figures that rest on the SRAMs' typical-only views are estimates.

The main branch has moved on from release 1.2. The parser's loop follows the
Content-Length value itself and decides a body at the end of headers with no
decision cycle, the ingress keeps its port open for a length-only end of
headers, and six request floods joined the workload run (runs/20). Ten defects
found on f8c630e were then mended (runs/21): request lines that open with SP,
the rest of a segment cut by rst_n or MBIST, a Content-Length colon at a
beat's end, the client counter's scrub at the end of MBIST, MBIST waiting on
held verdicts and credits, a short rst_n during a register transfer, the TAP's
status crossing, the admission of flows that miss the history table and of
chunk data with line ends, and the power window of the IR sign-off. Three
faults of the ingress admission found on 2dd900a followed (runs/22). Known
chunk data no longer pass from one chunked flow to another at a segment end,
and the token bucket keeps a refill that meets a spend. Segments that open
with LF or CR LF on flows missing from the history table can still close the
port for a cycle, and the chunked upload stays below its bar. Mends of both
were built and measured on c86f040 (runs/24), but none fits the lane's cells,
die area and 57% of its core. The bench asserts rst_n in each cycle of a
request's flight (test=resets) and sets the bytes at and above in_bytes to LF
(test=segments). These cases fail on a lost
reset of the client counter's read stage and on a line-start summary that
takes byte in_bytes as valid, two faults that no other run shows (runs/25).
A memory test now leaves the parser's loop state as rst_n does, so the rest of
a segment that it cuts is parsed from its first byte, also where the cut
request's body or chunk data ends in the beat after the cut (runs/26). The
lane's outline is one 0.432 um step wider than before, 117.936 x 177.12 um,
which holds the lane under 57% of its core with that change.

`make signoff NUM_CORES=8 TIMING_JOBS=4` on commit f7724c2 (runs/26) laid out
both levels and gave **SIGNOFF OPEN** for hfc_lane (goals) and hfc_top (goals,
and the levels check, which finds the lane open). Its layout, check-layout,
simulation checks, hand-off checks, flat timing, idle power and the top's
virus runs passed. The lane's virus runs before the IR ECO failed the drop
budget, 0.812% of VDD against 0.8%, at a clock buffer by the row ends beside
the upper client-counter SRAM, where the ECO adds a strap pair; after the ECO
the lane drops 0.234%. The lane's ECO configuration was judged there against
IR ECO targets derived from the layout of 40c98ba and failed its goal of cells
moved (206 against 187); the top's was stopped. acd6915 derives the targets from this
layout's runs before the ECO, as the specification's rule says, and the two
ECO configurations ran again on it. hfc_lane_ireco gave **SIGNOFF OPEN**
(goals). hfc_top_ireco gave **SIGNOFF OPEN (goals; levels)** in a run that read the
lane's ECO run on acd6915; an earlier run of it, which had read the lane's
failed ECO report, failed its levels check alone. Main is not signed off: the goals of seven loads stand in signoff/pending, five ingress loads below 0.995
of line rate, segments that open with LF or CR LF on 17 and 32 flows, and
latency phase 17 at 15 cycles. The table gives main's figures from these runs
unless another run is named.

Release 1.2 replaces the ingress hold of release 1.1 by an admission on the
parser's backlog (specification, Requests with a body; runs/18), which brings
a chunked upload among eight flows from 0.9544 to 0.9957 of line rate. The
lane's timing repair keeps a hold margin of 12 ps instead of 20, which keeps
the placed lane under 57% of its core.

## Targets and results

Figures from the sign-off runs of commit f7724c2 and, for the IR ECO
configurations, acd6915 (runs/26), unless another
run is named. Figures that rest on the SRAMs' typical-only
views (power, drop, and slack on paths through a macro) are estimates.
Request lengths of the loads are given in the specification (Ingress loads).

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane payload rate, 64-byte segments | at least 12.8 bytes/cycle | 12.801 (lowest lane) | test=workload |
| Ingress loads at line rate (names like cont or tran; 17 and 32 flows with TE and Traceparent; flows after a POST; plain requests after uploads), ingress phases 1, 2, 3, 5 and 8 of seed 707 | at least 0.995 of line rate | 0.9956 to 0.9996; over 47 draws of the loads, **0.9929** in phase 2 (missed in eight draws) and **0.9916** in phase 5 (missed in one) (runs/27) | test=workload |
| Chunked upload among eight flows, line ends in its chunk data | at least 0.995 of line rate | **0.9910** (missed); 0.9824 to 0.9935 over 47 draws of the load (runs/27) | goal on test=workload's figure |
| POST floods among 8, 17 and 32 flows, ingress phases 10 to 12 of seed 707, requests of 98 to 128 bytes | at least 0.995 of line rate | **0.9320, 0.8575, 0.6892** (missed); over 47 draws of the loads 0.9095 to 0.9379, 0.8099 to 0.8545 and 0.6662 to 0.6962 (runs/27) | goals on test=workload's figures |
| Shortest GETs with Content-* headers, ingress phase 13 of seed 707, 125 to 166 bytes | at least 0.995 of line rate | **0.9788** (missed); 0.9610 to 0.9809 over 47 draws of the load (runs/27) | goal on test=workload's figure |
| Header-only requests over 52 bytes on 17 and 32 flows, segments that open with LF or CR LF | no cycle refused beyond the segment gaps | **273** cycles (missed; test=segments on ee6a680, which added the CR LF load) | goal on test=segments' figure |
| Upload of 1- to 15-byte chunks among plain requests, ingress phase 7 of seed 707, 64 to 224 bytes | none (a figure) | 0.8663; 0.8437 to 0.8947 over 32 draws of the load (RTL of c86f040) | test=workload |
| Verdict rate in saturation | at most 4.0 cycles/verdict | 4.000 (highest lane) | test=virus and test=hot_uri |
| Verdict latency, no bank contention | at most 14 cycles | **15** in latency phase 17 (missed), 14 or less in the other 20 phases | test=latency |
| Setup at SS, every mode | slack at least 0 | +16.3 ps lane, +21.1 ps top | hfc_lane, hfc_top runs |
| Hold at FF, every mode | slack at least 0 | +9.5 ps lane, +12.0 ps top | hfc_lane, hfc_top runs |
| The same after the IR ECO | slack at least 0 | setup +15.0 ps and hold +8.9 ps lane, setup +19.2 ps and hold +11.9 ps top | hfc_lane_ireco, hfc_top_ireco runs |
| Flat timing of the top and four lanes, every mode | setup and hold met at SS and FF | setup +6.06 ps, hold +6.42 ps; after the ECO setup +5.74 ps, hold +7.27 ps | make flat-timing, make flat-timing-eco |
| Skew through the hierarchy | at most 100 ps | 28.30 ps (27.34 ps after the ECO) | make flat-timing |
| Static IR drop at virus power (estimate) | 0.8% lane, 1.6% top (3% at 1.25 times) | before the ECO **0.812%** lane (missed), 1.458% top; after 0.234% lane, 1.425% top | IR ECO runs |
| IR ECO targets | lane 0.0810 mV/mW and 232 cells moved, top 0.04703 mV/mW (acd6915) | lane 0.0350 mV/mW with 206 cells moved, top 0.0459 mV/mW with no cell moved, added or resized | goals of the IR ECO runs |
| Static IR drop at sustained workload (estimate) | as above | 0.797% lane, 1.416% top | hfc_lane, hfc_top runs |
| Idle standard-cell power | at most 15% of the sustained workload's | 10.95% (8.903 mW, SS) | make idle-power |
| SLVT share | at most 35% of cells | 32.3% lane, 17.1% top, 30.5% chip | make check-layout |
| Utilization | 52% (47% to 57%) | 56.9% lane, 48.1% top | make check-layout |
| Die area | at most 21,000 um2 lane, 99,800 um2 top | 20,889 lane, 99,745 top | goals |
| Plain channels between lanes | at most 12 um | 2.24 um (lanes abut) | make check-layout |
| Scan chains | 8 a lane and 8 at the top, about 1,100 flops at most | 40 chains, longest 807; every scan flop shifts | make scan-shift |
| Control outputs after reset | never unknown | none unknown in 2,000 cycles, RTL and final netlists | make fourstate fourstate-final |
| MBIST of 20 macros and the TAP on the final netlists | pass | pass at both levels | gatesim check |
| MBIST report of a planted stuck bit in every context SRAM | names exactly those eight macros | as required | test=regs with +sram128_fault |
| Planted memory fault | fails the MBIST run | caught at both levels | faults check |
| Coverage, lines and branches | at least 90% | 99.75% and 99.53% lane, 99.66% and 99.49% top | coverage check |
| Mutants caught, all and control | 85% and 70% | 90.0% and 75% lane, 86.7% and 70% top | mutants check |
| DRC, router violations, LVS | none | 0 and 0 at both levels, LVS passes | drc, routing, lvs checks |
| Size | about 130,000 cells placed | about 251,000 (4 x 55,219 + 29,794) | placement check |

## Layout

| Level | Die (um) | Cells placed | Macros |
|---|---|---|---|
| hfc_lane | 117.936 x 177.12 | 55,219 | 2 x fakeram_256x128, 2 x fakeram_256x64 |
| hfc_top | 238.032 x 419.04 | 29,794 | 4 lanes, 4 x fakeram_256x64 |

The lanes stand in a 2 x 2 array around a horizontal spine that holds the four
URI banks. Ingress enters at the west end of the spine, verdicts leave at the
east end, and the register port, TAP and scan ports are on the south edge. The
full pictures are doc/images/hfc_lane_routed.png and hfc_top_routed.png. The
drop maps of the virus load before and after the IR ECO are
doc/images/hfc_{lane,top}_virus_{VDD,VSS}_{before,after}.png.

## Using the repository

You need the installed tools that tools/README.rst lists, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off tool. Link build/ to
an empty folder outside the checkout before the first run, for example
`mkdir -p /var/cache/hfc-build && ln -s /var/cache/hfc-build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off tool, model and unit tests, document check, lane synthesis and placement, floorplan check, equivalence of the placed lane, and the early sign-off of both levels |
| `make signoff` | both levels from synthesis to GDS, the IR ECO of both, the complete sign-off of each level before and after the ECO, the virus drop runs and maps, the project's own checks and the hand-off views; every verdict goes to build/signoff-steps/verdicts.txt |
| `make lane`, `make top` | one level through every layout stage (the top builds the lane first) |
| `make ir-eco` | the IR ECO of both routed levels, into build/hfc_lane_eco and build/hfc_top_eco |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, DEF and a stand-alone SDC of each mode and corner, before and after the ECO, with the drop maps, in build/handoff |
| `make check-layout scan-shift fourstate fourstate-final flat-timing flat-timing-eco idle-power check-handoff check-handoff-eco` | the project's own checks on the routed levels and the hand-off constraints |
| `make checks-selftest` | each own check run on bad inputs, where it must fail |
| `make vectors` | regenerates the bench vectors in tests/cases from the reference model |
| `make pictures`, `make ir-maps` | layout pictures and drop maps in doc/images |

You run the sign-off with `make signoff NUM_CORES=8 TIMING_JOBS=4`. It takes
the lines of `make signoff-steps` in order and runs the parts of a line side by
side. NUM_CORES sets the threads of the layout and the sessions of the
hand-off constraint checks, and TIMING_JOBS the sessions of flat timing and
the build jobs of the idle power simulation. Each sign-off run has its own
number of jobs:

| Variable | Default | Sign-off runs |
|---|---|---|
| LANE_CORES | 6 | hfc_lane and hfc_lane_ireco |
| TOP_CORES | 7 | hfc_top and hfc_top_ireco |
| VIRUS_CORES | 2 | the four virus drop runs, before and after the IR ECO |

The top's two runs take 14 of the 15 cores and the lane's two take 12. The
virus drop runs stand beside them and end within about a quarter of an hour.
`SIGNOFF_CORES=N` gives every sign-off run N jobs, unless one of the three
variables is also set, which then holds for its own runs. On a machine with
fewer cores, lower them together.

With these defaults and `NUM_CORES=8 TIMING_JOBS=4`, on a machine with 15
cores and 47 GB of memory, the sign-off took 107 to 114 minutes (runs/19:
107 on a fresh clone of 3416f07, 114 on one of 7331f74 with short bench runs
beside it), against 166 to 179 minutes with `SIGNOFF_CORES=3` (runs/14, 16
and 17). The lane's and the top's configurations, whose mutants check sets
their length, took 34 to 39 and 53 to 55 minutes side by side. Alone, the run
used at most 38.9 GB of memory (sampled every 30 s). With CI (`make ci`, 3
bench cores) beside it as well, memory ran out and the kernel killed one
sign-off configuration (runs/19), so give the sign-off the machine to itself. The run of runs/21 began
with its layout already built and took about three and a half hours: 69 and
74 minutes for the lane's configurations and 102 for each of the top's,
because the bench runs now take 55 s, which the mutants check repeats, and a
CI run stood beside the top's runs for half an hour. In runs/22 the lane's two
configurations took 67 minutes side by side with the top's virus runs and
the own checks beside them, and the top's two took 98 minutes.

A stage of the layout is redone when the content of its inputs changes. The
tools that synthesize, place and route, simulate and check equivalence are
named only in tools/, whose README.rst gives their versions and the step each
one runs.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking,
  layout flow, IR ECO and the derivation of every budget
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: the hand-off views and notes for chip integration
- doc/design_review.rst: the review cases and the runs that cover them
- doc/release_1.2.rst, release_1.1.rst and release_1.0.rst: the release notes
- runs/: the table of runs and a record of each run that decided something

## Open items

- Main is not signed off. Five ingress loads run below 0.995 of line rate
  (signoff/pending). The chunked upload among eight flows, whose chunk data
  hold line ends, runs at 0.9910, and at 0.9824 to 0.9935 over 47 draws of
  the load. The beats behind the upload's end of headers or a chunk's size
  line are charged one cycle plus their line feeds before the parser, four or
  more cycles behind the port, can report the chunk data that follow. Reports
  at every beat with credits for the beats already charged raised the lowest
  draw only to 0.9873 (runs/22). An ingress that reads the size lines itself
  (runs/patches/24_chunk_size_lines.diff) raised the lowest of eleven draws to
  0.9922, with five still below 0.995, and adds about 109 um2 to the ingress,
  which puts the lane near 57.2% to 57.6% of its core (runs/24). The POST
  floods among 8, 17 and 32 flows run at 0.9320, 0.8575 and 0.6892 with seed
  707, and down to 0.9095, 0.8099 and 0.6662 over 47 draws of the loads, and
  the shortest GETs with Content-* headers of ingress phase 13 at 0.9788 with
  seed 707 and down to 0.9610 (runs/27). The charge of a length-only end of headers is an
  upper bound that U_max - U_0 leaves two cycles for, a flow that misses the
  history table with its flow bit set takes every mark, and lines that begin
  with cont set the length mark (runs/20).
- With more than 16 flows, a segment that opens with LF or CR LF on a flow
  missing from the line-end history takes a possible end that may be false,
  and the bucket, the credits or the rule for ends in consecutive beats can
  then close the port for a cycle: 273 cycles in the segments run's loads on
  17 flows in turn and 17 and 32 flows drawn, where the requirements allow
  none (signoff/pending). A bit per flow for its last line end
  (runs/patches/24_line_end_table.diff) brings that to 0 but adds 1,424 cells
  and 230 um2 at synthesis, about 58.2% of the lane's core, and no outline
  within the lane's 21,000 um2 and the top's 99,800 um2 holds it under 57%.
  A read of the flow's context word at the closed port
  (runs/patches/24_context_line_ends.diff) also brings it to 0 but laid the
  lane out at 57,107 cells and 58.2%, and after a continued one-beat segment
  on the same context macro it still assumes the line ends (runs/24). Eight of
  47 redrawn ingress loads ran phase 2, seventeen flows in turn, at 0.9929 to
  0.9950, below its bar of 0.995, for the same cause: with a 32-entry history
  the three lowest ran at 0.9975 to 0.9978 (runs/27). One ran phase 5 at
  0.9916 for a cause not traced.
- Flows share the token bucket, so several flows of requests longer than 52
  bytes whose segments each hold two ends are taken at the bucket's rate, a
  request per four cycles, even with every line end known (specification,
  Ingress and admission).
- Latency phase 17, a case of the fourth design review (V2), takes 15 cycles
  against 14: a body that ends in a continued segment's first beat stops that
  beat's pass uncharged (signoff/pending).
- The lane fills 56.9% of its core against 57%, on the widest outline that
  the lane's and the top's area goals allow. A cap after the sum in the token
  bucket laid it out at 57.2 to 57.7% (runs/22), and the flush of the loop
  state at 57.0% on the outline before (runs/26).
- Before the IR ECO the lane drops 0.812% of VDD at virus power, against its
  budget of 0.8%, at a clock buffer by the row ends beside the upper
  client-counter SRAM, and 0.797% at the sustained workload (runs/26). The
  ECO's strap pair by those row ends takes the virus drop to 0.234%, and the
  hand-off's production views are those after the ECO.
- Mutant survivors that no test reaches (runs/22, runs/26). In the lane's
  draw, five change no verdict by reading of the RTL (7, 21, 100, 107, and
  108, the enable of prior_valid). The MBIST fail bit 0 inverted (4) toggles
  an even number of times in a clean March. Two are charge and write-back
  changes (96, 97). In the top's draw there are four (0, 8, 12, 22) and six
  control survivors (90, 93, 98, 105, 109, 110), which no test was written
  for. Survivor 0, bit 1 of the constant in the ingress's in_bytes >= 4 - m
  for a name that resumes in the next beat (rtl/hfc_ingress.sv:836), is new
  in the draw of f7724c2, whose top caught 26 of 30. The
  tool's proofs did not decide them, and the top's control draw is exactly at
  its bar of 14 of 20. Lost resets of other one-cycle valid bits, and other
  compares of a byte position with in_bytes, were not searched for beyond the
  two faults of runs/25.
- In the lane's unit bench, an idle lane whose clock gate is closed drops
  in_ready at the second edge with rst_n low, not at the first as the
  specification says (a probe on 334c22b's RTL, not kept). The top's AND with
  its reset pipeline keeps the top's port right. The cause was not traced.
- The test of rst_n within a TAP status handshake is missing: a capture in the
  first tck cycles after a short rst_n can mix the word from before the reset
  with the reset word.
- The bench runs took 52 s in all in the lane's sign-off run and 59 s in the
  top's (runs/26), against the sign-off tool's guidance of 40 s, which makes
  gatesim and mutants slow.
- The design places at about 251,000 cells against the requirement's estimate
  of 130,000. Nothing was padded or cut.
- URI_BANKS accepts 2 and 4. At 8 the banks would need a wrapper for
  fakeram7_128x64, which is not built.
- The top's control draw is at its bar, 14 of 20 with one survivor proved
  equivalent (runs/22, and again in runs/26). A proof that runs out of time on a loaded machine
  counts its mutant as a survivor, which would fail the check. Both top
  configurations give the tools twice their time (patience = 2).
- CI (`.ci/run` on a clone of 74f6818, CI=true, empty HOME) passed all 10
  of its steps in about 44 minutes, beside the sign-off runs of runs/26 on the
  same cores, the bench, coverage and the top's mutants among them (26 of 30,
  and 14 of 20 in control logic). The commits after 74f6818 change only
  documents, run records and the recorded sign-off figures.
