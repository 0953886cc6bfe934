run,date,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-l3,2026-12-20,7dea7ef,3,synthesis,,,,,,2029088,61462 logic cells; trial synthesis
synth-l2,2026-12-20,7dea7ef,2,synthesis,,,,,,1754668,44293 logic cells; LANES chosen
place-norepair,2026-12-20,bcd993f,2,placement,-9.27,-4931.40,-0.61,,,2184513,no timing repair at placement; core area
place-repair,2026-12-20,4c97e88,2,placement,-0.36,-1.57,-0.61,,,2184513,setup repair after detailed placement; 55.7% placed utilization
place-rebuffer,2026-12-20,b206963,2,placement,-0.29,-0.66,-0.61,,,2184513,rebuffer chains removed and repaired again; 55.7% placed utilization
cts-1,2026-12-20,b206963,2,clock tree,-0.83,-10.78,0.00,,,2184513,SPI recovery and MOSI setup bind; trial outside CI
cts-2,2026-12-20,b206963,2,clock tree,-0.25,-0.66,0.00,,,2184513,SPI ports at the pins (SPI slack +1.14 ns); rebuffer chains stripped; trial outside CI
grt-1,2026-12-20,b206963,2,global route,,,,0,,,stopped in antenna repair: DPL-0036 on two diodes inside a lane fence
grt-2,2026-12-20,b206963,2,global route,0.00,0.00,0.00,0,,,fences released; layer adjustments 0.65/0.5/0.15/0.15; flow estimate; trial
full-1-place,2026-12-20,782df83,2,placement,-0.61,-0.65,-0.61,,,,carrier NCO odd-phase register; one integrator endpoint on a 1 mm wire
full-1-cts,2026-12-20,782df83,2,clock tree,-0.53,-1.44,0.00,,,,606 trunk nets at double width; same integrator endpoint
full-1-grt,2026-12-20,782df83,2,global route,0.02,0.00,0.05,0,,,flow estimate after repair; one trunk lost its rule (GRT-0273)
full-1-route,2026-12-20,782df83,2,detailed route,,,,0,0,1325435,0 router violations and 0 antenna violations after three antenna rounds; 61% utilization
full-1-signoff-timing,2026-12-20,782df83,2,sign-off timing,-3.26,-162,-2.20,,,,extracted: 533 setup endpoints (func slow) and reset recovery -1.14 ns; shift hold -2.20 ns at scan_in[0]
eco-0,2026-12-20,c4ae8ff,2,timing ECO,-2.71,-1497.06,0.04,,,,flow extraction after the ECO; changed nets had been timed with no wire (EST-0027)
eco-1-func,2026-12-20,46867c1,2,timing ECO,-0.96,-2.60,0.05,,0,,func round on full-1 (fill cells removed after the first timing report; unlike 46867c1); flow extraction; changed nets estimated at 1.25 times the platform's capacitance
eco-1-signoff,2026-12-20,46867c1,2,sign-off timing,-1.68,-24.68,-1.89,,,,294 clock nets open after the ECO (routing and LVS); hold is mode shift at scan_in[0]
eco-2-func,2026-12-21,d0398e7,2,timing ECO,-0.32,-1.26,0.05,,,,func placement round on full-1 with extracted wires scaled as at sign-off (start -3.26 ns); changed nets estimated; 3134 cells changed
eco-2-shift,2026-12-21,d0398e7,2,timing ECO,,,0.05,,,,shift-mode hold round (start -2.20 ns); every placed cell locked; 74 cells; read stale wires on 2546 changed nets (spef_drop name fault)
eco-2-route,2026-12-21,07437f6,2,timing ECO routing,,,,,866,,three rounds with untouched nets held: 7346 to 1375 / 7532 to 266 / 7517 to 228 violations (167 supply shorts beside SRAM pins); antenna loop then rerouted three times with wires loaded: 866; a touched net lost its wire and the splice refused the result
eco-3-func,2026-12-21,f0ea876,2,timing ECO,0.26,,-0.06,,,,func round on full-1 judged in the view of the extracted wires (flow constraints); repair_timing's own report -0.32 ns was the placement estimate; hold -0.47 to -0.057 ns (TNS -0.134) with 595 delay cells in three passes; 22 endpoints left by the setup guard
eco-3-shift,2026-12-21,f0ea876,2,timing ECO,,,-0.06,,,,shift round (mode shift; hold only) in the view of the extracted wires: -2.20 to -0.057 ns (TNS -0.104) with 120 delay cells; same 22 endpoints left by the setup guard
eco-3-route,2026-12-21,07eb8c5,2,timing ECO routing,,,,,459,,three rounds: 7659 to 1518 / 12028 to 642 / 13696 to 459; 2164 touched nets created by the placement rounds had no global routing guides and were never routed; splice refused
full-2a-place,2026-12-21,6576d23,2,placement,-0.50,-1.24,-0.60,,,,wires at 1.4 times the platform's capacitance (slow); edges held to 1 ns; 656 tie cells beside their SRAM pins; 12 threads; this placement is also run full-2's
full-2a-cts,2026-12-21,6576d23,2,clock tree,-2.02,-435.39,0.00,,,,1.4 kept through the tree; 852 endpoints after repair; 740 hold buffers with the cross-tree hold checks
full-2a-grt,2026-12-21,6576d23,2,global route,-1.00,-34.5,,0,,,stopped after repair: GRT-0232 in the incremental global route; 112 setup endpoints and 1340 hold endpoints at the time
full-2-cts,2026-12-21,91ff90a,2,clock tree,-1.16,-7.22,0.00,,,,sign-off's factors (1.12 slow; 0.88 fast) from the tree on; 28 endpoints; 707 hold buffers; 14 threads
full-2-grt,2026-12-21,91ff90a,2,global route,-0.14,-0.2,0.06,0,,,2 setup endpoints left (window-close integrators); 4 hold buffers; antenna violations 16 to 0
full-2-route,2026-12-21,91ff90a,2,detailed route,,,,0,0,1358314,21598 to 0 violations in 9 passes; antenna rounds of 34 and 3 nets each back to 0; 0 antenna violations; 1 h 25 min on 14 threads; 62.2% utilization (cells and macros over the core)
full-2-signoff-timing,2026-12-21,8187c93,2,sign-off timing,-1.06,-15.18,-0.08,,,,signoff run: 77 setup endpoints (func slow; 26 window close of lane 0; 26 loop filter); recovery met; func hold met; shift hold one endpoint at scan_in[0]; 11 slew pins at slow
cts-b,2026-12-21,6f72cbe,2,clock tree,-1.02,-7.96,0.00,,,,trial on run full-2's placement: rebuffer chains kept; 736 hold buffers; 4 threads; not kept
cts-c,2026-12-21,6f72cbe,2,clock tree,-1.04,-9.38,0.00,,,,trial on run full-2's placement: rebuffer chains kept and 0.3 ns setup margin; 754 hold buffers; 4 threads; not kept
full-3x-cts,2026-12-21,6f72cbe,2,clock tree,-1.15,-7.39,0.00,,,,run full-2's placement with the shift-hold and slew fixes; 736 hold buffers; stopped in detailed routing for run full-3
close-region,2026-12-21,6f72cbe,2,placement,,,,,,,trial: window close in a region of its own; GPL-0301 at 440 by 300 um (180.857%); DPL-0017 at 640 by 380 um; not kept
td-nofence,2026-12-21,6f72cbe,2,clock tree,,,,,,,trial: timing-driven global placement without lane fences; placement 0.00 ns; tree repair found no setup violation; 1603 and 1120 lane cells outside their lanes; stopped in hold repair; not kept
full-3-place,2026-12-21,b8c6340,2,placement,0.00,0.00,-0.61,,,,timing-driven global placement; lane cells join their regions after it (878.2 um max legalization move); floorplan check passed; 6 threads
full-3-cts,2026-12-21,312a253,2,clock tree,-0.01,-0.08,0.00,,,,no setup violation before the repair; 682 hold buffers; 4 hold buffers legalized with a 1000 um reach; 490 trunk nets; 10 threads
full-3x-grt,2026-12-21,6f72cbe,2,global route,-0.12,-0.2,0.06,0,,,flow's global-route estimate (read 0.9 ns light on the window-close path in run full-2); 2 setup endpoints; 112 slew violations repaired with the 30% margin; 3 hold buffers; 33 min
full-3x-route,2026-12-21,6f72cbe,2,detailed route,,,,0,0,,21545 to 0 violations in 8 passes; antenna rounds of 41 and 5 nets back to 0; 0 antenna violations; 1 h 10 min on 14 threads
full-3x-signoff-timing,2026-12-21,6f72cbe,2,sign-off timing,-2.46,-29.31,0.00,,,,signoff run: 122 setup endpoints (func slow; 5 scan inputs from the shift-hold offset; 117 others from -1.116 ns); shift hold met; 2 slew and 2 capacitance pins at slow; routing clean but the top-layer tool item
sramtry,2026-12-22,736bfc0,2,placement,,,,,,,trial on run full-2's placement: SRAM pins whose nets reach beyond 100/150/200/300 um: 379/246/138/43; 138 buffers inserted and legalized at 200 um; not a flow run
full-4-place,2026-12-22,e3d76cd,2,placement,-0.50,-1.24,-0.60,,,,run full-2's placement rebuilt from an empty build folder on a new machine; 12 threads; 17 min from the RTL; floorplan check passed
full-4-cts,2026-12-22,e3d76cd,2,clock tree,-1.15,-7.39,0.00,,,,hold offset on scan_in[0] only; mode func's scan-input bound; 138 SRAM pin buffers at a 200 um reach; 710 hold buffers; 606 trunk nets; 14 threads
full-4-grt,2026-12-22,e3d76cd,2,global route,-0.29,,0.05,0,,,flow's global-route estimate; 133 slew violations repaired; 7 hold buffers; antenna repair 205 to 0 nets; 138 SRAM pin buffers kept
full-4-route,2026-12-22,e3d76cd,2,detailed route,,,,0,0,1363666,21998 to 0 violations in 9 passes; antenna rounds of 38/5/1 nets back to 0; 35 min on 14 threads; 62.4% utilization (cells and macros over the core)
full-4-signoff-timing,2026-12-22,e3d76cd,2,sign-off timing,-1.16,-18.85,0.01,,0,,signoff run: 111 setup endpoints (func slow; lane 0's window close); scan inputs met; hold met in both modes; electrical clean; DRC 3 of 3 in 64 min; LVS 27 of 27; SIGNOFF FAIL on setup and the pending rows
close-region-2,2026-12-22,fa4c86e,2,placement,-6.15,-871.63,-0.54,,,,trial: each window close in a 560 by 400 um region inside its lane and the lane in four boxes round it; legalization stopped (DPL-0017) at the default reach; with a 1000 um reach the lanes scattered; not kept
td-virtual,2026-12-22,faf74ff,2,placement,,,,,,,trial: timing-driven global placement inside the lane fences with no resizer change kept (GPL_KEEP_OVERFLOW = 0); its first iteration (virtual) stopped with RSZ-2008 on a 48-load inverter net of lane 1; not kept
full-4-antenna-strict,2026-12-22,e3d76cd,2,antenna,,,,,,,stricter copy of the kit's antenna deck (protection through a diode only) on run full-4's filled GDS: 3 gates over 200 (216.1 and 209.3 inside the L1 sample buffer memory; 200.3 in lane 1); 25 min on 4 threads
skew,2026-12-22,faf74ff,2,clock tree,-0.05,-0.05,0.05,,,,trial on run full-4's tree database: 37 delay cells on the clock pins of 34 window-close registers took setup from -1.15 to -0.10 ns; a repair after them to -0.05 ns with 35 hold buffers; placement estimate at sign-off's factors
full-5a-cts,2026-12-22,b091341,2,clock tree,-0.76,-4.30,-1.25,,,,useful skew before the first repair: 794 cells on 440 registers; hold repair stopped short (83 hold buffers); stopped in global routing; not kept
full-5-cts,2026-12-22,8ef9a93,2,clock tree,-0.06,-0.14,0.00,,,,useful skew after the first repair: 31 cells on 28 window-close registers; 31 more hold buffers; 627 trunk nets; run full-4's placement
full-5-grt,2026-12-22,8ef9a93,2,global route,-0.19,,0.06,0,,,flow's global-route estimate; 109 slew violations repaired; 24 hold buffers; antenna repair 220 to 0 nets
full-5-route,2026-12-22,8ef9a93,2,detailed route,,,,0,0,,to 0 violations; antenna rounds of 29 and 1 nets back to 0; 14 threads
full-5-signoff-timing,2026-12-22,8ef9a93,2,sign-off timing,-0.36,-11.78,0.03,,,,signoff run: 93 setup endpoints (func slow; loop filter record word; lane 0 context inputs; window close -0.324 ns); hold met; electrical 19 of 19; clocks port skew in mode shift 1.828 ns against 1.2 on three skewed registers
full-6-cts,2026-12-22,097b974,2,clock tree,-0.25,-1.71,0.00,,,,repairs to 0.35 ns of setup slack; first repair 971 endpoints under the margin; skew capped at the mean arrival plus 1.0 ns: 23 cells on 19 of 22 registers; 741 hold buffers; 138 SRAM pin buffers; 620 trunk nets; 8 min
full-6-grt,2026-12-22,097b974,2,global route,-0.10,-0.4,0.06,0,,,flow's global-route estimate; setup repair from -0.612 ns (439 endpoints under the margin) to -0.103 ns in 129 s; 3 hold buffers; antenna repair 209 to 0 nets
full-6-route,2026-12-22,097b974,2,detailed route,,,,0,0,,to 0 violations; antenna rounds of 5 and 2 nets back to 0; 14 threads
full-6-signoff-timing,2026-12-22,097b974,2,sign-off timing,-0.61,-9.55,-0.02,,,,signoff run: 33 setup endpoints (func slow; 31 in lane 0's window close; loop filter P-code and NCOs now met); hold -0.017 ns at one skewed register; one SRAM output at 67.03 fF against 64; clocks met (capped registers 0.956 to 0.991 ns past the mean)
full-7a-cts,2026-12-22,b10e6f9,2,clock tree,,,,,,,skew with a full parasitic estimate after each cell: 16 s a register; stopped after 56 registers; not kept
full-7b-cts,2026-12-22,e309935,2,clock tree,-0.85,-8.09,0.00,,,,skew aimed at 1.0 ns with a hold floor of 0.15 ns: 472 cells on 385 of 443 registers; the worst registers held to one small cell or none; stopped at global route
full-7c-cts,2026-12-22,57d0b3a,2,clock tree,-0.37,-1.62,0.00,,,,hold floor 0.0 ns: 502 cells on 392 of 443 registers; integrators[7] one sd2_1; stopped at global route
full-7-cts,2026-12-22,63f8800,2,clock tree,-0.30,-1.31,0.00,,,,skew aimed at 1.0 ns within the mean arrival plus 1.1 ns and a hold floor of -0.5 ns: 506 cells on 392 of 443 registers; hold repair at 0.12 ns (385 buffers); 377 SRAM pin buffers; 851 trunk nets; 7 min
full-7-grt,2026-12-22,63f8800,2,global route,0.30,,,0,,,flow's global-route estimate; setup repair from -0.460 ns (157 endpoints under the margin) to +0.299 ns; 48 hold buffers; antenna repair 207 to 0 nets
full-7-route,2026-12-22,63f8800,2,detailed route,,,,0,0,,to 0 violations; antenna rounds of 776 and 64 violations back to 0; 14 threads
full-7-signoff-timing,2026-12-22,63f8800,2,sign-off timing,-0.45,-1.55,0.08,,,,signoff run: 9 setup endpoints (func slow; 7 in lane 0's window close at the skew's limits; loop filter word[16]; lane 1 store_data[31]); hold met (+0.085 func +0.076 shift); electrical 19 of 19; clocks 13 of 13
full-8-cts,2026-12-23,2c809ec,2,clock tree,,-0.37,0.00,,,,clean checkout; fine skew step (sg13g2_buf_1) and cap at the mean plus 1.15 ns: 706 delay cells on 427 of 443 window-close registers; 393 hold buffers; placement as run full-4 (mean arrival 2.956 ns)
full-8-grt,2026-12-23,2c809ec,2,global route,,,,,,,GRT-0232 (routing congestion too high) during the hold repair after the setup repair; run stopped and the fine step backed out
eco-5,2026-12-23,b95823a,2,timing ECO,0.12,0.00,0.08,,18,,run full-7's routed database; func round in the view of the extracted wires: 15 cells resized and 3 buffers; 39 nets touched; routing rounds around held nets ended at 5/6/18 markers; spliced and extracted again: setup +0.12 ns and hold +0.08 ns (flow constraints)
eco-6,2026-12-23,4c0cad9,2,timing ECO,,,,,217,,as eco-5 with every held net within 1 um of a cell on a touched net released (1349 nets); 217 markers after round 1; stopped
eco-7,2026-12-23,bccff9b,2,timing ECO,,,,,40,,as eco-5 with every held net within 0.5 um of a changed cell released (249 nets); 40 markers after round 1; stopped
full-9-place,2026-12-23,4c0cad9,2,placement,,-1.24,,,,,clean checkout with make signoff VARIANT=eco; 12 threads; same placement as run full-4
full-9-cts,2026-12-23,4c0cad9,2,clock tree,,-1.31,0.00,,,,as run full-7: 506 skew cells on 392 of 443 window-close registers; 385 hold buffers at 0.12 ns
full-9-grt,2026-12-23,4c0cad9,2,global route,,,,0,,,157 endpoints repaired; 48 hold buffers; antenna repair 207 to 0 nets; 13 min
full-9-route,2026-12-23,4c0cad9,2,detailed route,,,,0,0,,0 violations; 31 min on 12 threads
full-9-eco,2026-12-23,bccff9b,2,timing ECO,0.12,0.00,0.08,,,,func round on the routed database: 15 cells resized and 3 buffers; +0.12 ns setup and +0.08 ns hold in the view of the extracted wires (flow constraints); shift round nothing to repair
full-9-eco-route,2026-12-23,e6b83ac,2,timing ECO routing,,,,0,0,,every signal net routed again on the ECO's placement (flow/eco_reroute.tcl and the main flow's detailed routing); 0 violations; antenna rounds back to 0
full-9-signoff-timing,2026-12-23,e6b83ac,2,sign-off timing,0.08,0.00,0.07,,0,,signoff run on the ECO's database: setup met (+0.077 ns func slow); hold +0.076 func fast and +0.073 shift fast; electrical 17 of 19 (two loads of u_core/net7330 over the slew limit at slow after the reroute); DRC 3 of 3 in 66 min; LVS 27 of 27; verdict SIGNOFF FAIL (slack on the stale setup row; electrical; routing open on the tool row)
full-10-route,2026-12-23,53756aa,2,detailed route,,,,0,0,,one make signoff from a clean checkout (eco variant by default); main flow the same databases as runs full-7 and full-9 (cmp); 1 h 11 min to its final GDS on 12 threads
full-10-eco,2026-12-23,53756aa,2,timing ECO,0.10,0.00,0.085,,,,as run full-9: 15 cells resized and 3 buffers; setup and hold in the view of the extracted wires (flow constraints); shift round nothing to repair
full-10-eco-route,2026-12-23,53756aa,2,timing ECO routing,,,,0,0,,every signal wire removed; main flow's guides kept for untouched nets (ECO_GUIDES=keep); detailed routing 21953 to 0 violations in 31 min; antenna rounds 21 and 2 diodes; 0 antenna violations
full-10-signoff-timing,2026-12-23,53756aa,2,sign-off timing,0.089,0.00,0.069,,0,,signoff run on the ECO's database: setup +0.089 ns func slow; hold +0.086 func fast and +0.069 shift fast; slew and capacitance met (u_core/net7330 0.407 pF at slow); DRC 3 of 3 in 57 min; LVS 27 of 27; verdict SIGNOFF FAIL only on the two stale slew rows (electrical) and the tool row (routing open)
full-12-cts,2026-12-23,98e60da,2,clock tree,0.00,0.00,,,,,branch r16-bist-frame (BIST START refused while a frame runs); netlist renamed throughout by the one-line change; 600 skew cells on 436 of 453 window-close registers; the last hold repair stopped on its margin with 18 buffers (RSZ-0064)
full-12-grt,2026-12-23,98e60da,2,global route,,,,457,,,1225 hold endpoints under the 0.12 ns margin (run full-11: 53); incremental global route after the repair GRT-0232 with 457 tiles over by one track in lane 0; run stopped after 1 h 20 min
full-11-route,2026-12-23,487d0d4,2,detailed route,,,,0,0,,one make signoff from a clean checkout on a new machine; main flow 1 h 11 min to its final GDS; detailed routing passes as run full-10
full-11-eco,2026-12-23,487d0d4,2,timing ECO,0.10,0.00,0.085,,,,as run full-10: 15 cells resized and 3 buffers; reroute within the main flow's guides; antenna rounds 21 and 2 diodes; 0 antenna violations
full-11-signoff-timing,2026-12-23,487d0d4,2,sign-off timing,0.089,0.00,0.069,,0,,signoff run on the ECO's database: record the same as run full-10 line for line; electrical 19 of 19; slack 36 of 36; DRC 3 of 3 in 3546 s; LVS 27 of 27; verdict SIGNOFF OPEN (routing open on the tool row only); trunk-check fails on 3634 pin tapers
full-13-route,2026-12-23,47842d6,2,detailed route,,,,0,0,,retimed window close and R16 fix; no skew delay cell; hold buffers 615 + 163 at the tree and 38 at global route; 1985 of 2242 trunk stubs widened; cut off in the timing ECO's routing by a machine shutdown
full-13-base-slack,2026-12-23,47842d6,2,sign-off timing before the ECO,-0.524,-2.098,0.026,,,,signoff run --only slack on the main flow's database: 12 of 12551 endpoints miss; lane 1 record sender to the loop filter -0.524; lane 0 window close -0.330
full-14-signoff,2026-12-23,bbaced9,2,sign-off timing,-0.064,-0.107,0.066,,0,,make signoff from a clean checkout on a new machine; main flow repeats full-13; ECO 42 resizes on 37 cells with a 0.1 ns target; SIGNOFF FAIL on setup (3 window-close endpoints); DRC and LVS pass; trunk-check 262 tapers; views stopped on a missing SDC copy
full-15-signoff,2026-12-23,b4dff91,2,sign-off timing,0.154,0.00,0.048,,0,971435,main flow from full-14's build (stamps unchanged); ECO 85 resizes on 66 cells and 1 buffer with a 0.3 ns target; SIGNOFF OPEN (routing's tool row only); DRC 3 of 3; LVS 27 of 27; trunk-check 245 tapers; views pass at 9c8b543
full-16-grt1,2026-12-24,97be6df,2,global route,,,,110,,,first try: one clock gate for the queue; 60823 cells after synthesis; about 110 overflowing cells left after 12 extra passes in lane 0 along its context SRAM; stopped
full-16-grt2,2026-12-24,9e4c6d5,2,global route,,,,722,,,second try: a clock gate per queue entry (56292 cells); lane 0's pin edge at 84 to 96% placed density; 722 overflowing cells after 25 extra passes; stopped
full-16-grt3,2026-12-24,018103f,2,global route,-0.249,,,0,,,third try: 20 um pin band above the context SRAMs and lane 0's fence 60 um wider; no overflow after 49 extra passes; slack read against a 0.35 ns repair margin
full-16-eco,2026-12-24,018103f,2,timing ECO,0.14,0.00,0.09,,0,,detailed route 0 violations in 51 min; extracted view -0.53 ns before the ECO; 211 resizes and 7 buffers; every signal net rerouted with 0 violations
full-16-signoff,2026-12-24,7744016,2,sign-off timing,-1.0455,-7.043,0.060,,0,1032230,make signoff on the ECO's database; SIGNOFF FAIL on slack (lane 0 window close; 11 endpoints) and clocks (slew 254.76 ps at typ; 2 pins) and crossings (chain 5 ends on an spi_sck flop); routing open on the tool row; DRC 3 of 3; LVS 27 of 27; trunk-check 257 tapers; em-check 78.6%
full-17-grt1,2026-12-24,05c5513,2,global route,,,,,,,scan chain end fix placement (9de0667) and 85 far-register leaf buffers at the tree; reserves 0.65 and 0.5 on Metal2 and Metal3: 43 extra passes then GRT-0232 after the repair's hold buffers (10 to 20 gcells one track over in lane 0's band above its context SRAM); stopped
full-17-grt2,2026-12-24,05c5513,2,global route,,,,,,,trial change on top of the commit and not kept: region adjustments 0.5 and 0.35 over the band above each context SRAM; 38 extra passes; stopped
full-17-grt3,2026-12-24,8bc475c,2,global route,0.074,,,0,,,reserves 0.6 and 0.45: no overflow after 13 extra passes; slack read against a 0.35 ns repair margin; 8 hold buffers; 226 diodes
full-17-eco,2026-12-24,2794ea1,2,timing ECO,-1.48,-5.80,0.09,,0,,detailed route 0 violations in 64 min; extracted view -1.70 ns before the ECO with touched nets now estimated in the view; 38-cell rebuffer chain removed; 264 resizes 8 buffers 22 skew cells; every signal net rerouted with 0 violations; own extraction after the reroute -1.25 ns
full-17-signoff,2026-12-24,2794ea1,2,sign-off timing,-1.2525,-4.546,0.021,,0,1042880,make signoff on the ECO's database; SIGNOFF FAIL on slack (lane 0 window close; 24 endpoints) and clocks (slew 304.19 ps at typ; 4 pins on a non-trunk level-7 net) and crossings (stale entry for a chain ending on an SPI flop; passes with it removed at 6b1f16c); routing open on the tool row; DRC 3 of 3; LVS 27 of 27; trunk-check 376 tapers and 72 narrow segments; em-check 81.3%
full-17b,2026-12-25,84ac486,2,global route and detailed route,-1.401,-62.467,0.055,0,0,,trial not kept: run full-17's placement with the tree of 7141958 (92 far-register leaf buffers) and reserves 0.65 and 0.5 (those of 04dd6fb); no overflow after 16 extra passes; 121 hold buffers; detailed route 0 violations; figures are the flow's own extraction of the routed database at the ECO's factors; worst at lane 0's context SRAM inputs
full-18-grt,2026-12-25,04dd6fb,2,global route,0.351,,,0,,,blockages over the context SRAMs' pin bands at global placement (139 cells left in lane 0's band against 320); tree 104 far-register leaf buffers with setup 0.00 ns in its estimate; no overflow after 22 extra passes; slack read against a 0.35 ns repair margin; no hold buffers; 262 diodes
full-18-route,2026-12-25,04dd6fb,2,detailed route,-0.471,-12.570,0.069,,0,,detailed route 0 violations in 1:45:56 at 7 threads; 4701174 um; figures are the flow's own extraction at the ECO's factors (74 endpoints); clocks and crossings pass in signoff run --only
full-18-signoff-base,2026-12-25,2862718,2,sign-off timing,-0.47069,-12.57,0.029839,,0,1039670,make signoff VARIANT=base on the main flow's database; SIGNOFF FAIL on slack only (74 endpoints); routing open on the tool row; DRC 3 of 3; LVS 27 of 27; clocks 13 of 13; crossings 11 of 11; IR 0.432%; 49.47 mW; trunk-check 301 pin tapers (longest 3.900 um) and none elsewhere; em-check 86.8%
full-18-eco,2026-12-25,2862718,2,timing ECO,-0.223,-0.526,0.060,,0,,view -0.471 ns before and -0.202 ns after 114 cell edits; no skew cell; every signal net rerouted with 0 violations in 2:06:18 at 14 threads; figures are the flow's own extraction of the rerouted database at the ECO's factors (6 endpoints: loop filter word[10] from lane 1's record sender and lane 1's L1 P-code state)
full-18-signoff,2026-12-25,2862718,2,sign-off timing,-0.2226,-0.5262,0.06028,,0,1040590,make signoff on the ECO's database; SIGNOFF FAIL on slack only (6 endpoints: loop filter word[10] from lane 1's record sender and lane 1's L1 P-code state); routing open on the tool row; DRC 3 of 3; LVS 27 of 27; clocks 13 of 13; crossings 11 of 11; IR 0.432%; 49.48 mW; trunk-check 301 pin tapers (longest 3.780 um) and none elsewhere; em-check 86.8%
full-18-eco2,2026-12-25,07f98db,2,timing ECO,0.107,0,0.087,,0,,ECO of commit 07f98db on run full-18's routed database: view -0.471 ns before and +0.125 ns after 151 resize steps and 4 setup buffers in slots of nearby rows and 5 endpoint skew cells; one delay cell in mode shift; every signal net rerouted with 0 violations in 1:18:49 at 14 threads; figures are the flow's own extraction of the rerouted database at the ECO's factors (no endpoint short)
full-18-signoff2,2026-12-25,07f98db,2,sign-off timing,0.107105,0,0.087185,,0,1041037,make signoff on the database of the ECO of commit 07f98db; SIGNOFF OPEN: 27 passed; routing open on the tool row only; DRC 3 of 3; LVS 27 of 27; clocks 13 of 13; crossings 11 of 11; IR 0.432%; 49.49 mW; trunk-check 307 pin tapers (longest 3.780 um) and none elsewhere; em-check 86.9%
