run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-synth-1,2026-12-20,b57b266,ssm_tile,synthesis,-,-,-,-,-,39867,6786.7,first synthesis; 13868 registers; SLVT 0.4%
top-synth-1,2026-12-20,73b79fc,ssm_engine,synthesis,-,-,-,-,-,103511,34553.5,tiles as black boxes; 25913 registers; 3 times the planned size
tile-place-1,2026-12-20,b57b266,ssm_tile,placement,-164.8,-5216,11.7,-,-,39867,8067,six-stage exponential misses in stage 5
tile-place-2,2026-12-20,3cf6887,ssm_tile,placement,-31.0,-211,13.4,-,-,40565,6925.3,eight-stage exponential; loops 42 to 121 ps
top-gp-1,2026-12-20,73b79fc,ssm_engine,global placement,-210,-,-,0.098,-,103035,-,stand-in tile views without arcs; global route 280 overflowed edges
tile-route-1,2026-12-20,ee2c2da,ssm_tile,final (GDS),21.5,0,8.2,0,0,51813,8856,sign-off slack +27.8/+8.3 ps; IR 0.30%; drc and lvs pass
top-synth-2,2026-12-20,36ce86b,ssm_engine,synthesis,-,-,-,-,-,77895,30796.8,after buffer cuts and read-ahead; 18944 registers
top-place-16,2026-12-20,97dd823,ssm_engine,placement,-264.7,-15714,28.9,2884,-,102369,-,routed tile views; scan-in port paths worst; running sum -196.9 ps
tile-signoff-1,2026-12-20,7580b23,ssm_tile,sign-off,27.8,0,8.3,0,0,51813,8856.1,SIGNOFF PASS; IR and power from the workload; figures recorded in runs/signoff.csv
top-place-2-8,2026-12-20,ea20d7a,ssm_engine,placement,-158.4,-5390,-,1702,-,78137,30850,scan-in exception; running sum and selects registered; scan multiplier stage 1 worst
top-place-3,2026-12-20,45638fa,ssm_engine,placement,18.5,0,25.9,-,-,-,-,run r3; band kept for wires; repair of every reachable end; after the tree +16.0 / +12.6 ps
top-route-1,2026-12-20,d5d40d9,ssm_engine,final (GDS),-,-,-,2301,662,130420,-,same placement as top-place-3; router markers left at the south-east trunk fence; extraction refused 145 shorts
top-route-2,2026-12-21,15d53a6,ssm_engine,final (GDS),2.0,0,9.2,47,0,137564,-,sign-off slack (setup SS, hold FF); run r8; 40 um band and SRAM seams; ECO of two rounds with 30 ps in hand; placed -5.6 ps
flat-1,2026-12-21,ab1a8fe,ssm_engine,flat timing,-49.5,-,8.2,-,-,-,-,output ports against the mean arrival of all registers; between registers +1.6 ps; hold SS +18.0; loops +74.2 ps worst
top-signoff-1,2026-12-21,15d53a6,ssm_engine,sign-off,2.0,0,9.2,-,-,137564,-,stopped on 4 cores after 26 of 628 DRC windows (no judged marker in them) and in the constraint audit; 20 checks pass; size open
top-signoff-2,2026-12-21,8331e31,ssm_engine,sign-off,2.0,0,9.2,-,0,137545,19188.8,whole run of the top-route-2 layout in 2 h 10 min; every design check passes but size (open) and levels (tile run predates RTL changes); 7 stale pending rows failed; IR 1.47%
tile-signoff-2,2026-12-21,3340716,ssm_tile,sign-off,27.8,0,8.3,0,0,51813,8856.1,SIGNOFF PASS again on the frozen RTL; same GDS as tile-signoff-1; power 16.698 mW
clean-signoff-1,2026-12-21,e6b5ace,both,make signoff,2.0,0,9.2,-,0,137545,-,clean clone: builds byte for byte as signed off (32 min); tile SIGNOFF PASS; top SIGNOFF OPEN (size); own checks pass but flat timing at SS (-49.5 ps at ports)
clean-signoff-2,2026-12-21,75b2321,both,make signoff,2.0,0,9.2,-,0,137545,-,one call from an empty build folder in a clean clone (163 min); builds byte for byte as signed off; tile SIGNOFF PASS; top SIGNOFF OPEN (size); own checks pass but flat timing at SS (-49.5 ps at ports)
mutants-seed2-1,2026-12-21,6b91246,ssm_tile,mutants,-,-,-,-,-,-,-,second draw (--seed 2) of the tile: 27 of 30 and 16 of 20 with the bench run decay_edges (24 of 30 before it); default draw 30 of 30 and 20 of 20
mutants-seed2-2,2026-12-21,8ab08d4,ssm_engine,mutants,-,-,-,-,-,-,-,second draw (--seed 2) of the engine: 29 of 30 and 18 of 20 with the fourth command of decay_edges (27 of 30 before it); default draw 28 of 30 and 16 of 20
flat-2,2026-12-21,855df5c,ssm_engine,flat timing,-49.5,-7553,8.2,-,-,-,-,451 output ports miss against a port reference in tile 4 (15.0 ps reconvergence credit); with the top's sign-off reference they pass (+1.6 ps worst overall); means of top and tile registers 4 ps apart; loops +74.2 ps worst
clean-signoff-3,2026-12-21,1a3db73,both,make signoff,2.0,0,9.2,-,0,137545,-,one call from an empty build folder with the decay_edges bench (167 min); tile SIGNOFF PASS; top SIGNOFF OPEN (size); record checks pass; own checks pass but flat timing at SS (-49.5 ps at ports)
drc-draws-1,2026-12-21,1a3db73,both,drc draws,-,-,-,-,0,-,-,tile seeds 2-4 and top seed 2 pass; tile's four draws cover 105 of 144 windows; top's window count fails (shapes too far apart to place)
size-1,2026-12-21,1a3db73,ssm_engine,size,-,-,-,-,-,78187,-,size check alone under the limit of 156000 planned cells (234000 allowed): pass; pending row removed
views-check-1,2026-12-21,493c387,both,view check,-,-,-,-,-,-,-,views of both levels against the flat engine at SS and FF: largest difference 32.3 ps at the engine's ports (margin 40) and 97.1 ps at the tiles' pins (margin 120); a fast view written with the slow libraries loaded fails by 522 ps; make handoff packs 29 files
exp-stage-1,2026-12-21,6d179c8,ssm_engine,clock tree,2.0,0,10.0,-,-,78792,30952.9,exponential +105.0 ps after the tree (+76.1 at placement density 0.60; was -33.1); 200 ps in hand in synthesis and 75 ps in repair on it; eleven-stage form reverted; hold +18.5 SS; tile netlist unchanged
top-gating-1,2026-12-21,c15921e,ssm_engine,synthesis,-,-,-,-,-,52159,28653.6,storage of the top's units behind 179 clock gates (78187 cells before at 489b7c1); 19331 registers; port traces of all seven bench runs unchanged on RTL and synthesized netlist
ports-1-check,2026-12-21,1a2bf83,ssm_engine,flat ports without credit,-64.5,-,26.0,-,-,-,-,new session of the flat check on the layouts of clean-signoff-3: fails at SS as it must (543 ports below zero; -49.5 ps with the credit); hold FF figure is the ports' worst
ports-1-grt,2026-12-21,6ee79ad,ssm_engine,global route,-11.6,-85,10.1,38,-,-,-,port strips and scan tails; SDC read again before global route; top alone with tile views; ports without credit at SS: worst -5.6 ps (m_axi_rvalid); writer region tried and dropped (overflow 261130)
ports-1,2026-12-21,d207d7d,ssm_engine,final and flat timing,27.4,0,8.2,-,0,-,138577,flat SS setup and FF hold; ports without credit pass at SS (worst +30.9 ps m_axi_w) and FF; port hold without credit at FF -3.2 ps (outputs) and +12.0 ps (inputs); sign-off slack setup +32.3 ps hold +10.1 ps; port skew 20.9 ps at SS (42.8 before); clock skew 61.8 ps (72.7)
holdfix-1,2026-12-21,60f5332,ssm_engine,flat timing,-33.3,-,8.2,-,-,-,-,trial: input hold repaired 30 ps early in layout; flat FF hold passes (+18.8 ps at inputs) but flat SS setup without credit fails at 4 outputs (reset synchronizer to m_axis_cpl_tvalid); not adopted
clean-signoff-4,2026-12-21,60f5332,both,make signoff,51.8,0,9.6,-,0,111141,16084.3,one call from an empty build folder in a clean clone (132 min) with --record; tile SIGNOFF PASS; top SIGNOFF PASS; own checks pass but flat timing at FF (hold -13.4 ps at 4 inputs against a tile reference)
holdfix-2,2026-12-21,3652774,ssm_engine,timing ECO,37.8,0,9.6,-,-,-,-,input hold repaired 25 ps early in the ECO alone on the routed database of clean-signoff-4: flat hold at FF +5.3 ps (was -13.4); flat check passes at SS and FF; top slack check passes; no whole sign-off yet
mutants-seed2-3,2026-12-21,834d529,ssm_engine,mutants,-,-,-,-,-,-,-,second draw (--seed 2) of the engine on the RTL with the top's clock gates: 29 of 30 and 18 of 20; survivors 2, 90 and 97 (99 of the draw before the gates)
release-1.0,2026-12-22,834d529,both,make signoff; make handoff; make release,37.8,0,9.6,-,0,111159,16081.0,one call of make signoff from an empty build folder in a clean clone (159 min) with --record; tile SIGNOFF PASS; top SIGNOFF PASS; every own check passes (flat hold at FF +5.3 ps); hand-off package of 29 files; release bars: SIGNOFF PASS at both levels (29 and 31 checks)
eco-1.1,2026-12-22,ca1134b,ssm_engine_eco,port reset ECO and partial sign-off,38.9,0,9.6,-,-,-,-,second ECO layout: whole sign-off FAIL (29 passed; equiv and rtl on a shared output gate); third layout: equiv rtl frozen slack PASS; own checks hand-off and release run not yet run; the figures of ssm_engine_eco in signoff.csv are the second layout's
release-1.1,2026-12-22,0ff5662,both,make signoff; make run-sums; make handoff; make release,38.9,0,9.6,-,0,111248,16093.3,one call of make signoff from an empty build folder in a clean clone (193 min) with --record: tile SIGNOFF PASS (28); 1.1 engine SIGNOFF PASS (31); every own check passes (handshake outputs +229.0 ps at SS without credit; flat hold at FF +6.9 ps); hand-off package of 30 files; release bars: SIGNOFF PASS at the tile (29 checks) and the 1.1 engine (32 checks)
release-1.2,2026-12-23,ade8145,both,layout; tile and engine sign-off; own checks,37.9,0,9.4,-,0,118741,16870.8,new engine layout from the RTL with the port reset change and both mends; tile SIGNOFF PASS (28); engine SIGNOFF FAIL (29 passed; electrical: rst_n port buffer); own checks pass but the port session without credit at FF (-4.9 ps hold at 21 outputs); SLVT 12.4% of logic cells
release-1.2c,2026-12-23,6f1fbc5,ssm_engine,timing ECO stage with the rst_n buffer and 30 ps output hold margin; partial sign-off and own checks,31.6,0,9.4,-,-,118875,-,signoff --only lock rebuilt parasitics electrical slack: all pass; every own check passes (ports without credit at FF +2.3 ps); no whole sign-off; release-1.2b (15 ps margin) left 7 outputs at up to -1.9 ps
signoff-1.2c,2026-12-23,19902fc,both,make signoff,31.6,0,9.4,-,0,118875,16879.2,one call of make signoff from an empty build folder in a clean clone (131 min) with --record; tile SIGNOFF PASS (28); engine SIGNOFF PASS (30); every own check passes (ports without credit at FF +2.3 ps; flat hold at FF +8.2 ps); build lost with the machine before the hand-off
release-1.2-final,2026-12-23,a0e04dc,both,make signoff; make run-sums; make handoff; make release,31.6,0,9.4,-,0,118875,16879.2,one call of make signoff from an empty build folder in a clean clone (166 min) with --record: tile SIGNOFF PASS (28); engine SIGNOFF PASS (30); every own check passes; same final files as signoff-1.2c; hand-off package of 30 files; views check 28.1 / 112.3 ps; release bars: SIGNOFF PASS at the tile (29 checks) and the engine (31 checks)
