stage,commit,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
place,1f70f3f,8,107034,15852.7,-131.7,-908.8,-4.9,4,,"channel limits and regions kept through legalization: channels emptied, mean displacement 1.1 um (record 001)"
place,1f70f3f,8,107036,15852.8,-133.7,-1268.2,-5.0,0,,"first placement; limits removed after global placement; decoder table read port sets clk_core; core chains of 1415 flops (record 002)"
place,09f940f,8,108043,15836.3,-159.7,-5416.2,38.5,0,,"new synthesis; core reset synchronizer placed freely at x = 17 um (record 004)"
place,6b7f56f,8,108149,15842.2,-108.9,-550.2,23.9,1,,"core reset pattern set to match no cell, which leaves an empty region: synchronizer at x = 141 um (record 004)"
place,6b7f56f,8,107942,15825.3,-113.8,-894.5,10.2,1,,"core reset synchronizer held at the die centre; decoder table read port remains (record 004)"
synth,3640b6b,6,83357,12272.2,-164.9,-37574.5,,,,"lane study copy; estimate meets 1000 ps by 3 ps; nearest to 52000 cells but 60% over (synthesis-lanes)"
synth,3640b6b,7,89345,13045.4,-118.7,-18139.6,,,,"lane study copy; estimate meets 1000 ps by 0 ps (synthesis-lanes)"
synth,3640b6b,8,93802,13739.8,-72.0,-10757.3,,,,"RTL default; slack by ideal clocks before repair, estimate meets by 2 ps; lane multipliers latest (synthesis-lanes)"
synth,3640b6b,9,98698,14568.0,-71.7,-3386.5,,,,"lane study copy; estimate meets 1000 ps by 4 ps (synthesis-lanes)"
place,5f7eab0,8,108091,15831.1,-80.4,-1041.1,28.1,1,,"capture columns at the lane pins; placer seed 1 of four drawn, which gave -26 to -144 ps (record 005)"
place,4b97533,8,106531,15620.2,-19.2,-104.3,9.1,0,,"netlist with the control units of the RTL; read port at -19.2 ps; core chains of 1400 flops (record 006)"
synth,9f51b0b,6,81513,11984.2,-118.2,-15385.9,,,,"LANES set to 6 and every unit committed; estimate meets 1000 ps by 4 ps; centre weight multiplier latest by ideal clocks (synthesis-lanes)"
cts,c81bf2a,6,98647,14360.0,28.8,0.0,20.0,,,"clock trees with gates at the die centre and SRAM clocks on the register tree; repair at SS and FF; clk_core 346.1 ps insertion and 35.0 ps skew at SS on placement estimates; hold is the worst of both corners (record 007)"
route-global,1f9e4aa,6,100219,14451.9,26.6,0.0,20.0,0,,"global route with repair on routed wires; 1563 more hold buffers; hold is the worst of both corners (record 007)"
route,2c9ecca,6,100219,14451.9,29.6,0.0,11.7,0,5,"detailed route on M2 to M7 with fill, timed on its extraction; hold 11.7 ps at FF; five M4 spacing faults between macros placed back to back (record 007)"
place,f0a5cec,6,93929,13905.3,-5.7,-35.0,-5.0,0,,"table read index and entry registered in each segment: decoder from -67.1 ps to +107.4 ps; lane multipliers now worst (record 009)"
route-global,5513727,6,100065,14468.2,19.8,0.0,20.0,1,,"trial with the macro pairs 0.54 um apart: one gcell edge over capacity after repair, so the stage stops (record 008)"
place,41b152f,6,93981,13904.7,-13.3,-77.9,-4.9,0,,"macro pairs 2.16 um apart; pair channels 14.17 um; floorplan check passes but for the listed chain length (record 008)"
route,89a3e66,6,98769,14419.3,27.0,0.0,13.4,0,0,"detailed route with no router violation and no antenna fault; hold is the worst of SS and FF on the flow's extraction (record 008)"
signoff,7b18446,6,91944,14220.3,32.6,,-35.6,,0,"first full sign-off on the final DEF and merged GDS: func setup +32.6 ps at SS and hold +3.6 ps at FF; shift hold -35.6 ps on the lane inputs; DRC clean beyond 55026 stock markers; LVS, routing, grid and IR (1.68%) pass; bench test ahb fails (record 008)"
route,69188c0,6,100841,,20.9,0.0,,0,0,"24 scan chains, port buffers held, shift hold bound in the repairs, AO33/OA33 padding; tightest gcell area 88% (record 010)"
signoff,1fcf925,6,94016,14343.1,25.5,,12.5,,0,"make signoff on eight jobs: 26 passed; record failed on its own stale row; open: rtl with 10,311 registers unpaired, mutants 25 of 30 (record 010)"
route,503fb04,6,100584,14523.7,15.1,0.0,13.7,0,0,"RTL change for the sign-off register check; flow figures at SS and FF on the flow's extraction (record 011)"
signoff,be4f4e7,6,93759,14324.6,23.6,,13.7,,0,"make signoff on eight jobs: SIGNOFF OPEN, 27 passed, mutants 25 of 30 open; rtl pairs every register after the RTL change of 503fb04; DRC clean beyond 53240 stock markers; IR 1.70% (record 011)"
signoff,97391db,6,93759,14324.6,23.6,,13.7,,0,"make signoff on a clean clone, eight jobs: SIGNOFF OPEN, 27 passed, mutants 25 of 30 open; DEF and netlist byte-identical to be4f4e7, same figures; every project check passes, idle gates on ee28656 (record 012)"
signoff,e331e04,6,93759,14324.6,23.6,,13.7,,0,"make signoff on a clean clone of the landed head, eight jobs: SIGNOFF OPEN, 27 passed, mutants 25 of 30 open; DEF and netlist byte-identical to be4f4e7; every proof at 20 s CPU, also at patience 8 (record 013)"
signoff,d1e5969,6,93759,14324.6,23.6,,13.7,,0,"make signoff and make views on a clean clone of release 1.0, eight jobs: SIGNOFF OPEN, 28 passed with rebuilt and the die-area goal, mutants 25 of 30 open; DEF byte-identical to be4f4e7; committed views equal to those built (record 016)"
place,658644e,6,95860,14127.6,-31.2,-58.5,27.8,1,,"six-lane floorplan: unit regions, incremental placement without them, older fences kept; global-route estimate at placement; eight layouts judged on the way (record 017)"
route,658644e,6,100934,14574.1,10.5,0.0,13.0,0,0,"a tenth of M5 to M7 held back at global route; routed wire 708,177 um against 729,388 um of release 1.0 (record 017)"
signoff,658644e,6,94272,14379.8,18.2,,12.7,,0,"make signoff on a clean clone: SIGNOFF FAIL on rebuilt (written SDCs name other reference registers), and electrical failed on code_valid without a port buffer, seen only in the next run (record 018)"
route,4542f4a,6,100935,14574.2,10.5,0.0,13.0,0,0,"port buffer ECO on the routed database: code_valid buffered, no router violation, routed wire +1 um (record 018)"
signoff,4542f4a,6,94273,14379.9,18.2,,12.7,,0,"release 1.1, make signoff on a clean clone, eight jobs: SIGNOFF OPEN, 28 passed, mutants 25 of 30 open; every project check passes; wire -2.9% and standard-cell power -1.2% against release 1.0 (records 017 and 018)"
route,229a9af,6,103079,14776.2,13.6,0.0,20.0,0,,"spare cells in the base; clock nets on M5 to M7 cleared the last M4 gcell edge over; seven placements of the spares judged at global route (record 019)"
signoff,b8aa1a4,6,96418,,,,,,0,"base, make signoff VARIANT=base: electrical failed on test_mode's inverter net (408 ps against 320 ps); stopped after 25 checks (record 019)"
route,61ee46e,6,103093,14777.7,14.6,0.0,16.1,0,0,"base: ECO stage repairs slew on the routed extraction with scan_en and test_mode let go, 14 cells; metal-only ECO on it: 29 spares, 55 nets, 0 violations (records 019 and 020)"
signoff,61ee46e,6,96431,14583.5,22.2,,13.9,,0,"base, make signoff VARIANT=base on a clean clone: SIGNOFF OPEN, 28 passed, mutants 25 of 30 open (record 019)"
signoff,61ee46e,6,96431,14583.5,22.2,,13.9,,0,"release 1.2, make signoff on a clean clone: SIGNOFF OPEN, 29 passed, frozen and ECO goals met, mutants 25 of 30 open; two project check scripts fixed in a302a92 (record 020)"
synth,bbeb1f1,8,91213,13431.0,,,,,,"derivative mce8, first synthesis of the frozen RTL with release 1.2's patch at LANES 8: 19,428 flops, 21 macros, SLVT 9.8%; outline 336.96 x 168.48 um derived from it (record 021)"
place,bbeb1f1,8,111405,16108.6,-61.9,-165.4,30.0,0,,"derivative, place density 0.62: worst the decoder's input valid flag behind the core reset's buffer tree (record 021)"
route_global,bbeb1f1,8,115901,16527.3,16.8,0.0,20.0,1,,"derivative, place density 0.62: one M2 gcell edge over above lane 1's first macro; stopped (record 021)"
route_global,bbeb1f1,8,115846,16532.2,8.1,0.0,20.0,0,,"derivative, a fifth of the M2 tracks held back instead of a quarter: no edge over; not kept (record 021)"
place,5015fef,8,111265,16108.0,-26.9,-33.3,29.9,0,,"derivative, place density 0.60: worst the core control's read data register (record 021)"
route_global,5015fef,8,115793,16504.9,11.5,0.0,20.0,0,,"derivative, place density 0.60: no edge over, tightest area 91% (record 021)"
route,5015fef,8,115806,16506.3,10.5,0.0,15.4,0,0,"derivative: detailed route with 0 violations; port buffer ECO stage adds 15 slew repair cells, no port buffer (record 021)"
place,94917c0,8,112226,16200.5,-138.8,-3005.8,30.0,0,,"grade study at clk_core 1.1 GHz, released netlist with scaled clocks and budgets: flow's placed report; its full setup repair reaches +24.5 ps at 13.3% SLVT, ideal clocks (record 022)"
place,94917c0,8,113478,16293.8,-141.4,-10523.1,30.0,0,,"grade study at clk_core 1.2 GHz: flow's placed report, 580 failing; sizing and SLVT leave -32.3 ps on 472, full setup repair +23.0 ps at 19.3% SLVT, ideal clocks (record 022)"
signoff,4dd487e,6,96431,14583.5,22.2,,13.9,,0,"release 1.4, make signoff on a clean clone with the new bench: SIGNOFF OPEN, 29 passed, mutants 25 of 30 open; layout byte for byte that of record 020 (record 022)"
signoff,4dd487e,8,107945,16277.1,20.7,,12.8,,0,"release 1.4, make signoff PRODUCT=mce8 on a clean clone with the new bench: SIGNOFF PASS, 29 passed, mutants 26 of 30; layout byte for byte that of record 021 (record 022)"
route_global,0aff27e,6,,,,,,1,,"mended RTL, first layout: one M4 edge a track over at the first global route, and the stage carried that count past the repair, whose incremental route prints no overflow line (record 023)"
route_global,0aff27e,8,,,,,,1,,"derivative, mended RTL: one M2 edge a track over at the first global route, carried past the repair as above (record 023)"
route_global,ccdf325,6,102759,14733.6,13.5,0.0,17.5,0,,"overflow judged on a whole route made again after the repair: no edge over (record 023)"
route,ccdf325,6,102773,14735.0,17.3,0.0,16.0,0,0,"detailed route with 0 violations; port buffer ECO stage adds 16 slew repair cells, no port buffer (record 023)"
route_global,ccdf325,8,,,,,,2,,"derivative: an M2 and an M4 edge a track over at the top of the south band, over the decoder's table read muxes and two spare clusters (record 023)"
route_global,ccdf325,8,,,,,,2,,"trial on the derivative: the wide mux padding set again before every legalization; two edges over, not kept (record 023)"
route_global,ccdf325,6,,,10.2,0.0,16.9,1,,"trial on the six-lane block: routability-driven placement; one edge over and 3.3 ps less, not kept (record 023)"
route_global,16a16ec,8,116658,16535.7,20.8,0.0,18.6,0,,"derivative, routability-driven placement: no edge over (record 023)"
route,16a16ec,8,116670,16537.0,24.6,0.0,9.9,0,0,"derivative: detailed route with 0 violations; port buffer ECO stage adds 14 slew repair cells, no port buffer (record 023)"
signoff,918178b,6,96111,14540.8,24.4,,14.1,,0,"release 1.5, make signoff on a clean clone: SIGNOFF OPEN, 28 passed, mutants 25 of 30 open with the survivors of every run since record 011 (record 023)"
signoff,918178b,8,108809,16307.8,32.3,,12.7,,0,"release 1.5, make signoff PRODUCT=mce8 on a clean clone: SIGNOFF PASS, 29 passed, mutants 26 of 30 (record 023)"
