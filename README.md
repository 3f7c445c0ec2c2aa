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

The design is **not signed off**. Both levels are routed to GDS and have been
through the full sign-off run. Each level's run is OPEN: every check passes
except the mutants, which are listed in signoff/pending with the top's
utilization, and the top's levels check, which carries the lane's open
verdict. The RTL is frozen at commit 0b7de66. The figures below come from
the layout built from commit c5383f7 with the bench of commit edbece4, and each
run is named in the table. Figures that rest on the SRAMs' typical-only views
(power, drop, and slack on paths through a macro) are estimates.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane payload rate, 64-byte segments | at least 12.8 bytes/cycle | 12.801 (lowest lane) | test=workload, top sign-off run |
| Verdict rate in saturation | at most 4.0 cycles/verdict | 4.000 (highest lane) | test=virus and test=hot_uri |
| Verdict latency, no bank contention | at most 14 cycles | 13, also behind bodies | test=latency, commit 29e5a83 (runs/07) |
| Setup at SS, every mode, lane | slack at least 0 | +23.5 ps | lane sign-off run |
| Setup at SS, every mode, top with lane views | slack at least 0 | +37.1 ps | top sign-off run |
| Hold at FF, every mode | slack at least 0 | +14.5 ps lane, +17.2 ps top | sign-off runs |
| Flat timing of the top and four lanes, every mode | setup and hold met at SS and FF | setup +8.6 ps (SS), hold +17.3 ps (FF) | make flat-timing |
| Skew through the hierarchy | at most 100 ps | 28.9 ps over 27,684 registers | make flat-timing |
| Static IR drop at virus power (estimate) | 0.8% lane, 1.6% top (3% at 1.25 times) | 0.41% lane, 1.27% top | virus runs of power and ir |
| Static IR drop at sustained workload (estimate) | as above | 0.54% lane, 1.27% top | sign-off runs |
| Idle standard-cell power | at most 15% of the sustained workload's | 7.66% (5.36 of 69.93 mW, SS) | make idle-power |
| SLVT share | at most 35% of cells | 18.2% lane, 15.0% top, 17.8% chip | make check-layout |
| Utilization | 52% | 52.3% lane, **46.3% top** (open) | make check-layout |
| Plain channels between lanes | at most 12 um | 2.24 um (lanes abut) | make check-layout |
| Scan chains | 8 a lane and 8 at the top, about 1,100 flops at most | 40 chains, longest 720; every scan flop shifts | make scan-shift |
| Control outputs after reset | never unknown | none unknown in 2,000 cycles, RTL and final netlists | make fourstate fourstate-final |
| MBIST of 20 macros and the TAP on the final netlists | pass | pass (gatesim, both levels) | sign-off runs |
| Planted memory fault | fails the MBIST run | caught at both levels | sign-off faults check |
| Coverage, lines and branches | at least 90% | 99.3% and 99.1% lane, 98.7% and 98.2% top | sign-off runs; CI |
| Mutants caught, all and control | 85% and 70% | **66.7%** and 75% lane, **73.3%** and 75% top (open) | sign-off runs |
| DRC, router violations, LVS | none | 0 and 0 at both levels, LVS passes | sign-off runs |
| Size | about 130,000 cells placed | about 216,000 (4 x 46,604 + 29,544) | make check-layout |

## Layout

| Level | Die (um) | Cells routed | Macros |
|---|---|---|---|
| hfc_lane | 117.504 x 177.12 | 46,604 and 2,757 taps | 2 x fakeram_256x128, 2 x fakeram_256x64 |
| hfc_top | 239.328 x 423.36 | 29,544 and 2,076 taps | 4 lanes, 4 x fakeram_256x64 |

The lanes stand in a 2 x 2 array around a 64.8 um horizontal spine that holds
the four URI banks. Ingress enters at the west end of the spine, verdicts
leave at the east end, and the register port, TAP and scan ports are on the
south edge. The lane's picture is doc/images/hfc_lane_routed.png, and the drop
maps of the virus run, from before the IR ECO, are
doc/images/hfc_{lane,top}_virus_{VDD,VSS}.png.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off tool, model and unit tests, document check, lane synthesis and placement, floorplan check, equivalence of the placed lane, and the early sign-off of both levels |
| `make signoff` | both levels from synthesis to GDS and hand-off views, the full sign-off of each, the virus drop runs and maps, and the project's own checks; every verdict goes to build/signoff-steps/verdicts.txt |
| `make lane`, `make top` | one level through every layout stage (the top builds the lane first) |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, DEF and a stand-alone SDC of each mode and corner of each level in build/handoff |
| `make check-layout scan-shift fourstate fourstate-final flat-timing idle-power check-handoff` | the project's own checks on the routed levels and the hand-off constraints |
| `make checks-selftest` | each own check run on bad inputs, where it must fail |
| `make vectors` | regenerates the bench vectors in tests/cases from the reference model |
| `make pictures`, `make ir-maps` | layout pictures and drop maps in doc/images and build/ir_maps |

Build products go to build/, which should be a link to a folder outside the
checkout (for example /var/cache). A stage of the layout is redone when the
content of its inputs changes. The tools that synthesize, place and route,
simulate and check equivalence are named only in tools/, whose README.rst gives
their versions and the step each one runs.

## RTL freeze

The RTL is frozen at commit 0b7de66, the RTL of every layout and sign-off run
since runs/03. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and it is recorded in runs/. One such change has
landed: the ingress holds the port after a possible end of headers of a
request that may have a body, and after each segment of a chunked body, until
the parser has settled, because the latency run measured up to 28 cycles
behind a body (runs/07). Its first form also held traffic without bodies,
which the ingress loads of the workload run measure (runs/09). It is not yet
in a layout.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking,
  layout flow and the derivation of every budget
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: the hand-off views and notes for chip integration
- doc/design_review.rst: the review cases and the runs that cover them
- runs/: the table of runs and a record of each run that decided something

## Open items

- Mutants: 20 of 30 caught in the lane's draw and 22 of 30 in the top's, below
  the bar of 85% (signoff/pending). The survivors are listed in each run's
  mutants.csv and in runs/04 and runs/06.
- The top's utilization is 46.3% against 52%. Its core is the spine, whose
  height is set by an upright bank, its halos and the 8.64 um row strips that
  carry about 720 wires past each bank. A 58.3 um spine gave 51.4% but missed
  flat timing at the ingress by up to 35 ps (runs/06).
- The IR ECO is not built, so there are no after-ECO drop maps. The virus drop
  is within each level's share before it.
- At the top, the virus drop counts each lane at its sustained-workload power
  (35.7 mW), which is higher than the lane's own virus power (29.7 mW).
- The ingress hold behind requests with a body (runs/07) adds about 2,900
  cells to the lane's synthesis and has not been placed, so the lane's flat
  timing at the ingress is not checked again with it.
- Coverage does not reach the background scrub, which starts every 2^24
  cycles, or a client count's saturation, because the bench cannot set the
  time base from the ports.
- Every step of `make signoff` has been run on this layout, but one at a time,
  not yet as one command from a clean checkout.
- The design places at about 216,000 cells against the requirement's
  estimate of 130,000. Nothing was padded or cut.
- URI_BANKS accepts 2 and 4. At 8 the banks would need a wrapper for
  fakeram7_128x64, which is not built.
