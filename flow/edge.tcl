source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_db $build/7_1_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# NOTCH EDGES
# The router treats the outside of the die as an obstruction, and one route ran an M6 wire 69 nm from the
# notch's west-facing edge, under the spacing that the next block's wires need. A 0.2 um strip of M6
# obstruction along both inner edges of the notch keeps wires off them. The LLR pins there are on M4 and M5.
set die [$block getDieArea]
set inner_x [$die xMax]
set inner_y [$die yMax]
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set inner_x $x
    set inner_y $y
  }
}
if {$inner_x == [$die xMax]} {
  error "the die has no notch corner"
}
set strip [expr {round(0.2 * $dbu)}]
set layer [$tech findLayer M6]
set strips [list \
  [list [expr {$inner_x - $strip}] $inner_y $inner_x [$die yMax]] \
  [list $inner_x [expr {$inner_y - $strip}] [$die xMax] $inner_y]]

# A net goes when the box of its pins, widened by 5 um for detours, reaches a strip. So do the nets that the
# ECO route left with a marker.
set detour [expr {5 * $dbu}]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {![llength $boxes]} continue
  set nx1 inf
  set ny1 inf
  set nx2 -inf
  set ny2 -inf
  foreach box $boxes {
    set nx1 [expr {min($nx1, [$box xMin] - $detour)}]
    set ny1 [expr {min($ny1, [$box yMin] - $detour)}]
    set nx2 [expr {max($nx2, [$box xMax] + $detour)}]
    set ny2 [expr {max($ny2, [$box yMax] + $detour)}]
  }
  foreach box $strips {
    lassign $box x1 y1 x2 y2
    if {$nx2 > $x1 && $nx1 < $x2 && $ny2 > $y1 && $ny1 < $y2} {
      dict set nets [$net getName] $net
    }
  }
}
set handle [open $reports/7_1_eco_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set nets $name $net
  }
}
close $handle
foreach box $strips {
  odb::dbObstruction_create $block $layer {*}$box
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "edge: [dict size $nets] nets routed again"

# ROUTE
set_thread_count $::env(ICC_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/7_2_edge_drc.rpt -verbose 1
set handle [open $reports/7_2_edge_summary.txt w]
puts $handle "nets routed again [dict size $nets]"
puts $handle "router markers [drc_count $reports/7_2_edge_drc.rpt]"
close $handle

write_db $build/7_2_edge.odb
