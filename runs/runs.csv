run,date,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-l3,2026-12-20,7dea7ef,3,synthesis,,,,,,2029088,61462 logic cells; trial synthesis
synth-l2,2026-12-20,7dea7ef,2,synthesis,,,,,,1754668,44293 logic cells; LANES chosen
place-norepair,2026-12-20,bcd993f,2,placement,-9.27,-4931.40,-0.61,,,2184513,no timing repair at placement; core area
place-repair,2026-12-20,4c97e88,2,placement,-0.36,-1.57,-0.61,,,2184513,setup repair after detailed placement; 55.7% placed utilization
place-rebuffer,2026-12-20,b206963,2,placement,-0.29,-0.66,-0.61,,,2184513,rebuffer chains removed and repaired again; 55.7% placed utilization
cts-1,2026-12-20,b206963,2,clock tree,-0.83,-10.78,0.00,,,2184513,SPI recovery and MOSI setup bind; trial outside CI
