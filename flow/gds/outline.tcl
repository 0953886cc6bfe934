# Die and keep-out for the finished GDS

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(OUTLINE_FILE) w]

# Write a box in microns
proc write_box {out kind box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_box $out die [$block getDieArea]

# Every hard placement blockage is kept free of Activ and GatPoly fill
set keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  write_box $out keepout [$blockage getBBox]
  incr keepouts
}
close $out

if {$keepouts == 0} {
  utl::error FLW 960 "no hard placement blockage in $::env(ODB_FILE), so the keep-out is missing"
}
puts "\[gds\] die and $keepouts keep-out written to $::env(OUTLINE_FILE)"
