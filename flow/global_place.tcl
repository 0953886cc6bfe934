# Gouda-TRK before global placement

# Blockages over the row-less areas around the SRAMs
# The floorplan cuts the rows within the halo of every SRAM and over a further band along each context memory's pin
# edge (flow/floorplan.tcl), but global placement spreads cells by area and does not see cut rows: in run full-17 it
# left 320 cells (4,463 um2) centred in the 30 um above lane 0's context memory, which legalization then pushed into
# the rows above, at up to 98% of their area in 100 um bins, where the global router later met its overflow. A hard
# placement blockage over each such area keeps global placement out; flow/scan.tcl removes them again after it, so
# that the only blockage left in the database is the keep-out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [gouda::dbu $::env(SRAM_HALO)]
set band [gouda::dbu $::env(SRAM_PIN_BAND)]
set ::gouda::placement_bands {}
set bands 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y2 [expr {[$box yMax] + $halo}]
  if {[string match {*u_ctx*} [$inst getName]]} {
    set y2 [expr {$y2 + $band}]
    incr bands
  }
  set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y2 [expr {min([$core yMax], $y2)}]
  lappend ::gouda::placement_bands [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
if {$bands < 2} {
  utl::error FLW 950 "expected two to four context memories to block along, found $bands"
}
puts "\[place\] [llength $::gouda::placement_bands] placement blockages over the SRAMs and their halos, $bands with a pin band, for global placement"
