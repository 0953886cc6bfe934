# Gouda-TRK timing ECO: detailed routing of the touched nets, with every other net held
#
# Input: the round's frozen database (ECO_FROZEN_NAME) from flow/eco_freeze.py. Every net that the ECO did not touch or release is a special net with
# its wires as fixed special wires, and the touched and released nets have no wires but their global routing guides.
# The detailed router therefore routes those nets afresh and writes no other net again. (It writes every net that it
# loads again, and that rewrite left clock nets open in run eco-1 and broke signal nets in trial eco-clk.)
# Antenna repair runs in the last round, or in a clean one, only while check_antennas finds a violation, for up to three
# passes, each followed by a detailed route.
# Output: the round's routed database (ECO_ROUTED_NAME) and the router's report of what it could not clear,
# 5_eco_route_drc.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROZEN_NAME) 5_eco_func.sdc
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

# A round that ends with violations hands them to the next round (flow/eco_release.py), so only the last round, or a
# clean one, repairs antennas: each repair is followed by a whole detailed route.
set report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
set route_args [list -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1 -or_seed 42 -output_drc $report]
proc gouda_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 933 "the detailed router wrote no report $report"
  }
  set fh [open $report]
  set count [regexp -all -line {^violation type:} [read $fh]]
  close $fh
  return $count
}
file delete -force $report
detailed_route {*}$route_args
set violations [gouda_violations $report]
puts "\[eco\] $violations violations after detailed routing"
if {$violations == 0 || $::env(ECO_LAST_ROUND)} {
  # check_antennas decides first. In run eco-2 the round's own wires had no antenna violation, yet repair_antennas
  # returned true (GRT-0012: 0), and each detailed route after it loaded the round's wires again: the count rose from
  # 228 to 866 and one touched net lost its wire. A repair therefore runs only on a violation that check_antennas
  # reports, and at most three times, as in the stock flow's loop.
  set pass 0
  while {[check_antennas] && $pass < 3} {
    incr pass
    repair_antennas
    puts "\[eco\] antenna repair pass $pass"
    detailed_route {*}$route_args
  }
  puts "\[eco\] $pass antenna repair passes, [gouda_violations $report] violations after them"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTED_NAME)
