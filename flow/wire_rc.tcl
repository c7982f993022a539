# Wire and via parasitics for the estimates of every stage, matched to the
# extraction that sign-off times with: the platform's OpenRCX rules
# (IHP_rcx_patterns.rules), with about 11% more resistance and capacitance at
# the slow corner and 11% less at the fast one, and 20 ohm for each cut of
# Via1 to Via4 (4 for TopVia1, 2.2 for TopVia2). The per-layer figures are the
# platform's correlation values (setRC.tcl), which fit the same rules at
# nominal. Units are kohm/um and pF/um.
set wire_rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set wire_rc_vias {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
foreach {corner factor} {slow 1.11 fast 0.89} {
  foreach {layer r c} $wire_rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $factor}] \
      -capacitance [expr {$c * $factor}]
  }
  foreach {via r} $wire_rc_vias {
    set_layer_rc -corner $corner -via $via -resistance $r
  }
  set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $factor}] \
    -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $factor}] \
    -capacitance [expr {1.44812E-04 * $factor}]
}
