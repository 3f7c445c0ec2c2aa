# Linseyan-HFC

Linseyan-HFC is the HTTP flood classifier of a 400 GbE application-layer DDoS
appliance ASIC, in ASAP7 at 1.0 GHz. Each of its four lanes parses the
reassembled TCP payload of one 100 GbE port, hashes the URI, Host and
User-Agent of every request and counts the request rate of each client. The
top counts the rate of each URI over all lanes, weighs the two rates into a
score and returns a pass, challenge, rate-limit or drop verdict for every
request. The lane (hfc_lane) is hardened once and placed four times in the
top (hfc_top), with 20 SRAM macros in all.

![Top level after placement](doc/images/hfc_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS, IR drop and the full sign-off runs are
still to come. The layout figures below come from commit 0b7de66 (runs/03) and the
testbench figures from the commit that carries this README, and every estimate that
rests on a placed, unrouted layout or on the typical-only SRAM views is marked
so.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane payload rate, 64-byte segments | at least 12.8 bytes/cycle | 12.801 (lowest lane) | test=workload; 12.804 in test=hot_uri |
| Verdict rate in saturation | at most 4.0 cycles/verdict | 4.000 (highest lane) | test=virus and test=hot_uri |
| Verdict rate, lanes flooding different URIs of one bank | 4.0 cycles/verdict | 4.0 (0.250 requests/cycle, 3 and 4 lanes) | tests/unit/top, run rate4 |
| Verdict latency, no bank contention | at most 14 cycles | 13 | test=latency |
| Setup at SS, lane, after detailed placement | WNS at least -50 ps | +57 ps worst slack (estimate) | runs/03 |
| Setup at SS, top, after detailed placement | WNS at least -50 ps | +34 ps worst slack (estimate) | runs/03 |
| Hold, skew, IR drop, idle power | see specification | not measured yet | |
| SLVT share | at most 35% of cells | 20.9% lane, 14.1% top (placed) | runs/03 |
| Utilization | 52% | 51.4% lane, 53.4% top (placed) | scripts/check_floorplan.py |
| Size | about 130,000 cells placed | about 207,000 (4 x 44,970 + 26,995) | runs/03 |
| Testbench | every run passes | 12 of 12 | signoff --only lock,design,bench |
| Mutants | 85% and 70% caught | 73% (22 of 30) and 75% (15 of 20); listed in signoff/pending | make ci, runs/04 |

## Layout

| Level | Die (um) | Cells placed | Macros |
|---|---|---|---|
| hfc_lane | 117.5 x 177.1 | 44,970 and 2,757 taps | 2 x fakeram_256x128, 2 x fakeram_256x64 |
| hfc_top | 239.3 x 412.6 | 26,995 and 1,813 taps | 4 lanes, 4 x fakeram_256x64 |

The lanes stand in a 2 x 2 array around a 52 um horizontal spine that holds
the four URI banks. Ingress enters at the west end of the spine, verdicts
leave at the east end, and the register port, TAP and scan ports are on the
south edge. The lane's picture is doc/images/hfc_lane_placed.png.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through the sign-off tool, model and unit tests, document check, lane synthesis and placement, floorplan check, equivalence of the placed lane, and the early sign-off of both levels |
| `make vectors` | regenerates the bench vectors in tests/cases from the reference model |
| `make synth-lane synth-top` | synthesis of each level |
| `make place-lane place-top` | floorplan, power grid, scan insertion and placement |
| `make equivalence-lane` | the placed lane's netlist against its RTL |
| `make pictures` | layout pictures in doc/images |

Build products go to build/, which should be a link to a folder outside the
checkout (for example /var/cache). The tools that synthesize, place and
route, simulate in four states and check equivalence are named only in
tools/, whose README.rst gives their versions and the step each one runs.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking
  and the derivation of every budget
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review cases and the runs that cover them
- runs/: the table of runs and a record of each run that decided something

## Open items

- Clock trees, routing, GDS, the lane's timing views from a routed database,
  hold, skew, IR drop, idle power and the full sign-off runs are not done.
- A request whose end of headers arrives right behind a request with
  Content-Length or Transfer-Encoding can wait up to about 17 cycles, over the
  14-cycle limit. No run measures this case yet.
- The design places at about 207,000 cells against the requirement's estimate
  of 130,000. The lane is 45,000 cells against 28,000, most of it in the
  parser. Nothing was padded or cut.
- URI_BANKS accepts 2 and 4. At 8 the banks would need a wrapper for
  fakeram7_128x64, which is not built.
- Mutants: 22 of 30 caught over all modules, below the bar of 26 (runs/04).
- Build stages are redone by file date, not by content.
