# Wire and via parasitics for the estimates of every stage, matched to the
# extraction that sign-off times with: the platform's OpenRCX rules
# (IHP_rcx_patterns.rules) with 12% more capacitance at the slow corner and 12%
# less at the fast one, resistance as extracted at both, as sign-off scales its
# one extraction, and a nominal 20 ohm for each cut of Via1 to Via4 (4 for
# TopVia1, 2.2 for TopVia2).
#
# The per-layer figures below are nominal. They were fitted by least squares
# to the slow extraction of run r12's routed database (5,143 sampled signal
# nets, routed length per layer and via count against each net's extracted
# resistance and capacitance), and divided by the 1.11 that the flow's slow
# extraction then applied to both. The platform's own
# setRC.tcl, which the flow used before, gives Metal5 less than half the
# extracted capacitance and Metal2 and Metal3 several times the resistance, so
# that long nets, which run on Metal5, came out 1.55 times heavier after
# extraction than the stages had estimated (run r12).
# Units are kohm/um and pF/um.
set wire_rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 4.41E-04 1.459E-04
  Metal3 4.41E-04 1.554E-04
  Metal4 4.41E-04 1.784E-04
  Metal5 4.41E-04 1.883E-04
}
set wire_rc_vias {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
# before routing, a net's length is its Steiner tree's, with no layers or vias:
# the fit's capacitance, and its resistance with the vias of long nets (about
# one in 50 um) folded in
set wire_rc_signal {8.1E-04 1.667E-04}
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach {layer r c} $wire_rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
  }
  foreach {via r} $wire_rc_vias {
    set_layer_rc -corner $corner -via $via -resistance $r
  }
  lassign $wire_rc_signal r c
  set_wire_rc -corner $corner -signal -resistance $r -capacitance [expr {$c * $factor}]
  set_wire_rc -corner $corner -clock -resistance $r -capacitance [expr {$c * $factor}]
}
