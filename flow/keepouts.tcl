# Obstructions that the flow lays only while the detailed router runs, and removes before the database is
# written: at markers that a route left against an obstruction, and along the notch edges. Sourced by
# flow/route.tcl and flow/eco_routed.tcl.
source [file join [file dirname [info script]] notch.tcl]

# KEEP-OUTS AT OBSTRUCTION MARKERS
# The router can end with a marker between a wire and an obstruction that it does not clear in any later
# iteration. The ECO routes those nets again; for that round each such marker is covered by an obstruction on
# its layer, 0.1 um larger on every side, so that the router has to leave the spot, and the covers are removed
# before the database is written. On its own this did not clear B0's two markers beside the notch, since the
# router kept the same track; those are the case for the keep-outs along the notch edges below.
proc marker_keepouts {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $unit)}]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set keepouts {}
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
    if {![string match *obstruction* $sources]} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "keep-outs: router report names layer $layer_name, which the technology does not have"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $unit) - $margin}] [expr {round($y1 * $unit) - $margin}] \
      [expr {round($x2 * $unit) + $margin}] [expr {round($y2 * $unit) + $margin}]]
    puts "keep-outs: marker against an obstruction on $layer_name at ($x1, $y1) is kept out for the round"
  }
  return $keepouts
}

# KEEP-OUTS ALONG THE NOTCH EDGES
# A wire on the last track beside a notch edge is legal along its length, but a via at its end puts a landing
# on the layer across, and that landing comes within the wide-metal spacing of the obstruction there: the M4
# landing of an M5 wire 82 nm from the west-facing edge, and the M6 landing of an M7 wire beside the 0.2 um
# strip that the grid stage lays on M2, M3, M6 and M7 (flow/pdn.tcl). The router left both through all its
# iterations, also with the marker's own spot kept out, since it then moved the via along the same track.
# While the detailed router runs (the first route and the ECO's), each layer that runs along a notch edge loses
# 0.1 um more beside the edge than the grid stage took, so that its last track is not used: M3, M5 and M7 along the west-facing edge, M2, M4 and M6
# along the south-facing one. M4 and M5, whose LLR pins stand on those edges, keep their pins' layer free,
# and the layers on either side of a pin's layer (M3 and M5 beside the M4 pins of the west-facing edge, M4 and
# M6 beside the M5 pins of the south-facing one) stay free within 0.25 um of each pin: the first release run,
# with the keep-outs running past the pins, ended its ECO route at 25 markers that the router did not clear,
# since a via onto a pin then landed within the wide-metal spacing of a keep-out. B0's ECO kept these out from
# run r09 on; both variants' first routes keep them out too, since the cause is the notch, not the ECO.
# The spans of an edge from low to high left between the given intervals.
proc edge_spans {low high intervals} {
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

proc edge_keepouts {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corner [notch_corner $block]
  lassign $corner notch_x notch_y
  set strip [expr {round(0.2 * $unit)}]
  set extra [expr {round(0.1 * $unit)}]
  # Pins on the notch edges, as intervals along each edge, widened by 0.25 um.
  set window [expr {round(0.25 * $unit)}]
  set west_pins {}
  set south_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
          lappend west_pins [list [expr {[$box yMin] - $window}] [expr {[$box yMax] + $window}]]
        } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
          lappend south_pins [list [expr {[$box xMin] - $window}] [expr {[$box xMax] + $window}]]
        }
      }
    }
  }
  set keepouts {}
  foreach {layer_name taken pin_side} [list M3 $strip 1 M5 0 1 M7 $strip 0] {
    set pins [if {$pin_side} {set west_pins} else {list}]
    foreach span [edge_spans $notch_y [$die yMax] $pins] {
      lassign $span low high
      lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {$notch_x - $taken - $extra}] $low [expr {$notch_x - $taken}] $high]
    }
  }
  foreach {layer_name taken pin_side} [list M2 $strip 0 M4 0 1 M6 $strip 1] {
    set pins [if {$pin_side} {set south_pins} else {list}]
    foreach span [edge_spans $notch_x [$die xMax] $pins] {
      lassign $span low high
      lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        $low [expr {$notch_y - $taken - $extra}] $high [expr {$notch_y - $taken}]]
    }
  }
  puts "keep-outs: the last track along the notch edges is kept out while the router runs on M2 to M7, with gaps at\
    [llength $west_pins] and [llength $south_pins] pins"
  return $keepouts
}

proc remove_keepouts {keepouts} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "keep-outs: [llength $keepouts] keep-outs removed"
}
