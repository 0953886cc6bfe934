# Gouda-TRK timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
# The placement and global-route estimates read long nets 40 to 90% light, so repair uses the wires as extracted by flow/eco_extract.tcl. OpenRCX gives the nominal corner, and the setup margin stands in for the slow corner's higher RC.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_base.spef
}
puts "\[eco\] before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell and net before the edits
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
}

# Move the tie cells of macro pins next to their pins
# Each tie cell was placed with its lane and drives one SRAM pin over up to a millimetre of Metal2, which breaks the SRAM pin's slew limit.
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
        $inst setLocation [$box xMin] $y
        $inst setPlacementStatus PLACED
        incr moved_ties
        break
      }
    }
  }
}
puts "\[eco\] $moved_ties tie cells moved beside their macro pins"

# Repair slew, capacitance, setup and hold against the extracted wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "\[eco\] [dict size $touched] nets touched, $destroyed wires removed"

# Route the touched nets again
global_route -end_incremental
set route_args [list -droute_end_iter 64 -verbose 1 -or_seed 42 \
  -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas

# Fill and supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing after the ECO, from freshly extracted wires, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
puts "\[eco\] after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
