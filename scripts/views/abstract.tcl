# Chip abstract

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

# Write the abstract
# Obstructions are bloated to whole layers over the occupied area, because the chip is placed whole on a board or
# in a package and nothing is meant to route over it.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "\[views\] wrote $::env(OUT)"
