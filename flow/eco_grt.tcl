# Gouda-TRK timing ECO global routing

# Route every net globally
# Every net is routed again with the main flow's layer adjustments, so that every touched net, the new ones included,
# gets guides. An incremental global route of the loaded database gave no guides to the nets that the placement rounds
# had created, and the detailed router then left them unrouted without a message.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_func.sdc
set block [ord::get_db_block]

set fh [open $::env(RESULTS_DIR)/5_eco_placed.touched]
set touched [split [string trim [read $fh]] "\n"]
close $fh

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 50 -verbose

set guided 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "touched net $name is not in the database"
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "\[eco\] [llength $touched] touched nets, $guided with guides"
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
