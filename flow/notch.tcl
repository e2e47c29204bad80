# The notch's inner corner: the one vertex of the die polygon that lies on no side of its bounding box.
# Sourced by flow/pdn.tcl and flow/keepouts.tcl.
proc notch_corner {block} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set corner {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set corner [list $x $y]
    }
  }
  if {![llength $corner]} {
    error "the die has no notch corner"
  }
  return $corner
}
