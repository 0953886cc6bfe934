# Gouda-TRK timing ECO: every signal net routed again, from the ECO's placement
#
# The routing rounds (flow/eco_freeze.py, flow/eco_route.tcl) hold every untouched net as fixed wires. On run full-7's
# ECO (17 cells changed, 39 nets touched) they ended at 5, 6 and 17 Metal2 markers when released only near the markers
# of the round before, and at 40 after one round when the held nets beside the changed cells were released as well:
# each released net is routed afresh along its whole length and meets other held nets. So the ECO's last step is the
# main flow's own detailed routing on the ECO's placement: every signal wire is removed here, every net gets guides
# from one global route with the main flow's layer adjustments (flow/route.tcl), and the variant's detailed routing,
# antenna repair and fill follow as in the main flow. The placement and the cells are the ECO's, unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_func.sdc
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  $net clearGuides
}
puts "\[eco\] wires removed from $removed signal nets"

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 50 -verbose

# Without guides the detailed router leaves a net unrouted without a message (runs eco-2 and eco-3)
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 940 "[llength $unguided] nets of several pins have no guides, such as [lrange $unguided 0 4]"
}
puts "\[eco\] every signal net of several pins has guides"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
