# CLOCK TREE BOUNDS
# A clock pin (register, macro, clock gate) takes its edge from at most 25 um of wire: at SS a BUFx12
# gives about 25 ps over 25 um to twenty register clock pins, inside the 45 ps aimed at. A tree buffer
# takes its input from at most 70 um, a little over the H-tree's first branch (65 um on this outline).
# Distances run between pin centres, because a macro's clock pin lies 84 um from its origin. The wire
# from a clock port to the tree's first buffer has no bound: that buffer sits at the centre of the sinks.
set clock_pin_reach 25     ;# um
set clock_buffer_reach 70  ;# um
set clock_pin_slew 45      ;# ps at SS

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tree buffer passes the clock on; every other load of a clock net ends it.
proc tree_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc load_reach {iterm} {
  if {[tree_buffer [$iterm getInst]]} {
    return $::clock_buffer_reach
  }
  return $::clock_pin_reach
}

# Clock nets in order from the clock ports, through buffers and clock gates, to the register and macro
# clock pins
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [pin_name [sta::sta_to_db_pin $pin]] 1
  }
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $sinks [pin_name $iterm]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
          && [llength [get_property [get_pins [pin_name $output]] clocks]]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# CHECK
# Fails when a load lies beyond its reach from its driver or a register, macro or clock gate clock pin
# sees more than clock_pin_slew at SS, and writes every figure to the report.
proc clock_tree_check {report} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [clock_tree_nets]
  set beyond {}
  set longest {pin 0.0 buffer 0.0}
  set longest_at {pin - buffer -}
  set slews {register {} macro {} gate {}}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_centre $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre $iterm] x y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $unit}]
      set kind [expr {[tree_buffer [$iterm getInst]] ? "buffer" : "pin"}]
      if {$distance > [dict get $longest $kind]} {
        dict set longest $kind $distance
        dict set longest_at $kind "[$net getName], [pin_name $driver] to [pin_name $iterm]"
      }
      if {$distance > [load_reach $iterm]} {
        lappend beyond [list $distance [$net getName] [pin_name $driver] [pin_name $iterm]]
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
    dict lappend slews $kind [list [get_property $pin slew_max] [get_full_name $pin]]
    if {$kind eq "macro"} {
      set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set gate_pin [get_pins -of_objects $gate -filter "name == CLK"]
      dict lappend slews gate [list [get_property $gate_pin slew_max] [get_full_name $gate_pin]]
    }
  }

  set lines {}
  lappend lines [format "clock nets %d; reach %.1f um to a clock pin, %.1f um to a tree buffer; clock pin slew %.1f ps at SS" \
    [llength $nets] $::clock_pin_reach $::clock_buffer_reach $::clock_pin_slew]
  lappend lines [format "longest wire to a clock pin   %6.1f um on %s" [dict get $longest pin] [dict get $longest_at pin]]
  lappend lines [format "longest wire to a tree buffer %6.1f um on %s" [dict get $longest buffer] [dict get $longest_at buffer]]
  set worst_slew 0.0
  foreach {kind label} {register "register clock pins" macro "macro clock pins" gate "macro clock gate clock pins"} {
    lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews $kind]] 0] slew name
    lappend lines [format "worst slew at %-28s %6.1f ps at %s" $label $slew $name]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  lappend lines "loads beyond their reach: [llength $beyond]"
  foreach entry [lsort -real -decreasing -index 0 $beyond] {
    lappend lines [format "  %6.1f um  %-32s %s to %s" {*}$entry]
  }
  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {[llength $beyond] || $worst_slew > $::clock_pin_slew} {
    error [format "clock tree: %d loads beyond their reach and %.1f ps worst clock pin slew against %.1f ps, see %s" \
      [llength $beyond] $worst_slew $::clock_pin_slew $report]
  }
}

# STAND-ALONE CHECK
# Run as its own script, it loads a database with the tree built and fails as the stage would. Sourced
# into a stage that already holds a design, it only defines the procedures above.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] load.tcl]
  read_corners
  read_db $::env(ICC_CLOCK_ODB)
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::env(ICC_SDC)
  set stage [file rootname [file tail $::env(ICC_CLOCK_ODB)]]
  if {[catch {clock_tree_check $reports/${stage}_clock_tree.txt} message]} {
    puts "FAILED: $message"
    exit 1
  }
  puts "clock tree check on $stage passed"
}
