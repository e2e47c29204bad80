# PIN ORDER
proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Read streams run from the middle of the west edge outward in beat-field
# order, stream 0 to the south and stream 1 to the north.
proc beat_fields {stream} {
  return [concat ${stream}_valid ${stream}_ready [bus ${stream}_tag 0 27] [bus ${stream}_data 0 127]]
}

# LLR handshake, tag and lanes run away from the notch's inner corner
set llr_south_edge [concat llr_valid llr_ready [bus llr_data 0 31]]
set llr_west_edge [concat [bus llr_tag 0 13] [bus llr_data 32 63]]

set south_edge [concat scan_en [bus scan_in 0 7] presetn pclk apb_psel apb_penable apb_pwrite \
  [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31] apb_pready apb_pslverr \
  clk rst_n [bus scan_out 0 7]]

# PLACEMENT
# The outline variables come from floorplan.tcl, which sources this file.
set pin_length 0.288

# Each pin goes on the nearest track of its layer, its shape inside the die
# and touching the edge. Edge is "west" or "east" for a vertical edge with
# the die on that side of it, "south" or "north" for a horizontal one.
proc place_edge_pins {pins side edge start step layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set position $start
  set index 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {double([$layer getWidth]) / $::dbu}]
    if {$side in {west east}} {
      set track [nearest_track [$grid getGridY] $position]
      set x [expr {$side eq "east" ? $edge + $::pin_length / 2 : $edge - $::pin_length / 2}]
      place_pin -pin_name $pin -layer $layer_name -location [list $x $track] -pin_size [list $::pin_length $width]
    } else {
      set track [nearest_track [$grid getGridX] $position]
      set y [expr {$side eq "north" ? $edge + $::pin_length / 2 : $edge - $::pin_length / 2}]
      place_pin -pin_name $pin -layer $layer_name -location [list $track $y] -pin_size [list $width $::pin_length]
    }
    set position [expr {$position + $step}]
    incr index
  }
}

proc nearest_track {grid position} {
  set target [expr {round($position * $::dbu)}]
  set best [lindex $grid 0]
  foreach coordinate $grid {
    if {abs($coordinate - $target) < abs($best - $target)} {
      set best $coordinate
    }
  }
  return [expr {double($best) / $::dbu}]
}

# West edge, M6 only, because M4 is blocked by the macros at the edge.
set stream_pitch 0.192
set middle [expr {$die_height / 2.0}]
place_edge_pins [beat_fields rs0] east 0 [expr {$middle - $stream_pitch / 2}] -$stream_pitch {M6}
place_edge_pins [beat_fields rs1] east 0 [expr {$middle + $stream_pitch / 2}] $stream_pitch {M6}

# South edge, centred under the logic block, on M5 and M7 over the macros.
set south_pitch 0.48
set logic_center [expr {($logic_west + $notch_x) / 2.0}]
set south_start [expr {$logic_center - $south_pitch * ([llength $south_edge] - 1) / 2.0}]
place_edge_pins $south_edge north 0 $south_start $south_pitch {M5 M7}

# Notch inner edges, starting clear of the corner.
set llr_pitch 0.96
set corner_clearance 2.0
place_edge_pins $llr_south_edge south $notch_y [expr {$notch_x + $corner_clearance}] $llr_pitch {M5}
place_edge_pins $llr_west_edge west $notch_x [expr {$notch_y + $corner_clearance}] $llr_pitch {M4}

# Every signal port must have a place above
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin place: $unplaced"
}
