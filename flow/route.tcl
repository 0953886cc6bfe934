# Gouda-TRK before global routing

# Release the lane fences
# Antenna repair legalizes its diodes without the lane groups, and a diode left inside a fence it does not belong to can't be legalized (DPL-0036). The fences have placed the lanes, so they are dropped here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "\[route\] lane fences released"

# Reserve capacity per layer
# Metal2 carries most pin escapes and crowds the detailed router first, so global routing leaves it the most room.
# With reserves of 0.6 on Metal2 and 0.45 on Metal3, run full-17 routed, but the carry nets of lane 0's window close
# came out up to twice as heavy as in run full-16 at 0.65 and 0.5 with the same placement of the close, and setup there
# fell from -0.09 to -1.70 ns before the ECO. The tree of commit 7141958 on run full-17's placement routed at 0.65 and
# 0.5 with no overflow after 16 extra passes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Edges and loads with margin
# The repair at global routing keeps the tree's margins (flow/clock.tcl): 30% of slew and 20% of capacitance. They are
# set here rather than in the configuration, so that placement, which reads the same variables, is not changed.
# The repair after global routing works to the same setup margin as the tree's (flow/clock.tcl), since the
# global-route estimate reads long nets lighter than sign-off's extraction.
set ::env(SETUP_SLACK_MARGIN) 0.35
# And to the hold margin of the tree's last hold repair (flow/clock.tcl), since sign-off can read a skewed register
# below the flow's estimate.
set ::env(HOLD_SLACK_MARGIN) 0.12
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
