# Gouda-TRK after the clock tree

# Port budgets count from the registers' mean clock arrival, known only now
set ::clock_tree_built 1
source $::env(SDC_FLOW_FILE)
estimate_parasitics -placement

# Setup, then hold at both corners with margin
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Stop on bad constraints, macros or supplies
gouda::check_constraints $::env(SDC_FLOW_FILE)
gouda::check_macros
gouda::check_supplies

# Timing after repair
report_wns -max
report_tns -max
report_wns -min
