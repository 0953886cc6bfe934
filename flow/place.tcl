# Gouda-TRK after detailed placement

# Repair setup at the slow corner, so that placed timing shows what the RTL allows
# Hold waits for the clock tree, whose insertion delays decide it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# Strip the rebuffer chains and repair again
if {[gouda::strip_rebuffers place] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}
detailed_placement
check_placement -verbose

# Supply pins of repair buffers
global_connect

# Stop on bad constraints, macros or supplies
gouda::check_constraints $::env(SDC_FLOW_FILE)
gouda::check_macros
gouda::check_supplies

# Timing at the slow corner, estimated from placement
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
set channel [open $report a]
puts $channel "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
puts "\[place\] [exec head -4 $report]"

# Layout picture
save_image -resolution 2.0 $::env(REPORTS_DIR)/3_place.png
