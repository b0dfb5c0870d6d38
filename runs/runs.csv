run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
r01,2026-12-24,44fb1df,place,,,,,,,,scratch netlist with the 16 macros; polygon floorplan and grid checked; global-route layer adjustments inflated placement by 37.5% and were moved out of it
r02,2026-12-24,1bbce3a+,place,-2.46,,,,,943586,70146,first full-size RTL from the working tree; area and cells of the synthesized netlist without buffers
r03,2026-12-24,1bbce3a+,repair,-3.03,-1385,-0.83,,,1148100,91205,RTL of 05:04; place gave -4.32 ns and -1220 ns; repair over all endpoints stalled at -3.03 ns and was stopped after 1260 passes; area and cells of the placement
r04,2026-12-24,1bbce3a+,global route,-4.05,-1322,,28522,,,,global route of the r03 placement with 3 congestion iterations; history and group S buses cross group S over the macros
r05,2026-12-24,a4651f8,repair,-3.15,-777,-0.83,,,1153053,91262,committed RTL with the first floorplan; place gave -5.60 ns and -1107 ns; repair stalled and was stopped after 788 passes; area and cells of the placement
r05b,2026-12-24,a4651f8,synth,,,,,,825639,51345,ABC speed script in place of the area script; area and cells of the synthesized netlist without buffers; 18% fewer cells
r06,2026-12-24,a4651f8,repair,-1.93,-397,-0.83,15106,,1119967,88848,second floorplan: group S and H2 and H3 on the notch edge with a corridor east of group S; place gave -2.36 ns and -661 ns; overflow from global route with 3 congestion iterations; repair stalled and was stopped after 880 passes; area and cells of the placement
r07,2026-12-24,a4651f8+,repair,-0.026,-0.026,-0.83,13510,,1086682,82587,RTL working tree of 06:10 with registered partial sums in the multipliers; second floorplan; place gave -0.751 ns and -146 ns; repair on the worst tenth of the endpoints left one; overflow from global route with 3 congestion iterations; hold with ideal clocks
r08,2026-12-24,f740087+,repair,0.035,0.000,-0.83,8181,,1079969,81785,RTL working tree of 06:55; history and vector channels widened to 100 um; place gave -0.360 ns and -44.6 ns; overflow from global route with 15 congestion iterations (r07 with the same setting: 5340); WNS with global-route parasitics -4.84 ns; hold with ideal clocks
r09,2026-12-24,1e4f81d,repair,0.000,0.000,-0.732,,,,87278,CI flow of the final RTL in a fresh clone; place gave -0.747 ns and -34.4 ns; revision B nets 3.11 and 2.34 ns of slack with placement parasitics; scan enable unbuffered
r10a,2026-12-24,080cf50+,global route,,,,38500,,,,first arrangement through scan spares and tree; adjustments 0.65/0.5/0.15/0.15; 33089 of the overflow on zero-capacity gcells; 18885 in group S's band
r10b,2026-12-24,fc9b132,global route,-8.42,-2152,-2.43,27698,,,,flow of fc9b132 with H2 and H3 still on the notch edge and the former adjustments 0.65/0.5/0.15/0.15; group S in two columns with a corridor; WNS -0.183 ns after the tree; overflow from the congestion report (router's total 35391)
r10c,2026-12-24,fc9b132,global route,,,,15253,,,,"r10b with the adjustments of fc9b132 (0.4/0.3/0.1/0.1), on 4 threads; 13654 of the overflow on zero-capacity gcells; 4003 in the notch"
r10d,2026-12-24,fc9b132,global route,-9.27,-2018,-1.73,5057,,,,H2 and H3 on the east edge; WNS -0.053 ns and hold +0.028 ns after the tree; 4527 of the overflow on zero-capacity gcells; none in the notch; repair on global-route parasitics stopped after 13 minutes without progress
r11,2026-12-24,196cbc3,detailed route,-9.27,-2018,-1.73,5057,16667,,,first pass to detailed routing; tree and repair -0.053 ns setup and +0.028 ns hold; timing figures on global-route parasitics; markers after round 1 of 16 on 12 threads; 539 antenna nets unrepaired; route still running when recorded
r11b,2026-12-24,196cbc3,detailed route,-9.27,-2018,-1.73,5057,1734,,,detailed route of r11 stopped after round 9 of 16 (rounds 9 and 10 took 21 and over 30 minutes); 1462 of the markers are Metal4 shorts over the banks; timing figures on global-route parasitics
r12a,2026-12-24,7e646ab,global route,-2.42,-1415,-1.19,0,,,,banks back to back with corridors at every row end (floorplan of 7e646ab) on 3 threads without repair on global routing; after the tree -0.145 ns setup (TNS -3.23) and +0.049 ns hold; largest net 0.25 pF; placement to global route 53 minutes
r12b,2026-12-24,7e646ab+,global route,-6.24,-805,-2.54,62,,,,"r12a with group W in one row along the north edge (a trial copy of the floorplan, not committed); the overflow sits in a new face-to-face band between W0 and group W"
r12c,2026-12-24,24200c5+,global route,-1.13,-39.2,-1.19,0,,,,r12a's tree with electrical and setup repair on global-route parasitics (403 buffers in 311 nets; 117 buffers and 334 resized in setup repair) and no hold repair; a first try that also repaired hold ran 620 rounds in 25 minutes (hold TNS -216 -> -89) and then overflowed the incremental route by 20 (GRT-0232)
r12e,2026-12-25,0585028,final,-5.41,-2457,-1.60,0,2,,,r12's routed database through the ECO stage with extraction in its own session and the final stage again; signoff --only routing: only the Metal4/Via4 short of net18050 to VSS at bank A3 (the min-area failures of the whole run are gone); timing from the ECO stage's extraction
r13,2026-12-25,5e43009,global route,-2.88,-1495,-0.74,6,,,,"scan chains within clock-gate domains (36 crossings) and a buf_16 at the vector and weight clock gates before the SRAM taps; on r12's placement, 4 threads, no repair on global routing; hold endpoints 1751 -> 801; overflow 6 at the V/W mouths; scan flush and crossings pass"
r12,2026-12-24,24200c5,sign-off,-6.52,,-1.80,0,2,,,"first pass to GDS and a whole signoff run in both modes (floorplan of 7e646ab; flow without repair on global routing and without diodes; 8 threads); detailed route 53 minutes to 2 markers (one short to VSS at bank A3); fails: antenna 520 nets, electrical, slack (shift hold -2.24), clocks, sdc (scan port budget in func), routing and DRC (82188 min-area from the ECO's extraction, 6 width, 15 spacing), LVS short; verdict SIGNOFF FAIL, 21 checks passed"
r12g,2026-12-25,55f72f8,global route,,,,0,,,,Metal5 blockages behind the strap nearest each long bank edge (32) on r12's scan and tree databases; 4 threads; no clock split and no repair; enclosed Metal5 tracks in edge gcells 67 -> 0; Metal5 resource 813913 -> 813671; net18050 routed above A3; whole detailed route not run
r14a,2026-12-25,200114e,global route,-2.99,-835,-0.66,11,,,,"spare resets tied off, chains ending on ungated flops, clock mux tapped 2.58 ns (target 2.66) on r12's repaired placement, 8 threads; after the tree -0.075 ns and +0.046 ns; three rounds of clock-net splits (66, 41, 34 buffers) then EST-0104 in repair_design"
r14b,2026-12-25,2d18ef6,global route,-2.99,-835,-0.66,11,,,,r14a with one round of splits inside the repair's incremental route; EST-0104 again at the first repair_design
r14c,2026-12-25,b3404a1,global route,-2.42,-907,-0.68,8,,,,"r14b's tree with the Metal5 blockages at the bank edges (32) and the clock splits after the repair; 8 threads; repair_design on global-route parasitics ran 70 minutes in its first pass and stopped with GRT-0232, because the incremental route refused the overflow left by global route"
r14d,2026-12-25,61b0ee6,ECO,-5.37,-2369,-0.73,8,2674,,,"r14c's tree with no repair on global routing; 66 clock buffers split; diodes 547 -> 0 on global route; detailed route 79 minutes on 6 threads to 0 markers; ECO on extracted parasitics: 88 buffers for slew and capacitance, 609 resized for setup, 5374 hold buffers, 13292 wires removed; the reroute stood at 2674 markers (1974 Metal4 shorts) after six rounds and was stopped; timing figures from the ECO's extraction before repair"
r14e,2026-12-25,5d5a6ab,sign-off,-6.47,-3899,-0.79,8,0,,,"r14d's clean route without the ECO's repair (ECO_REPAIR=0), final stage and GDS on 3 threads; routing, LVS and crossings pass (the shift reset entry removed, a02d48c); revision B by the metal-only ECO from 12 spares, routed clean, base-layer XOR empty; timing, electrical and antenna figures from revision B's whole run on the same wiring"
r15a,2026-12-25,a5edb36,global route repair,-1.16,,-0.81,8,,,,r14e's tree and global route; wire RC fitted to sign-off extraction (flow/layer_rc.tcl): global route reads -6.05 ns (setRC -2.42); electrical repair 1016 buffers in 3 minutes to -3.67 ns; setup repair then held at -1.164 ns on u_error.xi_result_q[52] for 1390 iterations with the 8 overflows; stopped after 16 minutes
r15b,2026-12-25,a5edb36 with the adjustments of 364e7d3,global route repair,-1.11,-80,-0.16,0,,,,r14e's tree; Metal3 and Metal5 adjustments 0.25 and 0.05: global route clean in 5 minutes with 9.47 m of wire; fitted RC -5.32/-0.57 ns; repair 51 minutes (939 buffers electrical; 882 resized and 406 buffers setup; 64 hold buffers); detailed route started on 5 threads as a spare
r15c,2026-12-25,dc56fed,global route repair,-0.52,-56,-0.21,0,,,,"chains start on the ungated flop nearest scan_in; tree built on the fitted RC (after the tree -0.22/+0.05 ns, flops 3.03 to 3.79 ns from 1st to 99th percentile); global route clean, fitted RC -5.84/-0.61 ns after 55 clock splits; repair 41 minutes; nine SCE pins over the slew limit under case analysis"
r15d,2026-12-25,8108d36,global route,-6.67,-5161,-2.82,24,,,,"r15c with 134 clock-gate clones cut at the median of each part: after the tree -0.14/+0.03 ns and flops 2.57 to 3.22 ns; the vector and weight parts straddle their bank pairs, global route overflows by 24 and u_vec1 is clocked 1.55 ns after its write-data flops; stopped, and the flow keeps one gate an enable"
r15c-route,2026-12-25,dc56fed,detailed route,,,,0,7448,,,r15c's repaired database; diodes on global route 484 nets to 0; detailed route on 8 threads: markers 85456 40945 39547 10142 8059 7448 after iterations 0 to 5 (r14d: 49116 19759 18391 913 122 46); stopped after three hours; the adjustments that gave the clean global route leave the detailed router too little room
r15e,2026-12-25,60f2d45 (branch run-r15e),final,-3.80,-149,-0.43,80,0,,,r15c's repaired database routed globally again with 0.3 and 0.1 for the detailed router's guides: 80 overflows and -4.26 ns on global route (a nand2_1 of the matrix read path drives 566 fF); detailed route on 12 threads clean in about an hour (51014 19278 18180 415 17 4 4 0); 15 antenna nets then two rounds of diodes and rerouting to 0; ECO_REPAIR=0; timing figures from the ECO stage's own extraction at sign-off's corner scales; final stage and GDS; whole sign-off run started
r15f,2026-12-25,146a9a3,global route repair,-1.34,-102,-0.10,,,,,flow of 146a9a3 from r15c's tree: global route with 0.3 and 0.1 and the repair stage on it with congestion allowed; setup -1.07 ns after the first setup pass and -1.34/-0.10 ns after hold repair; the second setup pass had not ended when the pass ended
r15g,2026-12-25,779c537 (branch run-r15g),final,-6.42,-513,-1.57,,0,,,r15e's routed database with the ECO's repair (ECO_REPAIR=1): 88 clock buffers for 113 slow clock pins; 103 electrical buffers; 260 cells sized for setup; 1604 hold buffers; 6017 nets rerouted clean in 14 minutes and 36 antenna nets to 0 in three rounds; worse than before the repair because new nets crossing the bank pairs were drawn round their ends (up to 1 pF); sign-off stopped after timing: setup -6.42 ns at 769 endpoints; hold -1.57 ns; 152 slew and 55 capacitance pins; clock-pin slew 269 ps at 5 pins (r15e 82)
r15h,2026-12-25,dbe82cd (branch run-r15h),sign-off,-3.80,-149,-0.43,80,0,1556880,,"r15e's routed database through main's flow with ECO_REPAIR=0 (stamps of every stage to the route matched; ECO and final redone); revision A SIGNOFF OPEN with 26 passed and slack clocks electrical open; DRC LVS routing antenna pass; revision B (second run on 6fcd125) SIGNOFF OPEN with 27 passed and the same three open, within 20 ps of A; own checks: clock budgets fail (insertion 5.01 skew 1.94 slew 1.19 ns at slow) and the rest pass; views of revision A written and read back"
r16-release,2026-12-26,9fad3c8,release bars,-3.80,-149,-0.43,80,0,1556880,,signoff run --release on r15h's final databases of both revisions (-j 4 and -j 3 side by side): revision A SIGNOFF FAIL with 27 passed and revision B SIGNOFF FAIL with 28 passed; failed slack clocks electrical in both (pending rows count as failed under the release bars); DRC LVS routing antenna IR equiv gatesim mutants coverage pass; revision B frozen 11 of 11; no make signoff from a clean checkout
r16a,2026-12-26,9a6a3c3 (branch run-r16a),global route repair,-0.852,-65,-0.403,81,,,,r15h's global route: 96 buffers beside 124 slow clock pins before any repair; the repair of r15e; the fresh global route for the detailed router with -critical_nets_percentage 10 read -4.784 ns (r15e -4.26 without it); electrical repair on it -1.938 ns; setup repair at every endpoint on it -0.852 ns TNS -65 after about two hours; hold repair at 0.10 ns and a second setup pass were still running at the time of this record
r16b,2026-12-26,7b850cd (branch run-r16b),global route repair,-0.655,-51,-0.604,,,,,r16a's flow on a tree with a buffer every 200 um: latest clock pin 3.317 ns at the tree stage (r15h 3.800); first global route -5.605 ns hold -0.312 ns; fresh route for the detailed router -2.692 ns; electrical repair on it -1.046 ns; setup at every endpoint -0.655 ns TNS -51; hold and second setup pass still running at the time of this record
r16c,2026-12-26,9e0bbd1 (branch run-r16c),global route repair,-1.433,-162,-0.604,,,,,r16b's tree and global route with a lighter repair on the detailed router's guides (electrical and one setup pass over the worst tenth): -1.046 ns after the electrical repair and -0.655 ns during the setup pass; -1.433 ns hold -0.604 ns TNS -162 after the closing legalization and incremental global route; detailed route started at 04:34 on eight threads
r16c-route,2026-12-26,9e0bbd1 (branch run-r16c),final,-0.624,-72.1,-0.579,,0,,,"r16c's repair database routed again after a session stop (8 threads, 90 minutes with three antenna rounds; markers 48454 19214 17523 589 4 0); ECO stage without repair; signoff run --only slack,clocks,electrical -j 4 on its final database: setup -0.624 ns at 325 endpoints, hold -0.579/-0.588/-0.553 ns at slow/typical/fast, 12 slew and 3 capacitance pins at slow (eleven scan-enable pins), clock-pin slew 262 ps at 6 pins, port-register skew 0.539 ns at 11 registers, 3 tree buffers over the fanout limit"
r17e,2026-12-26,77ac17c (branch run-r17),ECO,-1.144,-25.5,-0.141,,0,,,"first draft of the ECO's local repair on r15h's routed database (6 threads, 79 minutes): 279 cells sized and 192 pin swaps for setup, 324 hold delay cells beside the capturing pins (13 endpoints left, output ports skipped), electrical step read nothing; 1285 wires rerouted, markers 8992 1529 1348 63 41 41 0, antenna rounds to 0; wire 8144 mm (r15h 8151); stage extraction -1.144/-0.141 ns against r15h's -3.802/-0.427"
r17,2026-12-26,4681a01,sign-off,-0.385,-24.4,-0.227,,0,,,"r16c's stages through the detailed route with main's ECO stage (local repair, ECO_REPAIR=2; 7 threads, 51 minutes): 7 drivers sized and 6 buffered for the electrical limits, 110 cells sized and 94 pin swaps for setup, 1072 hold delay cells, 5 slow stages buffered; 4430 wires rerouted, markers 10845 2094 1875 18 5 5 0; extraction -0.385/-0.008 ns; whole sign-off of both revisions (-j 6 each, --record); hold column is shift at fast, func hold -0.008 ns"
r19,2026-12-26,0289cdc (branch run-r19),partial sign-off,-0.334,-18.6,-0.032,,0,,,"second pass of the ECO's local repair on r17's ECO database (copied as 5_route.odb; 3 threads, 66 minutes) with shift-mode hold endpoints, buf_1 only at macro pins, electrical repair after the hold cells and buffers at slow clock pins: 10 clock buffers for 14 pins, 21 cells sized up for the electrical limits, 36 for setup, 108 hold cells; 1440 wires rerouted, markers 4163 438 365 5 3 3 0; signoff run --only slack,clocks,electrical,antenna,routing -j 4: setup -0.334 ns at 126 endpoints, hold -0.032 ns in func and shift, 4 slew and 1 capacitance pins, 3 tree buffers over the fanout limit, clock-pin slew passes, port-register skew 0.542 ns; antenna and routing pass"
r18,2026-12-26,1f34f60 (branch run-r17),ECO,-0.003,-0.005,0.01,,,,,"second pass of r17's ECO script on r17's ECO database (3 threads); session estimate after the repair -0.003/+0.010 ns with 1110 wires to reroute; stopped by hand in its detailed route for r19, which adds the fixes that r17's sign-off called for; no routed figures"
r20,2026-12-26,42b9b62 (branch run-r20),partial sign-off,-0.135,-0.589,-0.131,,0,,,"r16c's routed database through an ECO with useful skew (8 threads, 47 minutes): 3 clock drivers cloned, 12 slow clock pins buffered, 19 gated branches delayed by 0.1 to 0.69 ns and 109 registers in 81 groups behind clock delay buffers, 1407 hold cells; session -0.039 ns, extracted -0.135/-0.131 ns; signoff run -j 5 stopped by hand in its DRC after 20 checks: setup -0.135 ns at 18 endpoints, hold -0.131 ns at core_rdata_q[29], 23 slew pins behind hold cells placed at the banks' centres, fanout passing"
r21,2026-12-26,ce3a031 (branch run-r21),ECO,,,,,,,,r20 with each clock delay held to what the hold repair at the delayed registers' inputs can absorb; session estimate +0.001/+0.003 ns before the reroute; stopped by hand in its detailed route for r22
r22,2026-12-26,3c769e9,sign-off,-0.297,-1.13,-0.027,,0,1552927,104025,"r21 with hold cells and electrical buffers of bank pins beside the pin (6 threads, 68 minutes): 17 gated branches and 164 registers delayed, 1320 hold cells, 7262 nets touched, markers 12728 2500 2185 36 0, antenna rounds 11 1 0; extracted -0.297/-0.027 ns; revision A signoff run -j 5 --record: SIGNOFF OPEN with 26 passed (slack, clocks, electrical open); setup -0.297 ns at 25 endpoints, hold -0.027 ns at fast, 5 slew and 1 capacitance pins, clock-pin slew 171.7 ps at 2 pins, port-register skew 0.477 ns passing, fanout passing, DRC LVS routing antenna IR pass"
r23,2026-12-26,3e4437d (branch run-r23),partial sign-off,-0.059,-0.182,-0.109,,0,,,"r22 with late port registers moved up a tree level (29 of 467) and slow stages within 0.1 ns of a miss buffered (69); session -0.231 ns, extracted -0.059/-0.109 ns; antenna rounds 19 2 1 1; signoff run --only slack,clocks,electrical,antenna,routing -j 3: setup -0.059 ns at 8 endpoints, hold -0.109 ns at 36 endpoints at fast, 1 slew and 1 capacitance pin, antenna FAIL on one net"
r22-revb,2026-12-26,3c769e9,sign-off,-0.297,-1.55,-0.028,,0,,,"revision B on r22's final database (make revb-synth revb THREADS=4): 12 of 30 spares, routed clean, XOR empty on 10 base layers, 3.54% of cell area left in spares within 155.2 um of an untouched cluster; signoff run signoff/emip_revb.toml -j 4 --record: SIGNOFF FAIL with 25 passed, the failure the stale pending row of its DRC (deck clean, row removed); antenna open on net22692 and _075910_ (513.5, 517.4, 247.9), setup -0.297 ns at 41 endpoints, hold -0.028 ns, revision A's electrical and clock-pin slew misses"
r24t,2026-12-26,ad1dd1b (branch run-r24),touch-up,-0.028,-0.06,0.002,,0,,,"test touch-up (without pin swaps, before the bank-input step) on a copy of r22's ECO database, scratch folder, 6 threads: 69 cells sized, 5 slow stages buffered, 167 hold cells, 1931 nets touched, markers 4517 531 471 0, antenna rounds 4 1 0; session extraction only, no sign-off run"
r24,2026-12-26,f2d3d39 (branch run-r24),partial sign-off,0.023,0,0.005,,0,,,"r16c's routed database through the ECO without pin swaps (48 min: extracted -0.102/-0.027) and the touch-up (37 min: 44 sized, 183 hold cells, 2 bank drivers sized and 2 buffered, 1680 nets touched); signoff run -j 5 --record stopped by hand in its DRC after 27 checks: setup +0.023 ns, hold +0.005 ns, slack and clocks failing only on r22's pending rows, electrical open on u_engine.pi[56]/Q at 301.2 fF; LVS routing antenna IR gatesim pass"
r25,2026-12-26,cf6eb46 (branch run-r25),partial sign-off,0.026,0,-0.0006,,0,,,"r24's ECO database through the touch-up with drivers of pins above 97% of a slew or capacitance limit sized (2) or buffered (7); 2400 nets touched; signoff run -j 5 --record stopped by hand after its slack check: electrical 19 of 19 pass, setup +0.026 ns, hold -0.0006 ns at u_vec1.wdata_q[10]/D at fast in both modes"
r25-revb,2026-12-26,426d00b (branch run-r25),partial sign-off,-0.024,-0.13,-0.0035,,0,,,"revision B on r25's final database with the antenna stage (make revb-synth revb THREADS=6: antenna rule met, no marker after 2 rounds); signoff run signoff/emip_revb.toml --only slack,electrical,clocks,antenna,routing -j 3: antenna electrical routing clocks pass; setup -0.024 ns at 8 endpoints (rb_dot_sign to alpha_q[6]), hold -0.0005 ns (revision A's r25 miss) and -0.0035 ns in shift at the spare status flop"
r26,2026-12-26,701b9af (branch run-r26),sign-off,0.026,0,0.0077,,0,1555021,104244,"r25's touch-up through the last hold repair (1 delay cell at u_vec1.wdata_q[10], 10 nets touched, 25 minutes); extracted +0.026/+0.008 ns; revision A signoff run -j 5 --record (93 minutes): SIGNOFF PASS with 29 passed; own checks pass but the clock budgets (skew 1.964 ns); views read back, compare-views fails at slow (0.053 ns at cln_data[118])"
r26-revb,2026-12-26,60d63f4 (branch run-r26),sign-off,-0.033,-0.209,-0.023,,0,,,"revision B on r26's final database (make revb-synth revb THREADS=6, antenna stage met the rule at once): 12 of 30 spares, XOR empty on 10 base layers, 3.54% left in spares within 155.2 um of an untouched cluster; signoff run signoff/emip_revb.toml -j 5 --record (95 min): SIGNOFF OPEN with 29 passed, open slack: setup -0.033 ns at 9 endpoints (rb_dot_sign to alpha_q[6]), shift hold -0.023 ns at the spare status flop"
r27a,2026-12-27,c34c789 (branch run-r27),partial sign-off,0.028,0,0.0089,,,,,"revision B on r26's final database with the sticky bit's sign from buffer copy net2466 and the clear through a spare or4_1 (make revb-synth revb THREADS=6, 13 of 30 spares); signoff run signoff/emip_revb.toml -j 5 --record stopped by hand after 19 checks: slack 36 of 36 pass (setup +0.028 ns, hold +0.0089 ns), electrical 13 of 19 (fanout2466/X 9 loads against 8 at every corner and mode)"
r27,2026-12-27,4c9c7f9 (branch run-r27),sign-off,0.029,0,0.0089,,0,1555021,,"revision B on r26's final database with sign copies at the fanout limit passed over (net2467 taken; make revb THREADS=6, 13 of 30 spares, antenna stage clean after 2 rounds); signoff run signoff/emip_revb.toml --release -j 4 (65 min): SIGNOFF PASS 31 passed; whole run -j 5 --record (118 min, with the kit's extra DRC rules): SIGNOFF PASS 30 passed; XOR empty on 10 layers, 3.53% left in spares within 155.2 um; views of both revisions written without the output load: compare-views within 0.011 ns at every corner"
r27-a,2026-12-27,4c9c7f9 (branch run-r27),release bars,0.026,0,0.0077,,0,1555021,104244,revision A's release bars on r26's final database: signoff run signoff/emip.toml --release -j 3 (68 min): SIGNOFF PASS 30 passed
r26-arrivals,2026-12-27,d414a34+,reading,,,,,,,,"clock arrivals at every clk_core register of r26's tree-stage, routed and final databases at slow in functional mode (scripts/clock_arrivals.tcl and .py, 3 to 4 threads): spread 0.843 ns on placement estimates, 1.865 ns on the ECO stage's extraction of the route, 1.964 ns on sign-off's SPEF; no stage rerun"
r26-probe,2026-12-27,518eb7e,global route probe,-5.450,,-0.432,,,,,"scripts/clock_balance_probe.tcl on r26's tree-stage database in scratch folders (4 threads): 21 clock gates delayed by 54 buf_8 to a branch mean of 3.10 ns; spread 0.843 -> 0.484 ns at the tree stage (setup -0.295 -> -0.353 ns, hold +0.018 -> -0.006 ns on placement estimates) and 1.500 -> 1.143 ns on the flow's global route (setup -5.605 -> -5.450 ns, hold -0.312 -> -0.432 ns); a leaf-level balance there would need 4,053 to 8,724 buffers for targets of 3.5 to 3.8 ns; not carried past global route"
r28,2026-12-27,5ff224e and d527b35 (fresh clone),sign-off,0.026,0,0.0077,,0,1555021,104228,"clean checkout: fresh clone of 5ff224e with an empty build folder, make THREADS=8 final (resumed once at the touch-up after a session stop), brought to d527b35 and make -j2 signoff THREADS=5 (07:16 to 10:44, exit 2 for the clock check and the views' bad case); final database, DEF and netlist byte-identical to r26's; revision A SIGNOFF PASS 30 passed; own checks pass but the clock budgets (skew 1.964 ns); views of both revisions built and checked by hand after it, compare-views within 0.011/0.007/0.004 ns"
r28-b,2026-12-27,d527b35 (fresh clone),sign-off,0.029,0,0.0089,,0,1555021,,"revision B in the same make signoff: ECO on 5 threads, the same 13 of 30 spares and sign copy net2467 as r27, DEF and netlist byte-identical to r27's; SIGNOFF PASS 31 passed (frozen 11 of 11); XOR empty on 10 layers; spare coverage 3.53% unused within 155.2 um; bad cases fail as they must"
r26-pad,2026-12-27,83de261,global route probe,-1.236,,-0.074,,,,,"scripts/clock_balance_probe.tcl step pad on r26's repair-stage database (the detailed router's guides) in a scratch folder (4 threads): the tree padded by level with sg13g2_buf_2 toward the latest register (4.469 ns) in four passes of 0.7, 0.9, 1 and 1 of the need, each with an incremental global route; 1,999 buffers; spread 1.935 -> 0.451 ns, latest register 4.469 -> 4.835 ns; setup -1.433 -> -1.236 ns, hold -0.604 -> -0.074 ns on the guides; not carried past global route"
r29,2026-12-27,5955f78 (r28's clone),sign-off,0.026,0,0.0077,,0,1555021,104228,"make -j2 signoff THREADS=4 in r28's clone brought to 5955f78, nothing rebuilt (11:39 to 15:07): the recipe with both revisions' views run end to end; revision A SIGNOFF PASS 30 passed; every own check and bad case as required but the clock budgets (skew 1.964 ns); exit 2 for check-clock alone"
r29-b,2026-12-27,5955f78 (r28's clone),sign-off,0.029,0,0.0089,,0,1555021,,"revision B in the same make signoff: SIGNOFF PASS 31 passed; XOR 10 layers, 0 differ; 13 of 30 spares; 3.53% unused within 155.2 um; views built, read back and compared at three corners"
r30-fn,2026-12-27,6674e8e (cases of fab69ba),function checks,,,,,,,,"mended RTL: signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 4 (fn4): 5 passed; bench 16 of 16 with the tracking cases (runs 52 s in all, over the 40 s asked for); lines 99.6%, branches 98.9%; mutants 28 of 30 and 18 of 20, survivors 11, 31, 92 and 110 (r12's 11, 30, 92 and 108); revision B lock, design, bench pass (fn4b); make -j2 proofs 9 of 9 PASS and proof-cases 9 of 9 FAIL on fab69ba's wrappers"
r30-probe,2026-12-28,6674e8e (worktree run30),function probe,,,,,,,,"signoff run on a scratch copy of signoff/emip.toml naming r30's placed database (--only crossings,structure,rtl,equiv -j 3): equiv 6 of 6, crossings 5 of 5, rtl 6 of 6 pass, structure fails only on the scan ports before stitching; on the scan-stitched database structure 7 of 7 pass; make token-sweep SWEEP PASS over 21,433,737 cycles and token-sweep-case SWEEP FAIL on 0591eff"
r30,2026-12-28,6674e8e (worktree run30),global route repair,-1.124,-432.4,-0.363,,,,,"first start of the flow on the mended RTL (make THREADS=8 final, 23:24 to 00:45): synthesis 63,187 cells without buffers; tree stage setup -0.355 ns (multiplier product path); repair on the global route ended at -1.124 ns at u_engine.u_lane0.scaled_im_q[18] (product window through the new shift by the matrix scale, the t adder and the shift by m), 1,461 endpoints; stopped for the retimed lane"
r30b,2026-12-28,a7ebf48 (worktree run30),power grid,,,,,,,,"the shift by m moved behind the t register: synthesis 70,058 cells without buffers (+6,871), die 2,857.92 x 1,905.12 um (5,444,602 um2, over the 5,402,000 um2 limit), power grid stage stopped on PSM-0069 (VDD rail pieces beside the notch unconnected); reverted in 0c80117"
r30c,2026-12-28,0c80117 (worktree run30),detailed route,-1.069,-291.7,-0.403,,158,2636148,,"third start, RTL identical to 6674e8e's, from 01:09: stages up to the global route taken from the first start by their content stamps; repair on the global route -1.124 ns, hold -0.029 ns; on the detailed router's guides (congestion reported, 515 overflows) -2.130 ns before repair and -1.069 ns after, TNS -291.7 ns, hold -0.403 ns, every worst endpoint in the lane's scaled_re_q and scaled_im_q, the worst from u_engine.matrix_s_word[45] over net38182 (0.942 pF on the global route); detailed routing from 02:46 ended by the session stop in its fourth iteration, started again from the antenna stage's database at 04:09 on 28 December (same 49,209, 17,637 and 15,819 markers): 158 markers after 30 iterations (103 Metal4 shorts, 16 Metal5 shorts, 28 spacing, 11 Via4 cut spacing), all at the pin edge of u_history.u_hist0 against VSS and VDD; antenna round's detailed route stopped at 08:32 in its eleventh iteration at 298 markers; ECO and later stages not run"
r30-est,2026-12-28,0c80117 (worktree run30),timing probe,-0.245,-0.885,,,,,,"r30c's repair-stage database timed on placement estimates with the flow's fitted wire parasitics (OpenROAD, 2 threads): worst setup -0.245 ns, TNS -0.885 ns; u_engine.u_lane0.scaled_im_q[18] +0.747 ns (guides -1.069 ns), net38182 0.335 pF and 0.112 ns against 0.942 pF and 1.652 ns on the global route"
r30-guides,2026-12-28,460efea (script in run record r30),global route probe,,,,39,,,,"r30c's repair-stage database routed afresh with the global route stage's adjustments (0.4, 0.25, 0.1, 0.05 on Metal2 to Metal5), bank edges, -critical_nets_percentage 10 (OpenROAD, 8 threads, 12 min): 39 overflows (35 horizontal at x 800 um, y 900 to 1,100 um; 4 at the left edge), none over the history bank pair, 9.36 m of wire; the guides' 0.3 and 0.1 on Metal3 and Metal5 gave 515"
r30-drt3,2026-12-28,67cf46f (script in run record r30),detailed route probe,,,,41,12480,,,"r30c's antenna-stage database routed afresh with the global route stage's adjustments (41 overflows), then detailed_route for three iterations (8 threads, 09:07 to 10:13): 42,211, 13,434 and 12,480 markers against r30c's 49,209, 17,637 and 15,819; stopped in its fourth iteration"
r31,2026-12-28,f68d175 (branch run-r31),global route probe,-9.132,-6496.4,-1.262,7035,,,,"global-route adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 (flow: 0.4, 0.25, 0.1, 0.05) on r30c's tree-stage database, 6 threads: overflow 1,753 / 2,725 / 1,810 / 747 on Metal2 to Metal5; stopped at the end of the stage, rejected"
ci-240d309,2026-12-28,240d309 (fresh clone),CI,,,,,,,,"bash .ci/run with an empty HOME on a fresh clone: 9 passed, 0 failed (model tests, four-state reset, flow through global placement 715 s, early sign-off on the placed database, floorplan and scan targets, floorplan bad case, sign-off lock/design/bench/mutants/coverage with bench runs 65 s, revision B patches and cases, revision B lock/design/bench with bench runs 68 s)"
r32,2026-12-28,acda91e (worktree r32),detailed route,-1.379,-298.7,-0.186,42,0,,,"r30's antenna-stage database (RTL of 6674e8e) with the route stage drawing the guides again at the global route stage's adjustments, critical nets first (8 threads): 42 overflows, none over the banks, -1.379 ns on the fresh guides; detailed route 41,617 13,758 11,846 251 0 in 57 minutes (r30: 158 after 30 iterations); the antenna round's detailed route stopped on DRT-0352 (guides marked congested by the session's own global route), so no routed database; the flow then moved the guides into the repair stage (b1737c7)"
fn6,2026-12-28,3fa1391,function checks,,,,,,,,"regularizing dither: signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3: 5 passed; bench 16 of 16 (runs 122 s in all); mutants 26 of 30 and 18 of 20, survivors 11, 19 (a dither saturator), 30 (a propagate of multiplier A's final adder), 31, 92 and 110"
fn7,2026-12-28,32e69e8,function checks,,,,,,,,"loads registered before the regressor's slots: signoff run --only design,bench -j 4: bench 16 of 16, runs 99 s in all, cycle figures unchanged"
fn8,2026-12-28,eb97126 (exported tree),function checks,,,,,,,,"signoff run --only lock,design,bench,mutants,coverage -j 3 on an export of the commit's files: design, bench 16 of 16, coverage and mutants pass (lock not applicable outside the checkout); survivors 11, 19, 30, 31 (26 of 30) and 92, 109 (18 of 20)"
fn9,2026-12-28,3544a07,function checks,,,,,,,,"signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3: 5 passed; bench 16 of 16 (runs 99 s in all); lines 99.6%, branches 98.9%; mutants 28 of 30 and 19 of 20, fn8's survivors 19 caught by the overrun run and 30 by the scale run, 109 caught by reset_core; survivors 11, 31 and 92"
fn9b,2026-12-28,3544a07,function checks,,,,,,,,"revision B: make revb-rtl revb-cases, signoff run signoff/emip_revb.toml --only lock,design,bench -j 2: 3 passed, bench 16 of 16"
r33,2026-12-28,32e69e8 with the flow of b1737c7 (worktree r33),global route repair,-2.092,-866.3,-0.133,1,,,64118,"dithered RTL, 8 threads from 17:12: synthesis 64,118 cells without buffers, die 2,834.88 x 1,890.00 um; placement repair -0.704 ns (TNS -24.8); tree stage -1.042 ns (TNS -90.7); global route 1 overflow, -5.383 ns; repair on it stalled at -2.041 ns on the cleaned-sample registers (engine_cln_data, beside the east-edge output register, far from the coil sums) and ended at -2.092 ns; the stage then stopped on a comment line without its mark (grt_repair.tcl line 89), fixed in 64daf77"
fn10,2026-12-28,57694e2,function checks,,,,,,,,"error unit's pipeline register: signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 2: 5 passed; bench 16 of 16 (runs 139 s in all), train 1,216, predict 73, turnaround 22, echo latency 76 cycles; mutants 28 of 30 and 18 of 20 (1 proved equivalent), survivors 11, 31, 92 and 110"
r34,2026-12-28,57694e2 and 64daf77 (worktree r34),global route repair,-2.674,-808.9,,115,,,,"flow on the RTL with the error unit's pipeline register (6 threads to the tree stage, then 12): placement repair -0.066 ns (TNS -0.07), worst endpoints in the lane; tree stage -0.693 ns (TNS -7.3) at the lane's fits_im_q; early sign-off on the placed database 4 passed (sdc 21 of 21); floorplan check 15 of 15; global route 115 overflows, -7.800 ns; repair on it: electrical -3.616 ns, first setup pass -2.674 ns (TNS -808.9) at the lane's scaled_im_q (r30 at that point -1.124 ns); still running at the time of this row"
fn10b,2026-12-28,57694e2,function checks,,,,,,,,"revision B: make revb-rtl revb-cases, signoff run signoff/emip_revb.toml --only lock,design,bench -j 2: 3 passed, bench 16 of 16 (runs 119 s), echo latency 76 cycles"
r35,2026-12-28,be7805a (r34's stages to the tree stage by their content stamps),global route repair,-1.618,-143.6,-0.543,126,,,,"gate-driven clock buffers keep their split copy beside them (12 threads from 22:01): global route 126 overflows; repair on it: electrical -2.885 ns (r34 -3.616), first setup pass -1.638 ns (r34 -2.674), end -1.618 ns (TNS -143.6) at the lane's fits_im_q; read registers clocked 3.16 to 3.45 ns against 2.78 to 2.83 ns at the lane (r34: 4.89 to 5.14); guides for the detailed router 550 overflows, -3.480 ns, -2.169 ns after electrical repair; stopped at 00:27 in the setup repair on the guides, no routed database"
fn11,2026-12-28,5eb3abc (branch probe-r36),function checks,,,,,,,,"read register holding p 2^e and the lane adding at the true scale: signoff run --only design,bench -j 3: bench 16 of 16 (fn11b the same without the bound registers)"
r36,2026-12-28,5eb3abc (branch probe-r36),floorplan,,,,,,1002879,,"probe of the lane's t stage without the scale's shift in front of its adder: synthesis 1,002,879 um2 of cells without buffers (main 971,791), die 2,857.92 x 1,905.12 um over the 5,402,000 um2 goal, power grid stage stopped on PSM-0069; not carried"
fn12,2026-12-29,05e4dcb,function checks,,,,,,,,"read registers on a clock gate of their own: signoff run --only design,bench -j 3: bench 16 of 16 (runs 116 s in all), cycle figures unchanged"
fn12m,2026-12-29,05e4dcb,function checks,,,,,,,,"signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3: 5 passed; bench 16 of 16 (runs 117 s in all); coverage 3 of 3; mutants 2 of 2 (1,556 s), survivors 11, 31, 92, 97 and 110; 97 (final_clean_q never reset in the error unit) is new to this draw"
r37,2026-12-29,05e4dcb,global route repair,-2.240,-752.2,-0.101,12,,968768,,"read registers on their own clock gate, flow from synthesis (12 threads from 00:29): placement repair -0.094 ns (TNS -0.29); tree stage -0.827 ns (TNS -12.9), 69 delay buffers balancing the gated trees; global route 12 overflows; read registers clocked 3.41 to 3.71 ns against 2.94 to 2.98 ns at the lane's t registers (no gain over r35); repair on it: electrical -4.592 ns, first setup pass -2.240 ns (TNS -751.7) at multiplier A's product register, hold pass -0.101 ns; second setup pass still running at 03:01 when this row was written"
fn12b,2026-12-29,5ffa66d (RTL of 05e4dcb),function checks,,,,,,,,"revision B: make revb-rtl revb-cases, signoff run signoff/emip_revb.toml --only lock,design,bench -j 2: 3 passed, bench 16 of 16 (runs 96 s), echo latency 76 cycles"
r37-chains,2026-12-29,5ffa66d (scratch script),global route probe,-0.83,,-0.01,,,,,"r37's global-route database on placement estimates (OpenROAD, 2 threads): 132 chains of four or more sg13g2_buf_1 with one load each (719 buffers), most of them hold buffers and the rest the tree stage's setup rebuffering, among them the 22 on the path to the lane's fits_re_q; the trial's remove_buffers call removed all 16,895 buffers of the design instead of the chains (setup -118 ns), so no cleanup was carried"
fn13,2026-12-29,4c61bfa,function checks,,,,,,,,"level-relative dither: signoff run signoff/emip.toml --only design,bench -j 3: design passes; bench 14 of 16 (runs 134 s): strong_m10 departs 3.33 LSB RMS from float64 RLS against 3.0 (clip run) and STATUS.HOLD reads 1 at the end of fast_m0 (reset_core run), listed misses; every output word matches the model; weak_m6 33.0 dB (float64 33.3), fast_m2 and fast_m0 above float64; four-state reset simulation passes"
fn13b,2026-12-29,4c61bfa,function checks,,,,,,,,"revision B: make revb-rtl revb-cases, signoff run signoff/emip_revb.toml --only design,bench -j 3: design passes; bench 13 of 16 (runs 158 s): strong_m10 at 3.41 LSB against 1.5 (clip run), HOLD at the end of fast_m2 (restart run) and fast_m0 (reset_core run), listed misses"
fn13m,2026-12-29,4c61bfa,function checks,,,,,,,,"signoff run signoff/emip.toml --only lock,design,bench,mutants,coverage -j 3: lock and design pass, bench 14 of 16 as fn13; coverage and mutants end in ERROR because the clip and reset_core runs fail without a mutant, so neither is judged on this RTL; run again with the pending rows emip:bench, emip:coverage and emip:mutants (fn13m2, -j 3): SIGNOFF PARTIAL, open: bench, coverage, mutants"
r38,2026-12-29,e5ef099,global route,,,,,,968768,,"r37's flow again on a new machine from synthesis (8 threads, 15:03 to 16:03): tree stage -0.827 ns (TNS -12.9), as r37; global route saved; not repaired, since the RTL was to change"
r39,2026-12-29,d9a4e69 (branch probe-r39),placement probe,0.023,0,,,,,,"placement repair with a setup margin of 1.0 ns (6 threads): +0.023 ns at placement against r38's -0.094 ns, the margin not reached, design area +5,448 um2; stopped in the tree stage, not carried"
r40,2026-12-29,4c61bfa (worktree r40),global route repair,-1.303,-225.7,-0.092,2,,982329,,"level-relative dither, flow from synthesis (8 threads from 17:10, repair stage on 12 from 17:53): cells 982,329 um2 without buffers (+13,561 um2), die 2,846.40 x 1,897.56 um (5,401,214.8 um2, limit 5,402,000); placement repair -0.210 ns (TNS -6.1); tree stage -0.468 ns (TNS -3.8; r37 -0.827); global route 0 overflows; repair on it: -4.163 ns after the electrical repair (r37 -4.592), -1.167 ns after the first setup pass (r37 -2.240), -1.179 ns (TNS -199.5, hold -0.092) at its end, worst at the lane's scaled_im_q; the detailed router's guides 2 overflows, -4.165 ns on them, -1.617 ns after the electrical repair, setup repair on them at -1.303 ns (TNS -225.7) at landing, not finished; no detailed route"
fn14,2026-12-29,a9db6a2,function checks,,,,,,,,"dither offsets as a table of m: signoff run signoff/emip.toml --only design,bench -j 3: design passes; bench 14 of 16 with the misses of fn13 (strong_m10 3.33 LSB, HOLD at the end of fast_m0), SIGNOFF PARTIAL with bench open; check-floorplan 15 of 15 and its bad case, early sign-off on r40's placed database 4 passed, revb-rtl-case stops at the stale patch as it must"
fn14b,2026-12-29,a9db6a2,function checks,,,,,,,,"revision B: make revb-rtl revb-cases, signoff run signoff/emip_revb.toml --only design,bench -j 3: design passes; bench 13 of 16 with the misses of fn13b, SIGNOFF PARTIAL with bench open"
