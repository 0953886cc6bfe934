# Gouda-TRK timing ECO: every signal net routed again, from the ECO's placement
#
# The routing rounds (flow/eco_freeze.py, flow/eco_route.tcl) hold every untouched net as fixed wires. On run full-7's
# ECO (17 cells changed, 39 nets touched) they ended at 5, 6 and 17 Metal2 markers when released only near the markers
# of the round before, and at 40 after one round when the held nets beside the changed cells were released as well:
# each released net is routed afresh along its whole length and meets other held nets. So the ECO's last step is the
# main flow's own detailed routing on the ECO's placement: every signal wire is removed here, and the variant's
# detailed routing, antenna repair and fill follow as in the main flow. The placement and the cells are the ECO's.
#
# Guides (ECO_GUIDES):
#   keep  (default) each net keeps the guides of 5_eco_grt.odb. There the global route of flow/eco_grt.tcl gave new
#         guides to the touched nets and to the nets that the ECO created, and left every net that still had its wires
#         with the main flow's guides (run full-9's database: 64,803 nets with the main flow's guides, 28 touched and
#         3 new nets with new ones). The untouched nets are then routed again within the guides that the main flow's
#         slew, capacitance and timing repair at global routing was judged on.
#   fresh every guide is dropped and every net is routed globally again with the main flow's layer adjustments
#         (flow/route.tcl). In run full-9 that changed the guides of 14,290 nets and gave u_core/net7330, a
#         repair buffer's net across lanes 0 and 1, 184 guides against 77: its wire went from 0.415 to 0.785 pF at the
#         slow corner, and two of its loads broke the slew limit at sign-off in both modes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_func.sdc
set block [ord::get_db_block]

set guides [expr {[info exists ::env(ECO_GUIDES)] ? $::env(ECO_GUIDES) : "keep"}]
if {$guides ni {keep fresh}} {
  utl::error FLW 941 "ECO_GUIDES is $guides, not keep or fresh"
}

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
  if {$guides eq "fresh"} {
    $net clearGuides
  }
}
puts "\[eco\] wires removed from $removed signal nets, guides: $guides"

if {$guides eq "fresh"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 50 -verbose
}

# Without guides the detailed router leaves a net unrouted without a message (runs eco-2 and eco-3)
set unguided {}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    } else {
      incr guided
    }
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 940 "[llength $unguided] nets of several pins have no guides, such as [lrange $unguided 0 4]"
}
puts "\[eco\] every signal net of several pins has guides ($guided nets)"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
