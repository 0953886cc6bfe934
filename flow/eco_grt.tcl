# Gouda-TRK timing ECO: global routing of the touched nets
#
# Input: 5_eco_placed.odb from the placement rounds (flow/eco.tcl) and the list of touched nets, whose wires those
# rounds removed. Global routing starts from the guides that the routed database keeps, so every other net counts
# with its own route, and reroutes the touched nets only. A touched net is marked for that by taking one of its pins
# off and on again, which the incremental global router records like any other netlist change.
# Output: 5_eco_grt.odb, with new guides for the touched nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_func.sdc
set block [ord::get_db_block]

set fh [open $::env(RESULTS_DIR)/5_eco_placed.touched]
set touched [split [string trim [read $fh]] "\n"]
close $fh

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set marked 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "touched net $name is not in the database"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr marked
  } elseif {[llength [$net getBTerms]] == 0} {
    utl::error FLW 932 "touched net $name has no pins"
  }
}
global_route -end_incremental
puts "\[eco\] [llength $touched] touched nets, $marked marked for global routing"
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
