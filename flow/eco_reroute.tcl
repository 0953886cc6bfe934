# Gouda-TRK timing ECO reroute

# Remove every signal wire
# Each net keeps the guides of 5_eco_grt.odb: new ones for the touched and the new nets, the main flow's for every
# other net. The untouched nets are then routed within the guides that the main flow's repairs at global routing were
# judged on, since new guides lengthened some of them past their slew limit.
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
}
puts "\[eco\] wires removed from $removed signal nets"

# Refuse nets without guides
# The detailed router leaves a net without guides unrouted and reports nothing.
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
