# Chip timing model of one corner

foreach name {NETLIST LIBS SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "\[views\] FAIL environment variable $name is not set"
    exit 1
  }
}
foreach path [concat $::env(NETLIST) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    puts "\[views\] FAIL $::env(CORNER): no file $path"
    exit 1
  }
}

# Read the corner's cells and the netlist
puts "\[views\] $::env(CORNER): reading libraries and $::env(NETLIST)"
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design gouda_trk

# Read the corner's parasitics
# The netlist is read rather than the database, because the database spells some clock net names with an
# escaped / where the parasitics and the netlist have a plain one.
puts "\[views\] $::env(CORNER): reading $::env(SPEF)"
read_spef $::env(SPEF)

# Check the annotation
# A driver may go without parasitics only when it is a port, which meets its pad cell on the bond pad without a
# wire, or when nothing loads it (the tree's dummy loads).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set ports 0
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    incr ports
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
regexp {Found ([0-9]+) partially} $annotation -> partial
puts "\[views\] $::env(CORNER): unannotated drivers: $ports ports, $unloaded without a load, [llength $loaded] with a load; $partial partially annotated"
if {[llength $loaded] > 0 || $partial != 0} {
  puts "\[views\] FAIL $::env(CORNER): drivers with loads but no parasitics: [lrange $loaded 0 4]"
  exit 1
}

# Read the mode's constraints
# The clock trees are built, so their latency is propagated, as sign-off times them.
puts "\[views\] $::env(CORNER): reading $::env(SDC)"
source $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the model
write_timing_model -library_name gouda_trk_func_$::env(CORNER) -cell_name gouda_trk $::env(OUT)
puts "\[views\] $::env(CORNER): wrote $::env(OUT)"
