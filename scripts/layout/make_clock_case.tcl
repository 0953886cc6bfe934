# Clock-check test database

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag clock-case
::layout::require_env {ODB SDC BAD}
::layout::read_design $::env(ODB) $::env(SDC)

# Cut one core_clk register off its tree
set pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  lappend pins [list [get_full_name $pin] $pin]
}
if {[llength $pins] == 0} {
  ::layout::stop "no core_clk register"
}
lassign [lindex [lsort -index 0 $pins] [expr {[llength $pins] / 2}]] name pin
set iterm [sta::sta_to_db_pin $pin]
::layout::say "disconnecting $name from [[$iterm getNet] getName]"
$iterm disconnect
odb::write_db [ord::get_db] $::env(BAD)
::layout::say "wrote $::env(BAD)"
set channel [open $::env(BAD).pin w]
puts $channel $name
close $channel
