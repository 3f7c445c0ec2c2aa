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

This is release 1.1 (doc/release_1.1.rst), commit 525b2cf. The design is
**not signed off**. `make signoff` from a fresh clone of that commit (runs/17)
gave SIGNOFF OPEN for all four configurations: hfc_lane and hfc_top, and both
after the IR ECO (hfc_lane_ireco, hfc_top_ireco). The open item was the chunked
upload among eight flows, at 0.954 of line rate against 0.995 (runs/09). The
figures below come from that run, and those that rest on the SRAMs'
typical-only views are estimates.

Since release 1.1, the lane admits on the parser's backlog instead of holding
the port until the parser drains (specification, Requests with a body; runs/18,
RTL of commit 8209834). In the bench the chunked upload runs at 0.9957 of line
rate, every ingress load keeps its bar, and the largest latency over 15
latency phases is 14 cycles. Its layout passes flat timing at +25.28 ps setup
and +16.63 ps hold, but the placed lane fills 57.3% of its core against the
layout check's 57%. No complete sign-off has run on this RTL yet, so the table
below is still release 1.1's.

## Targets and results

Figures from the sign-off run of commit 525b2cf (`make signoff` from a fresh
clone, runs/17), unless another run is named. The layout and every figure of
that run are the same as those of release 1.0 (commit 9c3a7d6, runs/16).
Figures that rest on the SRAMs' typical-only views (power, drop, and slack on
paths through a macro) are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane payload rate, 64-byte segments | at least 12.8 bytes/cycle | 12.801 (lowest lane) | test=workload |
| Ingress loads at line rate (names like cont or tran, 17 and 32 flows, flows after a POST) | at least 0.995 of line rate | 0.9954 to 0.9996 | test=workload, runs/09 |
| Chunked upload among eight flows | at least 0.995 of line rate | **0.9544** (open) | goal on test=workload's figure |
| Verdict rate in saturation | at most 4.0 cycles/verdict | 4.000 (highest lane) | test=virus and test=hot_uri |
| Verdict latency, no bank contention | at most 14 cycles | 13, also behind bodies | test=latency |
| Setup at SS, every mode | slack at least 0 | +38.9 ps lane, +23.6 ps top | hfc_lane, hfc_top runs |
| Hold at FF, every mode | slack at least 0 | +16.6 ps lane, +7.8 ps top | hfc_lane, hfc_top runs |
| The same after the IR ECO | slack at least 0 | setup +37.9 ps and hold +13.8 ps lane, setup +23.0 ps and hold +6.0 ps top | hfc_lane_ireco, hfc_top_ireco runs |
| Flat timing of the top and four lanes, every mode | setup and hold met at SS and FF | setup +16.55 ps, hold +7.98 ps; after the ECO setup +19.51 ps, hold +12.95 ps | make flat-timing, make flat-timing-eco |
| Skew through the hierarchy | at most 100 ps | 29.4 ps (39.9 ps after the ECO) | make flat-timing |
| Static IR drop at virus power (estimate) | 0.8% lane, 1.6% top (3% at 1.25 times) | before the ECO 0.482% lane, 1.348% top; after 0.260% lane, 1.312% top | IR ECO runs |
| Static IR drop at sustained workload (estimate) | as above | 0.482% lane, 1.312% top | hfc_lane, hfc_top runs |
| Idle standard-cell power | at most 15% of the sustained workload's | 8.83% (6.85 mW, SS) | make idle-power |
| SLVT share | at most 35% of cells | 22.4% lane, 18.1% top, 21.9% chip | make check-layout |
| Utilization | 52% (47% to 57%) | 56.4% lane, 48.1% top | make check-layout |
| Die area | at most 21,000 um2 lane, 99,800 um2 top | 20,812 lane, 99,383 top | goals |
| Plain channels between lanes | at most 12 um | 2.24 um (lanes abut) | make check-layout |
| Scan chains | 8 a lane and 8 at the top, about 1,100 flops at most | 40 chains, longest 720; every scan flop shifts | make scan-shift |
| Control outputs after reset | never unknown | none unknown in 2,000 cycles, RTL and final netlists | make fourstate fourstate-final |
| MBIST of 20 macros and the TAP on the final netlists | pass | pass at both levels | gatesim check |
| Planted memory fault | fails the MBIST run | caught at both levels | faults check |
| Coverage, lines and branches | at least 90% | 98.9% and 98.8% lane, 98.5% and 98.1% top | coverage check |
| Mutants caught, all and control | 85% and 70% | 90.0% and 80% lane, 86.7% and 75% top | mutants check |
| DRC, router violations, LVS | none | 0 and 0 at both levels, LVS passes | drc, routing, lvs checks |
| Size | about 130,000 cells placed | about 242,000 (4 x 53,045 + 29,591) | placement check |

## Layout

| Level | Die (um) | Cells placed | Macros |
|---|---|---|---|
| hfc_lane | 117.504 x 177.12 | 53,045 | 2 x fakeram_256x128, 2 x fakeram_256x64 |
| hfc_top | 237.168 x 419.04 | 29,591 | 4 lanes, 4 x fakeram_256x64 |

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

With `SIGNOFF_CORES=3 NUM_CORES=8 TIMING_JOBS=4`, which gives the lane's and
the top's two runs 6 jobs between them, the sign-off took 166 to 179 minutes
on a machine with 15 cores and 47 GB of memory (runs/14, runs/16 and runs/17,
the last with CI beside it for its first 28 minutes). The defaults above have
not yet been timed in a complete run. Scaled from the step times of runs/16
and runs/17, on the assumption that the lane's and top's runs, whose mutants
check sets their length, shorten in proportion to their jobs, the sign-off
should take about 85 to 95 minutes. That is an estimate, and the memory that a
run with these defaults needs has not been measured either.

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
- doc/release_1.1.rst and release_1.0.rst: the release notes
- runs/: the table of runs and a record of each run that decided something

## Open items

- The backlog admission of runs/18 (commit 8209834) has not had a complete
  sign-off run. Its placed lane fills 57.3% of its core, 0.3 points above the
  layout check, and three attempts to cut that (runs/18) failed flat timing or
  the check. Release 1.2 needs that fixed and one clean `make signoff`.
- In that RTL's bench, the upload of 1- to 15-byte chunks runs at 0.8638 of
  line rate (ingress phase 7, no bar). Each such chunk costs the parser two
  passes beyond its beats. Lines that begin with cont but are no
  Content-Length (a Content-Type header) are charged as a Content-Length
  decision, which costs port cycles but no latency (design review T9).
- The top's mutant draw on that RTL caught 24 of 30 (80%) before two tests
  were added for its survivors in the new ingress (runs/18). One of them
  (hfc_ingress.sv:735) shows at no port under legal traffic. CI's draw on the
  merged commit then caught 13 of 20 in control logic (65%, bar 70%). Its new
  survivors are the loop's handling of a short beat inside a segment after a
  body that ends in it (hfc_parser_loop.sv:660), which the bench never sends,
  and the loop's entered flag (hfc_parser_loop.sv:766). The row stands in
  signoff/pending until tests for them are written.
- The top's mutant draw catches 26 of 30 and the lane's 27 of 30, both above
  the bar. In differential runs against the unmutated RTL, three of the top's
  four survivors changed no port in 20 bench runs, and the fourth needs the
  time base to wrap after 2^32 cycles (runs/11).
- The top's IR ECO lowers its drop per milliwatt by 2.7% only. The top's drop
  is set by the M8 and M9 mesh between the bumps, which the ECO does not
  change.
- After the lane's ECO the lane's clock reaches its registers about 10 ps
  later, and the top's ECO adds twelve delay cells at lane pins to keep hold
  (runs/15). An integrator must use the views of the state that is placed.
- Coverage does not reach the background scrub, which starts every 2^24
  cycles, or a client count's saturation, because the bench cannot set the
  time base from the ports.
- The design places at about 242,000 cells against the requirement's estimate
  of 130,000. Nothing was padded or cut.
- URI_BANKS accepts 2 and 4. At 8 the banks would need a wrapper for
  fakeram7_128x64, which is not built.
- CI (`make ci`) passed in 875 s (15 minutes) on a clone of commit 66f1bb2
  with the machine to itself (runs/16), and in 1,679 s (28 minutes) on a clone
  of 525b2cf beside the sign-off run with 3 bench cores (runs/17).
