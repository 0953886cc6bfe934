# Gouda-TRK before global placement

# Blockages over the pin bands of the context memories
# The floorplan cuts the rows within the halo of every SRAM and over a further band along each context memory's pin
# edge (flow/floorplan.tcl), but global placement spreads cells by area and does not see cut rows: in run full-17 it
# left 320 cells (4,463 um2) centred in the 30 um above lane 0's context memory, which legalization then pushed into
# the rows above, at up to 98% of their area in 100 um bins, where the global router later met its overflow. A hard
# placement blockage over the halo and band above each context memory keeps most cells out of them. Blockages over
# the other SRAMs' halos are left out: global placement counts every blockage into the fixed area of each lane fence
# (GPL-0301 at 402% for lane 0). flow/scan.tcl removes these blockages after global placement, so that the only one
# left in the database is the keep-out.
set block [ord::get_db_block]
set halo [gouda::dbu $::env(SRAM_HALO)]
set band [gouda::dbu $::env(SRAM_PIN_BAND)]
set ::gouda::placement_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {*u_ctx*} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::gouda::placement_bands [odb::dbBlockage_create $block \
    [$box xMin] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo + $band}]]
}
if {[llength $::gouda::placement_bands] < 2} {
  utl::error FLW 950 "expected two to four context memories to block along, found [llength $::gouda::placement_bands]"
}
puts "\[place\] [llength $::gouda::placement_bands] placement blockages over the context memories' pin bands, for global placement"
