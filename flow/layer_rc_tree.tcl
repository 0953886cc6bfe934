# Gouda-TRK wire parasitics from the clock tree on

# Take sign-off's own capacitance factors
# At placement's factor of 1.4 the repairs from the tree on could not converge on the window close, and their buffers
# left more congestion than the incremental global route could clear (GRT-0232). The SDC holds edges to 1 ns against
# the long nets that these factors read light.
source [file join [file dirname [info script]] layer_rc.tcl]
set gouda_rc_scale {slow 1.12 fast 0.88}
foreach {corner scale} $gouda_rc_scale {
  foreach {layer r c} $gouda_layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
puts "\[rc\] from the clock tree on, wire capacitance scaled per corner: $gouda_rc_scale"
