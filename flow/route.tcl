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
# With 0.65 on Metal2 and 0.5 on Metal3, lane 0's band above its context SRAM, where its window close and context
# register gather, needed 43 to 49 extra global-route passes, and at one placement the repair's incremental routes
# after the hold buffers left 10 to 20 gcells there one track over capacity (GRT-0232). The detailed router has
# resolved that band with no violation, so both reserves are 0.05 smaller.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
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
