read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.4f [expr {double($value) / $::units}]]
}

# edge and centre of each signal pin; the supply pins are stripes across the
# die and are described by the abstract alone
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] shapes, expected one"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] boxes, expected one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge left
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge right
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge bottom
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge top
    set position $x
  } else {
    error "pin $name at ([microns $x], [microns $y]) is on no edge of the die"
  }
  lappend rows [list $edge $position $name $layer $x $y]
}

# order along each edge from the origin upward or rightward
set stream [open $::env(PIN_CSV) w]
puts $stream "pin,edge,order,layer,x_um,y_um"
foreach edge {left bottom right top} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge position name layer x y
    incr order
    puts $stream "$name,$edge,$order,$layer,[microns $x],[microns $y]"
  }
}
close $stream
puts "pin order: [llength $rows] signal pins in $::env(PIN_CSV)"
