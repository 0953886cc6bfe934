# Gouda-TRK timing ECO: global routing of the placed ECO database
#
# Input: 5_eco_placed.odb from the placement rounds (flow/eco.tcl) and the list of touched nets, whose wires those
# rounds removed. Every net is routed globally, with the layer adjustments of the base run (flow/route.tcl), so that
# every touched net, the new ones included, gets guides. The held nets' guides are dropped again when they are frozen
# (flow/eco_freeze.py); a released net is routed within its new ones.
# An incremental global route from the loaded database, with each touched net marked by taking a pin off and on again,
# gave no guides to any net that the placement rounds had created: 2,164 of the 6,577 touched nets of run eco-3 kept
# none, and the detailed router left them unrouted without a message (eco-2's and eco-3's splice found the first of them,
# u_core/g_lane[0].u_lane/u_close/net8828, "not routed"). flow/eco_freeze.py now refuses a touched net without guides.
# Output: 5_eco_grt.odb.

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
