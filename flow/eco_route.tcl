# Gouda-TRK timing ECO: detailed routing of the touched nets, with every other net held
#
# Input: 5_eco_frozen.odb from flow/eco_freeze.py. Every net that the ECO did not touch or release is a special net with
# its wires as fixed special wires, and the touched and released nets have no wires but their global routing guides.
# The detailed router therefore routes those nets afresh and writes no other net again. (It writes every net that it
# loads again, and that rewrite left clock nets open in run eco-1 and broke signal nets in trial eco-clk.)
# Antenna repair runs for up to three rounds, each followed by a detailed route.
# Output: 5_eco_routed.odb and the router's report of what it could not clear, 5_eco_route_drc.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_frozen.odb 5_eco_func.sdc
set block [ord::get_db_block]

set free 0
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isSpecial]} {
    incr held
  } else {
    incr free
  }
}
puts "\[eco\] $free nets to route, $held nets held"

set route_args [list -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1 -or_seed 42 \
  -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
detailed_route {*}$route_args
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![repair_antennas]} {
    break
  }
  puts "\[eco\] antenna repair round $pass"
  detailed_route {*}$route_args
}
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
