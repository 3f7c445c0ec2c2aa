run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,uncommitted RTL of 23:07,hfc_lane,detailed placement,0,0,,,,,38564,first placement; synthesis without the derate figure was 87 ps short
01,uncommitted RTL of 23:07,hfc_top,global placement,-488.6,-19114,,,,,21204,unbuffered time base fan-out to the banks
01,uncommitted RTL of 23:07,hfc_top,detailed placement,0,0,,,,,21204,
03,0b7de66,hfc_lane,global placement,-0.9,-0.9,,,,20812,44970,
03,0b7de66,hfc_lane,detailed placement,0,0,,,,20812,44970,worst slack +57.4 ps
03,0b7de66,hfc_top,global placement,-410.5,-132121.9,,,,98738,26995,before buffering; URI bank cache added
03,0b7de66,hfc_top,detailed placement,0,0,,,,98738,26995,worst slack +34.3 ps
05,623fbab,hfc_lane,detailed route,8.9,0,20.0,22,0,20812,47134,after the clock tree's repair; electrical later failed on 3 unbuffered ports
05,623fbab,hfc_top,global route,,,,22223,,,,2.16 um bank rows; overflow over the banks
05,623fbab,hfc_top,detailed route,-12.6,,15.0,987,0,101322,28974,8.64 um bank rows; figures after the clock tree's repair
06,efc2118,hfc_lane,sign-off,38.8,0,15.4,,0,20812,47134,full run; fails mutants only
06,efc2118,hfc_top,sign-off,19.9,0,17.9,,0,101322,28974,full run with lane views; flat timing -18.66 ps at SS
06,trial B,hfc_top,sign-off slack,-40.4,,,7257,0,99771,29600,5.4 um bank rows; utilization 51.4%
06,trial C,hfc_top,flat timing,-27.33,-68.91,17.3,,,,,5.4 um rows; lane ingress 500 ps
06,trial D,hfc_top,flat timing,-34.79,-86.63,16.3,,,,,5.4 um rows; lane ingress 500 ps with 50 ps minimum; top hold -7.9 ps
06,trial E,hfc_top,flat timing,-8.57,-21.79,16.8,,,,,8.64 um rows; lane ingress 450 ps with 20 ps minimum
06,trial F,hfc_top,flat timing,-6.37,-6.37,16.8,,,,,8.64 um rows; lane ingress 500 ps with 20 ps minimum
06,trial G,hfc_top,flat timing,4.24,0,17.9,,,,,8.64 um rows; lane ingress 500 ps with 35 ps minimum
06,c5383f7,hfc_lane,sign-off,23.5,0,14.5,10,0,20812,46604,trial G built from committed files; OPEN with mutants
06,c5383f7,hfc_top,sign-off,37.1,0,17.2,868,0,101322,29544,trial G; flat timing +8.58 ps setup and +17.25 ps hold
10,attempt 1a,hfc_top,flat timing,-16.24,-48.61,17.70,7197,0,99771,,5.4 um bank strips; 58.32 um spine; 51.4%
10,attempt 1b,hfc_top,flat timing,-53.29,,17.44,8327,0,99771,,1a with the lane's derates in its views; 1342 hold buffers at the top
10,attempt 1c,hfc_top,flat timing,-61.38,,13.50,7729,0,99771,,1a with port buffers at the pins; 51.9%
10,attempt 2a,hfc_top,detailed route,,,,,2908,99771,,1a with the lane's ingress buffers kept; route did not close
10,attempt 2b,hfc_top,flat timing,1.96,0,7.04,,0,99383,,2a on the outline of 3a
10,attempt 3a,hfc_top,flat timing,1.60,0,17.14,4278,0,99383,29324,8.1 um bank strips and 1.08 um die margin; 62.64 um spine; 47.7%
10,attempt 3b,hfc_top,flat timing,9.02,0,14.08,3203,0,99383,30095,3a with port buffers at the pins; 48.3%; built
10,attempt 3b,hfc_lane,sign-off slack,28.6,0,12.7,,,20812,46738,--only slack clocks electrical placement goals
10,attempt 3b,hfc_top,sign-off slack,12.9,0,15.8,,,99383,30095,--only slack clocks electrical placement
07,d59711f,hfc_lane,synthesis,0,,,,,,44638,layout estimate of synthesis; 42258 cells from the frozen RTL with the same script
07,272c0b1,hfc_lane,synthesis,-71,,,,,,44144,layout estimate; in_flow to the ready flag -103.1 ps without wires (frozen -62.7)
07,29e5a83,hfc_lane,synthesis,-1,,,,,,45164,layout estimate; worst path into the ready flag -33.8 ps without wires (from rq_done)
08,a45b429,hfc_lane,sign-off timing,23.5,0,14.5,,,20812,46604,layout identical to c5383f7's; timing group only
08,a45b429,hfc_top,sign-off constraints and slack,20.0,0,13.8,,,101322,29135,scan chain 39 on reg_clk; 7 checks pass; top rebuilt with a slower tree
08,a45b429,hfc_top,flat timing,3.58,0,15.8,,,,,worst u_lane3 in_ready; skew 23.4 ps
09,a6bf582,hfc_lane,synthesis,-79.6,-9698.4,,,,,45164,timed without wires; ready flag -33.8 ps from rq_done; cell area 10095.1 um2
09,10c6fa5,hfc_lane,synthesis,-41.3,-6719.0,,,,,48128,timed without wires; ready flag -19.7 ps from in_bytes; cell area 10461.5 um2 with 512 flow marks
09,822ae78,hfc_top,bench,,,,,,,,ingress phases 1 to 5 at 0.9996 0.9954 0.9964 0.8872 0.9983 of line rate (a6bf582: 0.8712 0.6419 0.7028 0.6536 0.3331); phase 4 a listed miss
09,264800f,hfc_lane,synthesis,-108.4,-276.4,,,,,47552,timed without wires; ready flag -108.4 ps from rq_done on unchanged credit logic; cell area 10415.2 um2
09,264800f,hfc_top,bench,,,,,,,,ingress phase 4 at 0.9544 of line rate with the LF rule; latency phases 6 and 7 at 12 cycles
09,f13beda,hfc_lane,synthesis,-86.6,-254.6,,,,,47177,timed without wires; ready flag -84.7 ps from in_data (ea07da4 timed the same: -108.4 from rq_done); cell area 10404.4 um2
09,f13beda,hfc_lane,bench,,,,,,,,test=segments passes: flows in turn refuse 63 cycles over 63 boundaries (ea07da4: 67); ingress phase 4 at 0.9544 still a listed miss; latency 13
09,ea07da4,hfc_top,flat timing,-13.97,,10.33,,,,,flow budgets as signed off; in_data to u_lane1 ready flag
09,042d6e1,hfc_top,flat timing,5.41,0,9.03,,,,,ea07da4 RTL with the ingress aimed 30 ps (lane) and 20 ps (top) inside its budget
09,f9ddb33,hfc_top,flat timing,-17.56,,5.08,,,,,f13beda RTL; u_lane1 ready flag to in_ready[1]
09,a2632bf,hfc_top,flat timing,14.33,0,9.94,,,,,in_ready aimed 40 ps (lane) and 30 ps (top) inside its budget; skew 27.08 ps; lane utilization 56.4%
11,f9ddb33,hfc_lane,mutants,,,,,,,,25 of 30 caught (83.3%); control passes
11,f9ddb33,hfc_top,mutants,,,,,,,,25 of 30 caught (83.3%); control passes
12,cbe2d7d,hfc_lane,power,,,,,,,,virus 37.31 mW against 36.45 mW for the sustained workload; drop 0.526%
12,cbe2d7d,hfc_top,power,,,,,,,,virus 174.5 mW with the lanes at 37.31 mW; drop 1.319%
13,9b5d611,hfc_lane,IR ECO,37.9,0,13.8,,0,20812,53045,virus drop 0.482% before and 0.260% after; 137 clock buffers moved
13,9b5d611,hfc_top,IR ECO,22.7,,-4.6,,0,99383,29591,virus drop 1.348% before and 1.312% after; hold misses on five scan-in paths of bank 3
14,9b5d611,hfc_lane,sign-off,38.9,0,16.6,,0,20812,53045,SIGNOFF OPEN; mutants 25 of 30 and chunked upload goal open
14,9b5d611,hfc_top,sign-off,23.6,0,7.8,,0,99383,29591,SIGNOFF OPEN; mutants 25 of 30; chunked upload goal and levels open
14,9b5d611,hfc_top,flat timing,16.55,0,7.98,,,,,before the ECO; skew 29.37 ps; after the ECO setup +15.47 ps and hold -4.57 ps
11,15c6d72,hfc_lane,mutants,,,,,,,,27 of 30 caught (90.0%); control 16 of 20
11,15c6d72,hfc_top,mutants,,,,,,,,25 of 30 caught (83.3%); control 15 of 20
15,342d5eb with the top's tree kept,hfc_top,IR ECO,23.0,,-4.7,,,99383,29591,top ECO without clock buffer moves; hold misses at u_lane2's in_data pins by the lane's later clock
15,0d0222c,hfc_top,IR ECO,23.0,,6.0,,,99383,29603,12 hold cells and one flavour swap after the straps; slack frozen electrical clocks routing pass
16,9c3a7d6,hfc_lane,sign-off,38.9,0,16.6,,0,20812,53045,SIGNOFF OPEN; chunked upload goal open; mutants 27 of 30
16,9c3a7d6,hfc_lane,IR ECO,37.9,0,13.8,,0,20812,53045,SIGNOFF OPEN; virus drop 0.482% before and 0.260% after; 137 clock buffers moved
16,9c3a7d6,hfc_top,sign-off,23.6,0,7.8,,0,99383,29591,SIGNOFF OPEN; mutants 25 of 30; chunked upload goal and levels open
16,9c3a7d6,hfc_top,IR ECO,23.0,0,6.0,,0,99383,29603,SIGNOFF OPEN; virus drop 1.348% before and 1.312% after; 12 cells added and 1 resized
16,9c3a7d6,hfc_top,flat timing,16.55,0,7.98,,,,,before the ECO; skew 29.37 ps; after the ECO setup +19.51 ps, hold +12.95 ps and skew 39.88 ps
17,525b2cf,hfc_lane,sign-off,38.9,0,16.6,,0,20812,53045,SIGNOFF OPEN; chunked upload goal open; mutants 27 of 30
17,525b2cf,hfc_lane,IR ECO,37.9,0,13.8,,0,20812,53045,SIGNOFF OPEN; virus drop 0.482% before and 0.260% after; 137 clock buffers moved
17,525b2cf,hfc_top,sign-off,23.6,0,7.8,,0,99383,29591,SIGNOFF OPEN; mutants 26 of 30; chunked upload goal and levels open
17,525b2cf,hfc_top,IR ECO,23.0,0,6.0,,0,99383,29603,SIGNOFF OPEN; virus drop 1.348% before and 1.312% after; 12 cells added and 1 resized
17,525b2cf,hfc_top,flat timing,16.55,0,7.98,,,,,before the ECO; skew 29.37 ps; after the ECO setup +19.51 ps, hold +12.95 ps and skew 39.88 ps
18,8f38790,hfc_lane,sign-off slack,30.9,0,14.2,,,20812,,--only slack corners; backlog admission first layout
18,8f38790,hfc_top,flat timing,16.13,0,12.79,,,,,skew 29.4 ps
18,8209834,hfc_top,flat timing,25.28,0,16.63,,,99383,,skew 27.47 ps; lane 57.3% of core against 57% (check-layout miss)
18,counts at the port,hfc_top,flat timing,-66.58,,,,,99383,,in_data to the stored LF counts; lane 57.4%; dropped
18,wider lane 117.936 um,hfc_top,flat timing,-87.31,,,,,99745,,skew 50.46 ps; lane 57.02%; dropped
18,68e6580 with hold margin 12 ps,hfc_top,flat timing,20.50,0,11.42,,,99383,,lane hold buffers 1969 -> 1524; lane 54059 cells and 56.8% of core; skew 26.73 ps
19,7331f74,hfc_top_ireco,sign-off,22.36,0,11.05,,0,99383,29564,SIGNOFF FAIL: mutants 25 of 30 (bar 26); hfc_lane hfc_lane_ireco hfc_top PASS
19,3416f07,hfc_lane,sign-off,26.57,0,11.38,,0,20812,54059,SIGNOFF PASS
19,3416f07,hfc_lane_ireco,sign-off,24.70,0,6.91,,0,20812,54059,SIGNOFF PASS; 0.0509 mV/mW; 172 cells moved
19,3416f07,hfc_top,sign-off,22.54,0,15.55,,0,99383,29564,SIGNOFF PASS
19,3416f07,hfc_top_ireco,sign-off,22.36,0,11.05,,0,99383,29564,SIGNOFF PASS; 0.0465 mV/mW; no cell moved
19,3416f07,hfc_top,flat timing,23.80,0,11.32,,,99383,,skew 22.97 ps; after the ECO +13.87/+6.85 ps and 28.80 ps
20,8eea6f8 with the in-pass skip (uncommitted),hfc_lane,sign-off slack,22.11,0,9.33,,,20812,54376,loop decision; utilization 56.7%; SLVT 34.8%
20,013a164,hfc_top,sign-off slack,19.29,0,16.69,,,99383,29857,
20,013a164,hfc_lane,detailed route,,,,,,20812,57434,utilization 57.7% over 57%; 494 clock leaves of about 13 sinks
20,0fc974d,hfc_lane,detailed route,,,,,,20812,57620,utilization 57.8%
20,a43ddda with the start-only skip (uncommitted),hfc_lane,detailed route,,,,,,20812,55690,utilization 57.2%; leaves capped at 36 sinks
20,a2b0c25,hfc_lane,detailed route,,,,,,20812,54695,utilization 56.9%; SLVT 34.8%
20,a2b0c25,hfc_top,detailed route,,,,,,99383,29786,utilization 48.4%; chip SLVT 32.6%
20,a2b0c25,hfc_lane,sign-off slack,26.03,0,11.12,,,20812,54695,
20,99a08e5,hfc_lane,sign-off slack,13.05,0,10.74,,,20812,55165,utilization 56.8%; SLVT 32.8%
20,99a08e5,hfc_top,sign-off slack,24.11,0,14.88,,,99383,29602,utilization 47.9%; chip SLVT 30.8%
21,6e3a85f,hfc_lane,detailed route,,,,,,20812,54202,utilization 56.6%; SLVT 28.8%
21,6e3a85f,hfc_top,detailed route,,,,,,99383,29879,utilization 48.3%; chip SLVT 27.4%
21,abfeb0b,hfc_lane,sign-off,23.08,0,11.14,,0,20812,54202,SIGNOFF OPEN (goals)
21,abfeb0b,hfc_lane_ireco,sign-off,16.44,0,7.35,,0,20812,54202,SIGNOFF OPEN (goals); 0.0420 mV/mW; 217 cells moved
21,abfeb0b,hfc_top,sign-off,22.09,0,17.44,,0,99383,29879,SIGNOFF OPEN (goals; levels)
21,abfeb0b,hfc_top_ireco,sign-off,21.94,0,16.63,,0,99383,29879,SIGNOFF OPEN (goals; levels); 0.0466 mV/mW; no cell moved
22,c059046,hfc_lane,detailed route,,,,,,20812,56117,utilization 57.4%; SLVT 34.4%; over the 57% limit (bucket capped after the sum)
22,uncommitted RTL of 03:18,hfc_lane,detailed route,,,,,,20812,56317,utilization 57.7%; SLVT 34.6%; over the 57% limit (c059046 with the token margin taken from the sum before the cap)
22,40c98ba,hfc_lane,detailed route,18.10,0,10.33,,,20812,55281,utilization 56.9%; SLVT 31.0%; slack from signoff --only slack
22,40c98ba,hfc_top,detailed route,,,,,,99383,29848,utilization 48.3%; chip SLVT 29.1%
22,2255030,hfc_lane,sign-off,18.10,0,10.33,,0,20812,55281,SIGNOFF FAIL (mutants control 13 of 20; goals open)
22,2255030,hfc_lane_ireco,sign-off,15.97,0,7.82,,0,20812,55281,SIGNOFF FAIL (mutants control 13 of 20; goals open)
22,0e41cc0,hfc_lane,sign-off,18.10,0,10.33,,0,20812,55281,SIGNOFF OPEN (goals)
22,0e41cc0,hfc_lane_ireco,sign-off,15.97,0,7.82,,0,20812,55281,SIGNOFF OPEN (goals); 0.0511 mV/mW; 154 cells moved
22,0e41cc0,hfc_top,sign-off,25.30,0,15.57,,0,99383,29848,SIGNOFF OPEN (goals; levels)
22,0e41cc0,hfc_top_ireco,sign-off,25.02,0,7.61,,0,99383,29848,SIGNOFF OPEN (goals; levels); 0.0466 mV/mW; no cell moved or added; 3 resized
24,c86f040 with 24_context_line_ends.diff,hfc_lane,final (make lane; slack after the clock tree),-2.9,,12.0,,0,20812,57107,context read at the closed port (runs/patches/24_context_line_ends.diff); 58.2% of the core and 34.7% SLVT; check-layout fails utilization; not signed off
26,fd0d1ef,hfc_lane,final (make lane),,,,,,20812,55281,"the layout of runs/22 again: 56.9% of the core, 7,231.7 um2 of cells"
26,8035c03,hfc_lane,final (make lane),,,,,,20812,55171,"57.0% of the core (7,253.0 um2 of cells), over the layout check's 57%; SLVT 30.5%"
26,8035c03 with 26_flush_clears_start.diff,hfc_lane,final (make lane),,,,,,20812,55446,"57.3% of the core, SLVT 34.2%; not kept"
26,8035c03 with 26_flush_own_reset.diff,hfc_lane,final (make lane),,,,,,20812,58497,"58.1% of the core, SLVT 33.8%; not kept"
26,f7724c2,hfc_lane,detailed route,16.29,0,9.52,,0,20889,55219,"outline 117.936 x 177.12 um; 56.9% of the core; SLVT 32.3%; slack from the sign-off"
26,f7724c2,hfc_top,detailed route,21.14,0,11.97,,0,99745,29794,"48.1% of the spine; chip SLVT 30.5%; slack from the sign-off"
26,f7724c2,hfc_lane,sign-off,16.29,0,9.52,,0,20889,55219,SIGNOFF OPEN (goals)
26,f7724c2,hfc_lane_virus,sign-off,,,,,,20889,55219,"SIGNOFF FAIL (ir: VDD 0.812% against 0.8% before the IR ECO); power, ir and lvs only (make signoff-lane-virus and signoff-lane-ireco-before)"
26,f7724c2,hfc_lane_ireco,sign-off,15.03,0,8.85,,0,20889,55219,"SIGNOFF FAIL (goals: 206 cells moved against 187, the target of the layout of 40c98ba); 0.0350 mV/mW"
26,f7724c2,hfc_top,sign-off,21.14,0,11.97,,0,99745,29794,SIGNOFF OPEN (goals; levels)
26,f7724c2,hfc_top_ireco,sign-off,,,,,,99745,29794,"stopped after its gatesim check to free the cores for the run on acd6915, which supersedes it"
26,acd6915,hfc_lane_ireco,sign-off,,,,,,20889,55219,"-j 4 beside three other sign-off runs: rtl check reported 354 of 6474 registers (u_aligner.entry) as differing; stopped during its mutants"
26,acd6915,hfc_lane_ireco,sign-off,15.03,0,8.85,,0,20889,55219,SIGNOFF OPEN (goals); 0.0350 mV/mW; 206 cells moved
26,acd6915,hfc_top_ireco,sign-off,19.25,0,11.88,,0,99745,29794,"SIGNOFF FAIL (levels: read the lane's failed ECO report at its start; goals open); 0.0459 mV/mW; no cell moved, added or resized"
26,acd6915,hfc_top_ireco,sign-off,19.25,0,11.88,,0,99745,29794,"SIGNOFF OPEN (goals; levels), run again with the lane's ECO run on acd6915 in build/signoff (-j 12); 0.0459 mV/mW; no cell moved, added or resized"
