# Gouda-TRK after the clock tree

# Read the SDC again and time the built tree
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners with margin
# Placement left rebuffer chains that now lie on critical paths (one added 1.9 ns into a window-close integrator), so strip them before repairing against the built tree.
gouda::strip_rebuffers clock
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Route the trunks at double width
# A trunk is a clock net that feeds another part of the tree (a buffer, gate or mux); leaf nets feed only registers and SRAM clock pins.
create_ndr -name clock_trunk \
  -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunks [gouda::clock_trunks]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "\[clock\] [llength $trunks] trunk nets get the double-width rule"

# Stop on bad constraints, macros or supplies
gouda::check_constraints $::env(SDC_FLOW_FILE)
gouda::check_macros
gouda::check_supplies

# Timing after repair
report_wns -max
report_tns -max
report_wns -min
