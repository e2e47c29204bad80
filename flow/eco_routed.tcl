# Repairs that the ECO makes on the routed layout where ICC_ROUTED_REPAIR is 1 (both variants by default). Sourced by eco.tcl.
source [file join [file dirname [info script]] keepouts.tcl]

# SETUP IN PASSES
# The resizer has no wire estimate on a routed database, so a net on any cell that timing repair changes, a
# threshold swap included, is timed without its wire from then on, and the repair looks better than it is. On
# B0 a single repair to a 25 ps margin ended at +27.7 ps on that view, the extraction after the round's route
# gave -1.3 ps, and a repair to 15 ps had missed by 0.16 ps before. Setup is therefore repaired in passes:
# after each pass the extracted parasitics are read again, which gives every net that still exists its
# routed wire back, and the next pass repairs what that timing shows, until the worst slack on it is 20 ps
# or four passes have run. On B0's route the second pass reached +23.7 ps on the extracted wires.
# The passes only resize cells and swap their threshold. A move that changes a net's pins (a pin swap, a buffer
# removed or inserted, a gate cloned) leaves that net's extracted wire without the new pin when the wires are
# read back, and the pin is then timed with no wire at all: in run r10's B0, pin swaps on a 37-load select net
# hid 74 ps of wire delay to one OAI22 input, the passes read +22.7 ps and sign-off -10.7 ps on that path.
set routed_setup_margin 25
set routed_setup_target 20
set routed_setup_passes 4

proc read_back_wires {spef summary label} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(ICC_SDC)
  slack_summary $summary $label
}

# HOLD IN PASSES
# Hold is repaired the same way: after each pass the extracted wires are read back and the next pass repairs
# what they show, until the worst hold slack at FF is 10 ps or three passes have run. On A0 a single repair to
# 15 ps at the macros' write-data pins came back at +0.4 to +0.7 ps after the round's route (runs r06 to r09).
set routed_hold_target 10
set routed_hold_passes 3

proc routed_hold_repair {spef summary} {
  set ff [sta::find_scene ff]
  for {set pass 1} {$pass <= $::routed_hold_passes} {incr pass} {
    repair_timing -hold -hold_margin $::hold_margin -verbose
    read_back_wires $spef $summary "hold pass $pass, wires read back"
    set worst [sta::time_sta_ui [sta::worst_slack_scene $ff min]]
    puts [format "eco: hold pass %d, %.1f ps on the extracted wires" $pass $worst]
    if {$worst >= $::routed_hold_target} break
  }
}

proc routed_setup_repair {spef summary} {
  set ss [sta::find_scene ss]
  for {set pass 1} {$pass <= $::routed_setup_passes} {incr pass} {
    repair_timing -setup -setup_margin $::routed_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
      -skip_buffering -skip_gate_cloning -verbose
    read_back_wires $spef $summary "setup pass $pass, wires read back"
    set worst [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
    puts [format "eco: setup pass %d, %.1f ps on the extracted wires" $pass $worst]
    if {$worst >= $::routed_setup_target} break
  }
}

# SLOW NETS
# The resizer judges slew on its own wire estimate, not on the extracted route. On B0's first full route one
# repair buffer drove 59 sinks spread over 22 x 29 um in the channel between the two coefficient macros; the
# extracted route gave them 393 ps of slew at SS against the limit of 320 ps, and repair_design, run on the
# same database, saw no violation there. A net whose loads exceed the slew limit after repair_design, timed on
# the extracted parasitics, gets its loads split into groups of at most 12 within 20 um, and each group is
# driven by a buffer. The buffer stands at the group's centre, or, for a group more than 20 um from the driver,
# halfway along the wire to it, so that a long wire to a lone load is cut in two; a place over a macro or in
# the notch moves along that line to the nearest free one. The buffers are kept from timing repair, which
# would remove them again.
set split_group_size 12
set split_group_span 20.0
set split_buffers {}

# Places where a buffer cannot stand: the macros with 1 um around them, the placement blockages (the notch),
# and the outside of the core.
proc buffer_place_free {x y} {
  set block [ord::get_db_block]
  set halo [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

proc buffer_place {driver_x driver_y x y} {
  set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $::unit}]
  if {$distance <= $::split_group_span} {
    return [list $x $y]
  }
  foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set place_x [expr {round($x + $share * ($driver_x - $x))}]
    set place_y [expr {round($y + $share * ($driver_y - $y))}]
    if {[buffer_place_free $place_x $place_y]} {
      return [list $place_x $place_y]
    }
  }
  return [list $x $y]
}

proc split_groups {loads} {
  # loads: list of {iterm x y}. Cut at the median of the longer side until each group is small and near.
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {double($width + $height) / $::unit}]
  if {[llength $loads] <= $::split_group_size && $span <= $::split_group_span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

proc slow_nets {path} {
  report_check_types -max_slew -violators > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
      if {[llength [get_ports -quiet $pattern]] == 1} {
        puts "eco: port $name is over the slew limit and is left to its budget"
        continue
      }
      error "eco: slew report names $name, which is not one pin"
    }
    set net [[sta::sta_to_db_pin $pins] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc split_slow_nets {path} {
  set block [ord::get_db_block]
  set split 0
  dict for {name net} [slow_nets $path] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
      puts "eco: $name is over the slew limit and is left to the tree or its port"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
    if {![llength $loads]} continue
    set groups [split_groups $loads]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set master_name [expr {[llength $group] > 6 ? "BUFx6f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
      set master [[ord::get_db] findMaster $master_name]
      set buffer_name "split_buffer_[llength $::split_buffers]"
      set inst [odb::dbInst_create $block $master $buffer_name]
      set output [odb::dbNet_create $block "${buffer_name}_net"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      $inst setLocation {*}[buffer_place $driver_x $driver_y \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      $inst setPlacementStatus PLACED
      lappend ::split_buffers $buffer_name
    }
    incr split
    puts "eco: $name, driven by [[$driver getInst] getName] with [llength $loads] loads, was over the slew limit\
      and now drives [llength $groups] buffers"
  }
  puts "eco: $split slow nets split, [llength $::split_buffers] buffers added"
  if {[llength $::split_buffers]} {
    set_dont_touch [get_cells $::split_buffers]
  }
}

proc release_split_buffers {} {
  if {[llength $::split_buffers]} {
    unset_dont_touch [get_cells $::split_buffers]
  }
}

# SECOND PASS
# Markers left after the round's route are kept out (flow/keepouts.tcl), their nets lose their wires, and the router runs
# once more. The first pass's report is kept beside the second's.
proc second_marker_pass {report} {
  set block [ord::get_db_block]
  set first [file rootname $report]_first.rpt
  file copy -force $report $first
  set keepouts [marker_keepouts $first]
  set handle [open $first]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  foreach entry $names {
    set net [$block findNet [string range $entry 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [drc_count $first] markers after the round, [llength $names] nets routed once more"
  detailed_route -output_drc $report -verbose 1
  return $keepouts
}
