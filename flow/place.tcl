# Gouda-TRK after detailed placement

# Tie cells beside their macro pins
# A tie cell placed with its lane can drive its SRAM pin over up to a millimetre of Metal2, past the pin's slew limit.
# Each leaves its lane and moves 12 um outside the macro edge nearest the pin, where the legalizer below finds it a site.
set block [ord::get_db_block]
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set box [$load getBBox]
        set macro [[$load getInst] getBBox]
        if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
          set y [expr {[$macro yMin] - [gouda::dbu 12]}]
        } else {
          set y [expr {[$macro yMax] + [gouda::dbu 12]}]
        }
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $inst setLocation [$box xMin] $y
        $inst setPlacementStatus PLACED
        incr moved_ties
        break
      }
    }
  }
}
puts "\[place\] $moved_ties tie cells moved beside their macro pins"
detailed_placement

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
