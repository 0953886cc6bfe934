run,date,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-l3,2026-12-20,7dea7ef,3,synthesis,,,,,,2029088,61462 logic cells; trial synthesis
synth-l2,2026-12-20,7dea7ef,2,synthesis,,,,,,1754668,44293 logic cells; LANES chosen
