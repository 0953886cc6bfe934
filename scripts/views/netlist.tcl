# Chip netlist

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "\[views\] FAIL environment variable $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "\[views\] FAIL no database $::env(ODB)"
  exit 1
}

# Read the signed database
puts "\[views\] reading $::env(ODB)"
read_db $::env(ODB)

# Leave out fill, decaps, pad ring fillers and corners, and bond pads, as the flow's own netlist does
# The antenna diodes stay in, although the flow's own netlist drops them, because sign-off's parasitics name their
# pins. Without them 667 drivers read back unannotated.
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER COVER COVER_BUMP PAD_SPACER} || [string match sg13g2_fill_* $name]
        || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"} {
      lappend left_out $name
    }
  }
}
puts "\[views\] left out: [join [lsort $left_out] " "]"

# Write the netlist
write_verilog -remove_cells $left_out $::env(OUT)
puts "\[views\] wrote $::env(OUT)"
