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

The main branch has moved on from release 1.2. The parser's loop now follows
the Content-Length value itself and decides a body at the end of headers with
no decision cycle, the ingress keeps its port open for a length-only end of
headers, and six request floods joined the workload run (runs/20). This raised
a POST flood among eight flows from 0.6596 to 0.9359 of line rate, but four
new goals and one latency case (15 cycles) are missed and stand in
signoff/pending, so main is not signed off. No sign-off run has been made on
it. Its figures below, marked main, come from the bench and the layout checks
of commit 99a08e5; the other figures are release 1.2's.

Release 1.2 replaces the ingress hold of release 1.1 by an admission on the
parser's backlog (specification, Requests with a body; runs/18), which brings
a chunked upload among eight flows from 0.9544 to 0.9957 of line rate. The
lane's timing repair keeps a hold margin of 12 ps instead of 20, which keeps
the placed lane under 57% of its core.

## Targets and results

Figures from the sign-off run of commit 3416f07 (`make signoff` from a fresh
clone, runs/19), unless another run is named. Figures that rest on the SRAMs'
typical-only views (power, drop, and slack on paths through a macro) are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane payload rate, 64-byte segments | at least 12.8 bytes/cycle | 12.801 (lowest lane) | test=workload |
| Ingress loads at line rate (names like cont or tran, 17 and 32 flows, flows after a POST, plain requests after uploads) | at least 0.995 of line rate | 0.9954 to 0.9996 | test=workload |
| Chunked upload among eight flows | at least 0.995 of line rate | 0.9957 | goal on test=workload's figure |
| POST floods among 8, 17 and 32 flows (main) | at least 0.995 of line rate | **0.9359, 0.8271, 0.6847** (missed) | goals on test=workload's figures |
| GET requests with Content-* headers (main) | at least 0.995 of line rate | **0.9812** (missed) | goal on test=workload's figure |
| Upload of 1- to 15-byte chunks among other flows | none (a figure) | 0.8638 | test=workload |
| Verdict rate in saturation | at most 4.0 cycles/verdict | 4.000 (highest lane) | test=virus and test=hot_uri |
| Verdict latency, no bank contention | at most 14 cycles | 14 (13 over latency phases 1 to 8); main: **15** in phase 17 (missed), 14 or less in the other 19 phases | test=latency |
| Setup at SS, every mode | slack at least 0 | +26.6 ps lane, +22.5 ps top | hfc_lane, hfc_top runs |
| Hold at FF, every mode | slack at least 0 | +11.4 ps lane, +15.6 ps top | hfc_lane, hfc_top runs |
| The same after the IR ECO | slack at least 0 | setup +24.7 ps and hold +6.9 ps lane, setup +22.4 ps and hold +11.1 ps top | hfc_lane_ireco, hfc_top_ireco runs |
| Flat timing of the top and four lanes, every mode | setup and hold met at SS and FF | setup +23.80 ps, hold +11.32 ps; after the ECO setup +13.87 ps, hold +6.85 ps | make flat-timing, make flat-timing-eco |
| Skew through the hierarchy | at most 100 ps | 22.97 ps (28.80 ps after the ECO) | make flat-timing |
| Static IR drop at virus power (estimate) | 0.8% lane, 1.6% top (3% at 1.25 times) | before the ECO 0.553% lane, 1.340% top; after 0.313% lane, 1.335% top | IR ECO runs |
| Static IR drop at sustained workload (estimate) | as above | 0.548% lane, 1.334% top | hfc_lane, hfc_top runs |
| Idle standard-cell power | at most 15% of the sustained workload's | 9.36% (7.505 mW, SS) | make idle-power |
| SLVT share | at most 35% of cells | 27.6% lane, 15.9% top, 26.2% chip | make check-layout |
| Utilization | 52% (47% to 57%) | 56.8% lane, 48.0% top | make check-layout |
| Die area | at most 21,000 um2 lane, 99,800 um2 top | 20,812 lane, 99,383 top | goals |
| Plain channels between lanes | at most 12 um | 2.24 um (lanes abut) | make check-layout |
| Scan chains | 8 a lane and 8 at the top, about 1,100 flops at most | 40 chains, longest 827; every scan flop shifts | make scan-shift |
| Control outputs after reset | never unknown | none unknown in 2,000 cycles, RTL and final netlists | make fourstate fourstate-final |
| MBIST of 20 macros and the TAP on the final netlists | pass | pass at both levels | gatesim check |
| MBIST report of a planted stuck bit in every context SRAM | names exactly those eight macros | as required, RTL and final netlists | test=regs with +sram128_fault |
| Planted memory fault | fails the MBIST run | caught at both levels | faults check |
| Coverage, lines and branches | at least 90% | 99.4% and 98.9% lane, 98.8% and 98.2% top | coverage check |
| Mutants caught, all and control | 85% and 70% | 86.7% and 80% lane, 90.0% and 70% top | mutants check |
| DRC, router violations, LVS | none | 0 and 0 at both levels, LVS passes | drc, routing, lvs checks |
| Size | about 130,000 cells placed | about 246,000 (4 x 54,059 + 29,564) | placement check |

## Layout

| Level | Die (um) | Cells placed | Macros |
|---|---|---|---|
| hfc_lane | 117.504 x 177.12 | 54,059 | 2 x fakeram_256x128, 2 x fakeram_256x64 |
| hfc_top | 237.168 x 419.04 | 29,564 | 4 lanes, 4 x fakeram_256x64 |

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
sign-off configuration (runs/19), so give the sign-off the machine to itself.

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

- Main is not signed off. The POST floods among 8, 17 and 32 flows run at
  0.9359, 0.8271 and 0.6847 of line rate and the GET requests with
  Content-* headers at 0.9812, against 0.995 (signoff/pending). The loop is
  idle about a sixth of the time in the first: the admission's charge of a
  length-only end of headers is an upper bound that U_max - U_0 leaves two
  cycles for. A flow missing the history table is taken with every mark.
  Skipping a known short body in the pass that finds the end of headers, with
  a lower charge, gave 0.9712, but took the lane over its utilization limit
  and was dropped (runs/20).
- Latency phase 17, a case of the fourth design review (V2), takes 15 cycles
  against 14: a body that ends in a continued segment's first beat stops that
  beat's pass uncharged (signoff/pending). Phase 18 (V3) was brought from 16
  cycles to 14 by a hold behind a costly end of headers at a nearly idle loop.
- In the lane's last layout (commit 99a08e5) the lane fills 56.8% of its core
  against 57%, with 32.8% SLVT cells; the top fills 47.9%.
- The IR ECO targets of signoff/hfc_*_ireco.toml were derived again from the
  runs before the ECO on the layout of 99a08e5: 0.0528 mV/mW (two thirds of
  0.0792) and at most 249 cells moved (227 clock buffers without a strap pair,
  and a tenth more) in the lane, 0.04797 mV/mW at the top. No full sign-off
  run has judged them yet. On that layout the lane's ECO gave 0.0343 mV/mW with
  219 cells moved (power, ir and frozen checks only); the top's ECO was not run.

- The upload of 1- to 15-byte chunks among other flows runs at 0.8638 of line
  rate (ingress phase 7, no bar). Each such chunk costs the parser two passes
  beyond its beats. Lines that begin with cont but are no Content-Length (a
  Content-Type header) are charged as a Content-Length decision, which costs
  port cycles but no latency (design review T9).
- The in_* pins still reach in_ready through the admission logic, so the
  cause that failed the 58.32 um spine of runs/10 remains, and that spine was
  not built again; the top's core stays at 48.0% (runs/18).
- The top's mutant draw catches 14 of 20 in control logic, at its bar of
  70%. Of its six survivors there, the two in the parser loop (the consume
  of the branch that takes a short beat whole behind a body end, and the
  entered flag held by entering) were shown equal to the design by a proof of
  the aligner, class stage and loop with sby, run once and not kept in the
  project: the first under the interface's rule that in_sos only follows
  in_eos, the second with no assumption. A new segments case sends short beats
  inside a segment behind a body or chunk end, and fails on a copy of the RTL
  with that whole branch off. The other four lie
  in the banks' scrub and read-modify-write, the client counter's scrub pass
  and the write-back buffer's pick. The decay and contention runs now fail on
  copies of the RTL with the first three of them put in by hand
  (hfc_uri_bank.sv:208 and :173, hfc_client_counter.sv:227), and on the
  all-logic survivor hfc_uri_bank.sv:265. The pick (hfc_context.sv:93)
  changes only the buffer's third entry, which no bench run fills, and stays
  uncaught. The next sign-off run judges the draw. In run 2 of runs/19 the two
  top configurations judged the draw's mutant 32 differently; the cause was
  not found.
- The bench reaches a scrub window and the wrap of tm_time through the TIME
  register, and a client count's saturation with 65,540 requests in the decay
  run, which makes that run about 11 s long and all twelve runs about 50 s.
  The coverage of that is measured at the next sign-off run.
- The design places at about 246,000 cells against the requirement's estimate
  of 130,000. Nothing was padded or cut.
- URI_BANKS accepts 2 and 4. At 8 the banks would need a wrapper for
  fakeram7_128x64, which is not built.
- CI (`.ci/run`, which calls `make ci`) passed all 10 steps on a clone of
  commit e8b96a8, its steps taking 1,624 s with an IR run of the lane beside
  it. Before, it passed in 982 s (16 minutes) on a clone of commit 9284b46 with
  the machine to itself, and in
  2,046 s (34 minutes) on a clone of 3416f07 with 3 bench cores beside a
  sign-off run, which then ran out of memory (runs/19).
