# OUTLINE
# Derived in doc/floorplan.rst. The die is a 3:2 box less its north-east
# corner, and utilization counts over the core L less the macros, so the box
# is solved with the core inset included. The cell area is the one figure to
# set again when the outline is frozen.
set cell_area 7500.0          ;# um2, placed netlist plus tree and hold repair
set utilization 0.52
set aspect 1.5
set notch_width_share 0.35
set notch_height_share 0.40
set margin 1.08               ;# die edge to core, four rows
set channel 5.0               ;# pins-to-pins, um
set channel_limits {4.5 6.0}
set corridor_limit 3.0        ;# um between the north and south rows
set south_pairs 6
set north_pairs 3

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "$flow_home/platforms/asap7"}]
set build [expr {[info exists ::env(ICC_BUILD)] ? $::env(ICC_BUILD) : "build/icc"}]
set netlist [expr {[info exists ::env(ICC_NETLIST)] ? $::env(ICC_NETLIST) : "$build/1_synth.v"}]

# LIBRARIES AND NETLIST
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef

# The kit's logic views repeat a timing group on an output port
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

read_verilog $netlist
link_design [expr {[info exists ::env(ICC_TOP)] ? $::env(ICC_TOP) : "icc"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# MACROS BY QUERY
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_keys [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_history\.g_context\[(\d)\]\.u_group\.g_bank\[(\d)\]\.u_sram\.u_macro$} $name -> context bank]} {
    dict set macro_keys "history $context $bank" $inst
  } elseif {[regexp {^u_coef\.u_sram_(back|lateral)\.u_macro$} $name -> kind]} {
    dict set macro_keys "coef $kind" $inst
  } else {
    error "fakeram_256x128 instance $name matches no floorplan slot"
  }
}
set macro_count [dict size $macro_keys]
if {$macro_count != 2 * ($south_pairs + $north_pairs)} {
  error "found $macro_count macros, the arrangement holds [expr {2 * ($south_pairs + $north_pairs)}]"
}
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# BOX FROM CELL AREA
# Core L area = k*H^2 - P*m + 4*m^2, with perimeter P = 2*(1 + aspect)*H,
# because the L has five convex corners and one concave one.
set core_target [expr {$cell_area / $utilization + $macro_area}]
set k [expr {$aspect * (1.0 - $notch_width_share * $notch_height_share)}]
set b [expr {2.0 * (1.0 + $aspect) * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {($b + sqrt($b * $b - 4.0 * $k * $c)) / (2.0 * $k)}]

set row_height 0.27
set site_width 0.054
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set die_height [snap_up $height $row_height]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
set notch_x [expr {$die_width - [snap [expr {$notch_width_share * $die_width}] $site_width]}]
set notch_y [expr {$die_height - [snap [expr {$notch_height_share * $die_height}] $row_height]}]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement spreads over the core's bounding box, so the notch is
# blocked for it
create_blockage -region [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_width $die_height]

puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um, inner corner (%.3f, %.3f)" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]

# MACRO ARRANGEMENT
# Pairs face pins to pins across a channel and stand back to back, six along
# the south edge from the west corner and three at the west end of the north
# edge. The logic takes the rest of the west arm, the band under the notch and
# the east end of the south band.
if {$channel < [lindex $channel_limits 0] || $channel > [lindex $channel_limits 1]} {
  error [format "channel %.2f um is outside %.1f to %.1f um" $channel {*}$channel_limits]
}
set core_width [expr {$die_width - 2.0 * $margin}]
set arm_width [expr {$notch_x - 2.0 * $margin}]
set pair_pitch [expr {2.0 * $macro_width + $channel}]
set south_band [expr {$south_pairs * $pair_pitch}]
set north_band [expr {$north_pairs * $pair_pitch}]
set corridor [expr {$die_height - 2.0 * $margin - 2.0 * $macro_height}]
if {$south_band > $core_width} {
  error [format "south band: %d pairs at %.2f um channels need %.2f um, the core is %.2f um wide" \
    $south_pairs $channel $south_band $core_width]
}
if {$north_band > $arm_width} {
  error [format "north band: %d pairs need %.2f um, the west arm is %.2f um wide" $north_pairs $north_band $arm_width]
}
if {$corridor < $corridor_limit} {
  error [format "the north and south rows leave %.2f um between them, below %.1f" $corridor $corridor_limit]
}
set south_y $margin
set north_y [expr {$die_height - $margin - $macro_height}]
set logic_west [expr {$margin + $north_band}]

# Pair slots, west to east. Control pins (address, enables, clock) sit at
# the macro's top in R0, so south macros use MY and R0 and north ones R180
# and MX to face those pins to the corridor between the rows.
set pair_slots [dict create]
for {set pair 0} {$pair < $south_pairs} {incr pair} {
  dict set pair_slots "south $pair" [list [expr {$margin + $pair * $pair_pitch}] $south_y MY R0]
}
for {set pair 0} {$pair < $north_pairs} {incr pair} {
  dict set pair_slots "north $pair" [list [expr {$margin + $pair * $pair_pitch}] $north_y R180 MX]
}

# The coefficient pair trades 512 bits with the logic (write data from the
# staging buffer, read data to the row registers and the buffer), four times a
# history group's 128, so it takes the north slot beside the logic block.
set history_pairs {
  0 {{north 0} {north 1}}
  1 {{south 0} {south 1}}
  2 {{south 2} {south 3}}
  3 {{south 4} {south 5}}
}
set coef_pair {north 2}

proc place_in_slot {inst slot side} {
  lassign [dict get $::pair_slots $slot] x y left_orient right_orient
  if {$side eq "right"} {
    set x [expr {$x + $::macro_width + $::channel}]
    set orient $right_orient
  } else {
    set orient $left_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # place_macro snaps the pins onto M4 tracks and may step past the core
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax]} {
    set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orient -allow_overlap
  }
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  odb::dbStringProperty_create $inst icc_designed_place "[lindex $location 0] [lindex $location 1] $orient"
}

dict for {key inst} $macro_keys {
  if {[lindex $key 0] eq "history"} {
    lassign $key - context bank
    set slot [lindex [dict get $history_pairs $context] [expr {$bank / 2}]]
    set side [expr {$bank % 2 ? "right" : "left"}]
  } else {
    set slot $coef_pair
    set side [expr {[lindex $key 1] eq "back" ? "left" : "right"}]
  }
  place_in_slot $inst $slot $side
}

puts [format "macros: channel %.3f um, pair pitch %.3f um, south band %.3f of %.3f um, north band %.3f of %.3f um, corridor %.3f um" \
  $channel $pair_pitch $south_band $core_width $north_band $arm_width $corridor]

# ROWS AND TAPS
# Rows stop half a micron short of the pin edge for access to the M4 pins.
# Every row, even in a channel, gets a tap at both ends because the kit's
# endcap is its tap cell.
set halo 0.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source [file join [file dirname [info script]] pins.tcl]

write_db $build/2_floorplan.odb
