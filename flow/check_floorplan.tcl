# Run as: openroad -exit -no_init -db DATABASE flow/check_floorplan.tcl

# TARGETS
set utilization_target [expr {[info exists ::env(ICC_UTILIZATION_TARGET)] ? $::env(ICC_UTILIZATION_TARGET) : 52.0}]
set outline_frozen [expr {[info exists ::env(ICC_OUTLINE_FROZEN)] ? $::env(ICC_OUTLINE_FROZEN) : 0}]
set utilization_tolerance 1.0   ;# points, once the outline is frozen
set utilization_ceiling 60.0    ;# before that
set open_density_ceiling 60.0
set channel_width_limit 10.0    ;# um, facing macros closer than this form a channel
set macro_orients {R0 R180 MX MY}
set top_signal_layer M7

set failures {}
proc fail {message} {
  lappend ::failures $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FLOORPLAN FAIL: no database loaded"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc um2 {value} { return [expr {double($value) / $::dbu / $::dbu}] }
proc plain {name} { return [string map {\\ {}} $name] }

# GEOMETRY HELPERS
proc polygon_points {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  # the closing point repeats the first
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc polygon_area {points} {
  set sum 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set sum [expr {$sum + wide($x1) * $y2 - wide($x2) * $y1}]
  }
  return [expr {abs($sum) / 2.0}]
}

# Strict inside test, so callers shrink boxes by one unit first.
proc point_inside {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y)} {
      set cross [expr {$x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

proc box_inside {points x1 y1 x2 y2} {
  set x1 [expr {$x1 + 1}]
  set y1 [expr {$y1 + 1}]
  set x2 [expr {$x2 - 1}]
  set y2 [expr {$y2 - 1}]
  foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
    if {![point_inside $points $x $y]} {
      return 0
    }
  }
  foreach point $points {
    lassign $point x y
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

proc overlap_area {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

set die_points [polygon_points [$block getDieAreaPolygon]]
set core_points [polygon_points [$block getCoreAreaPolygon]]
set core_area [polygon_area $core_points]

# INSTANCES
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER COVER COVER_BUMP RING PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
    lappend cells $inst
  }
}

# MACROS
set macro_area 0
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + wide([$box getDX]) * [$box getDY]}]
  set orient [$inst getOrient]
  if {$orient ni $macro_orients} {
    fail "macro $name is in $orient, only $macro_orients keep the fins in one direction"
  }
  if {![box_inside $core_points [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "macro $name lies outside the core L"
  }
  set designed [odb::dbStringProperty_find $inst icc_designed_place]
  if {$designed eq "NULL"} {
    fail "macro $name has no designed place recorded"
  } else {
    lassign [$designed getValue] x y designed_orient
    lassign [$inst getLocation] actual_x actual_y
    if {$x != $actual_x || $y != $actual_y || $designed_orient ne $orient} {
      fail [format "macro %s is at (%.3f, %.3f) %s, designed (%.3f, %.3f) %s" $name \
        [um $actual_x] [um $actual_y] $orient [um $x] [um $y] $designed_orient]
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlap_area [$a getBBox] [$b getBBox]] > 0} {
      fail "macros [plain [$a getName]] and [plain [$b getName]] overlap"
    }
  }
}

# MACROS AGAINST A0
# B0 keeps A0's floorplan, so with A0's database given every macro must stand where and as A0 placed it.
if {[info exists ::env(ICC_REFERENCE_ODB)] && ![file exists $::env(ICC_REFERENCE_ODB)]} {
  fail "A0's database $::env(ICC_REFERENCE_ODB) does not exist"
} elseif {[info exists ::env(ICC_REFERENCE_ODB)]} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(ICC_REFERENCE_ODB)
  set reference_places [dict create]
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set reference_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  puts "macros against A0: [llength $macros] here, [dict size $reference_places] in A0"
  foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $reference_places $name]} {
      fail "macro [plain $name] is not in A0"
      continue
    }
    lassign [dict get $reference_places $name] x y orient
    lassign [$inst getLocation] actual_x actual_y
    if {$x != $actual_x || $y != $actual_y || $orient ne [$inst getOrient]} {
      fail [format "macro %s moved from A0's (%.3f, %.3f) %s to (%.3f, %.3f) %s" [plain $name] \
        [um $x] [um $y] $orient [um $actual_x] [um $actual_y] [$inst getOrient]]
    }
    dict unset reference_places $name
  }
  foreach name [dict keys $reference_places] {
    fail "macro [plain $name] of A0 is missing"
  }
}

# CHANNELS
# Two macros side by side with a gap under the limit, overlapping over more
# than half their height, bound a channel.
set channels {}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap [expr {[$box_b xMin] - [$box_a xMax]}]
    set low [expr {max([$box_a yMin], [$box_b yMin])}]
    set high [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$gap > 0 && $gap <= $channel_width_limit * $dbu && 2 * ($high - $low) > [$box_a getDY]} {
      lappend channels [list [$box_a xMax] $low [$box_b xMin] $high]
    }
  }
}
set channel_area 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set channel_area [expr {$channel_area + wide($x2 - $x1) * ($y2 - $y1)}]
}

# UTILIZATION
# Cells outside the L are judged once placement is legal, with every cell on
# a row, since global placement lets cells overhang the core edge.
set row_origins [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_origins $y [list $x [[$row getSite] getWidth]]
}
set legal 1
set cell_area 0
set channel_cell_area 0
set outside 0
foreach inst $cells {
  set box [$inst getBBox]
  set area [expr {wide([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set channel_cell_area [expr {$channel_cell_area + $area}]
      break
    }
  }
  if {![point_inside $core_points $x $y]} {
    incr outside
  }
  if {$legal} {
    lassign [$inst getLocation] cell_x cell_y
    if {![dict exists $row_origins $cell_y]} {
      set legal 0
    } else {
      lassign [dict get $row_origins $cell_y] row_x site
      if {($cell_x - $row_x) % $site} {
        set legal 0
      }
    }
  }
}
if {!$legal} {
  puts "cells: not legalized, $outside with their centre outside the core L"
} elseif {$outside} {
  fail "$outside cells lie outside the core L"
}

set free_area [expr {$core_area - $macro_area}]
set open_area [expr {$free_area - $channel_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set open_density [expr {100.0 * ($cell_area - $channel_cell_area) / $open_area}]
set channel_density [expr {$channel_area > 0 ? 100.0 * $channel_cell_area / $channel_area : 0.0}]

puts [format "core L %.0f um2, macros %.0f um2, cells %.0f um2 (taps, ties and buffers in, fill and decap out)" \
  [um2 $core_area] [um2 $macro_area] [um2 $cell_area]]
puts [format "utilization over the L less the macros: %.1f%% (target %.1f%%)" $utilization $utilization_target]
puts [format "channels: %d, %.0f um2, cell density %.1f%%" [llength $channels] [um2 $channel_area] $channel_density]
puts [format "open area: %.0f um2, cell density %.1f%% (ceiling %.1f%%)" [um2 $open_area] $open_density $open_density_ceiling]

if {$outline_frozen} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is off its target of %.1f%%" $utilization $utilization_target]
  }
} elseif {$utilization > $utilization_ceiling} {
  fail [format "utilization %.1f%% is above %.1f%%, allowed until the outline is frozen" $utilization $utilization_ceiling]
}
if {$open_density > $open_density_ceiling} {
  fail [format "open-area density %.1f%% is above %.1f%%" $open_density $open_density_ceiling]
}

# THRESHOLD VOLTAGE
# Counted as the flow's own reports count it: CORE cells only, so taps and macros stay out.
set slvt_ceiling 28.0
set core_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr core_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {$core_cells ? 100.0 * $slvt_cells / $core_cells : 0.0}]
puts [format "SLVT: %d of %d cells, %.1f%% (ceiling %.1f%%)" $slvt_cells $core_cells $slvt_share $slvt_ceiling]
if {$slvt_share > $slvt_ceiling} {
  fail [format "SLVT share %.1f%% is above %.1f%%" $slvt_share $slvt_ceiling]
}

# LOGIC BAND
# The narrowest vertical gap between macros stacked in one column, and the
# band between the south macros and the notch's inner corner.
set corridor {}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_b yMin] >= [$box_a yMax] && min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin])} {
      lappend corridor [expr {[$box_b yMin] - [$box_a yMax]}]
    }
  }
}

# NOTCH
# The inner corner is the die's one concave vertex.
set notch_corner {}
set count [llength $die_points]
set winding 0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $die_points $i] x1 y1
  lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
  set winding [expr {$winding + wide($x1) * $y2 - wide($x2) * $y1}]
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $die_points [expr {($i + $count - 1) % $count}]] x0 y0
  lassign [lindex $die_points $i] x1 y1
  lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
  set turn [expr {wide($x1 - $x0) * ($y2 - $y1) - wide($y1 - $y0) * ($x2 - $x1)}]
  if {($turn < 0) == ($winding > 0)} {
    set notch_corner [list $x1 $y1]
  }
}
if {[llength $corridor]} {
  puts [format "corridor between stacked macros: %.2f um" [um [tcl::mathfunc::min {*}$corridor]]]
}
if {[llength $notch_corner]} {
  lassign $notch_corner corner_x corner_y
  set band_floor 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $corner_x - 20 * $dbu && [$box xMin] < $corner_x && [$box yMax] <= $corner_y} {
      set band_floor [expr {max($band_floor, [$box yMax])}]
    }
  }
  puts [format "band under the notch's inner corner: %.2f um" [um [expr {$corner_y - $band_floor}]]]
} else {
  fail "the die has no notch"
}

# PINS
set die_box [$block getDieArea]
proc pin_side {box} {
  global die_box notch_corner
  if {[$box xMin] == [$die_box xMin]} {
    return west
  }
  if {[$box yMin] == [$die_box yMin]} {
    return south
  }
  if {[llength $notch_corner]} {
    lassign $notch_corner x y
    if {[$box xMax] == $x && [$box yMin] >= $y} {
      return notch_west
    }
    if {[$box yMax] == $y && [$box xMin] >= $x} {
      return notch_south
    }
  }
  return other
}

proc wanted_side {name} {
  if {[regexp {^rs[01]_} $name]} {
    return {west}
  }
  if {[regexp {^llr_} $name]} {
    return {notch_west notch_south}
  }
  return {south}
}

# Order along an edge: handshake, tag and data, in bit order
proc field_rank {name} {
  if {[regexp {_valid$} $name]} {
    return 0
  }
  if {[regexp {_ready$} $name]} {
    return 1
  }
  if {[regexp {_tag\[(\d+)\]$} $name -> bit]} {
    return [expr {2 + $bit}]
  }
  if {[regexp {_data\[(\d+)\]$} $name -> bit]} {
    return [expr {100 + $bit}]
  }
  return -1
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set side [pin_side $box]
      if {$side ni [wanted_side $name]} {
        fail "pin $name is on the $side edge, wanted [join [wanted_side $name] { or }]"
      }
      set direction [$layer getDirection]
      if {($side in {west notch_west} && $direction ne "HORIZONTAL") || ($side in {south notch_south} && $direction ne "VERTICAL")} {
        fail "pin $name on the $side edge is on [$layer getName], which runs [string tolower $direction]"
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name is on [$layer getName], above $top_signal_layer"
      }
      if {![box_inside $die_points [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "pin $name lies outside the die"
      }
      set center [expr {$side in {west notch_west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend edge_pins $side [list $center $name]
    }
  }
}

# LLR order: ranks rise with the distance from the inner corner on both edges.
foreach side {notch_west notch_south} {
  if {![dict exists $edge_pins $side]} {
    continue
  }
  set previous -1
  foreach entry [lsort -integer -index 0 [dict get $edge_pins $side]] {
    set rank [field_rank [lindex $entry 1]]
    if {$rank <= $previous} {
      fail "LLR order broken at [lindex $entry 1] on the $side edge"
      break
    }
    set previous $rank
  }
}

# Read streams: each stream's fields in order along the west edge.
foreach stream {rs0 rs1} {
  set entries {}
  foreach entry [expr {[dict exists $edge_pins west] ? [dict get $edge_pins west] : {}}] {
    if {[string match ${stream}_* [lindex $entry 1]]} {
      lappend entries $entry
    }
  }
  set ranks {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend ranks [field_rank [lindex $entry 1]]
  }
  if {$ranks ne [lsort -integer -increasing $ranks] && $ranks ne [lsort -integer -decreasing $ranks]} {
    fail "$stream pins on the west edge are not in beat-field order"
  }
}

# ROUTING LAYERS
set max_level [$block getMaxRoutingLayer]
if {$max_level < 1} {
  fail "no routing layers are set in the database"
} elseif {$max_level > $top_level} {
  fail "signal routing is allowed up to [[$tech findRoutingLayer $max_level] getName], above $top_signal_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above $top_signal_layer"
}

# SCAN CHAINS
# A chain runs from scan_in[k] through buffers, lockup latches and the SI
# pins of scan flops to scan_out[k].
# The nearest SI pin or scan output behind a net, looking through pass cells
# breadth first, so functional loads on a flop output are not followed.
proc next_stage {net} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
    set passes {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [plain [$bterm getName]]]} {
          return [list end [plain [$bterm getName]]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|DLL|INV)} $master]} {
          lappend passes $inst
        }
      }
    }
    set front {}
    foreach inst $passes {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend front $out
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chains {}
set stitched 1
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {![string match {scan_in\[*\]} $name]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set steps 0
  set ending ""
  while {$net ne "NULL" && $steps < 100000} {
    set stage [next_stage $net]
    if {[llength $stage] == 0} {
      break
    }
    lassign $stage kind item
    if {$kind eq "end"} {
      set ending $item
      break
    }
    incr flops
    set net [output_net $item]
    incr steps
  }
  if {$ending eq ""} {
    set stitched 0
    fail "chain $name stops after $flops flops and reaches no scan output"
    break
  }
  lappend chains [list $name $flops $ending]
}
if {[llength $chains] == 0} {
  fail "no scan chain found"
} elseif {$stitched} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [lindex $chain 1]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chains: [llength $chains], $shortest to $longest flops"
  if {$longest - $shortest > 1} {
    fail "scan chains differ by [expr {$longest - $shortest}] flops"
  }
}

# SPARE CELLS
# Every cluster of the plan must be complete, fixed, compact and at its site, and every register of the logic
# must lie within one pitch (Manhattan) of a cluster's centre.
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] spares.tcl]
set spare_sites [spare_sites $block]
set spare_reach [expr {$spare_pitch * $dbu}]
set site_tolerance [expr {3.0 * $dbu}]
set cluster_span [expr {4.0 * $dbu}]
set cluster_centres {}
if {[llength $spare_sites] != $spare_clusters} {
  fail "spare cells: the floorplan gives [llength $spare_sites] cluster sites, the plan has $spare_clusters"
}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  set boxes {}
  set missing 0
  foreach cell [spare_cells $cluster] {
    lassign $cell name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail "spare cell $name is a [[$inst getMaster] getName], the plan has a $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "spare cell $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$missing} {
    fail "spare cluster $cluster lacks $missing of its [llength [spare_cells $cluster]] cells"
  }
  if {![llength $boxes]} continue
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  if {$x2 - $x1 > $cluster_span || $y2 - $y1 > $cluster_span} {
    fail [format "spare cluster %d spreads over %.2f x %.2f um" $cluster [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
  }
  if {$cluster < [llength $spare_sites]} {
    lassign [lindex $spare_sites $cluster] kind site_x site_y
    if {abs($centre_x - $site_x) + abs($centre_y - $site_y) > $site_tolerance} {
      fail [format "spare cluster %d (%s) is centred at (%.2f, %.2f) um, its site is (%.2f, %.2f) um" $cluster $kind \
        [um $centre_x] [um $centre_y] [um $site_x] [um $site_y]]
    }
  }
  lappend cluster_centres [list $centre_x $centre_y]
}

set registers 0
set far_registers 0
set farthest 0
set farthest_name ""
foreach inst $cells {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach centre $cluster_centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [plain [$inst getName]]
  }
  if {$nearest > $spare_reach} {
    incr far_registers
  }
}
# Global placement lets registers lie over macros, so their reach is judged once cells are on rows
if {!$legal} {
  puts [format "spare cells: %d clusters of %d, register reach not judged before legalization" \
    [llength $cluster_centres] [llength [spare_cells 0]]]
} else {
  puts [format "spare cells: %d clusters of %d, farthest register %.1f um from a cluster (%s), reach %.1f um" \
    [llength $cluster_centres] [llength [spare_cells 0]] [um $farthest] $farthest_name $spare_pitch]
}
if {$legal && $far_registers} {
  fail [format "spare cells: %d of %d registers lie more than %.1f um from a cluster" $far_registers $registers $spare_pitch]
}

# VERDICT
foreach failure $failures {
  puts "FLOORPLAN FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS"
