# Gouda-TRK wire parasitics from the clock tree on
#
# Placement estimates its wires at 1.4 times the platform's capacitance at the slow corner (flow/layer_rc.tcl). From
# the tree on, repair works on the routes themselves, and at that factor it could not converge: the first run with it
# ended the tree at -2.0 ns and global routing at -1.0 ns on one window-close path, and its repairs left more
# congestion than the incremental global route could clear (GRT-0232). From the tree on, the flow takes sign-off's own
# factors: 1.12 at the slow corner and 0.88 at the fast one, with edges held to 1 ns by the SDC against the long nets
# that the estimate reads light.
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
