# Standard-cell density in windows of a database: the area of the cells (taps and fill left out) that overlaps
# each window, over the window's area. Read by hand, not by a stage; it gave the notch-corner table of
# doc/floorplan.rst (section Notch corner screen) from the tree-stage databases.
#   ICC_DB=build/b0/5_cts.odb openroad -exit -no_init flow/window_density.tcl
# The windows (x1 y1 x2 y2 in um) can be given in ICC_WINDOWS; the default is the band's top rows near the
# notch's inner corner.
set windows {{160 101 166 105.6} {168 101 174 105.6} {174 101 180 105.6} {180 101 186 105.6} {200 101 206 105.6}}
if {[info exists ::env(ICC_WINDOWS)]} {
  set windows $::env(ICC_WINDOWS)
}
read_db $::env(ICC_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach window $windows {
  lassign $window x1 y1 x2 y2
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAP* [$master getName]] || [string match *FILL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min([$box xMax] / $unit, $x2) - max([$box xMin] / $unit, $x1)}]
    set dy [expr {min([$box yMax] / $unit, $y2) - max([$box yMin] / $unit, $y1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
      incr cells
    }
  }
  puts [format "window x %g to %g, y %g to %g um: %d cells, %.1f%%" $x1 $x2 $y1 $y2 $cells \
    [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}
