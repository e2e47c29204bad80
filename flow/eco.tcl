source [file join [file dirname [info script]] load.tcl]

# ROUNDS
# The first round (7_1_eco) repairs the first route. Each later round (7_2_eco, 7_3_eco) starts from the round
# before it and its own extraction; where that extraction already meets setup at SS and hold at FF, the round
# repairs nothing and passes its input on unchanged (ICC_ECO_SKIP_MET). backend.mk names the files.
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set stage [eco_setting ICC_ECO_STAGE 7_1_eco]
set eco_input [eco_setting ICC_ECO_INPUT $build/7_route.odb]
set eco_spef [eco_setting ICC_ECO_SPEF $build/7_route.spef]
set eco_markers [eco_setting ICC_ECO_MARKERS $reports/7_route_drc.rpt]
set skip_met [eco_setting ICC_ECO_SKIP_MET 0]

read_corners
read_db $eco_input
source [file join [file dirname [info script]] backend.tcl]
source $kit/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed database with the kit's rules, as sign-off extracts it, so the round starts from the
# slack that sign-off would report. The constraints are read after the parasitics, because the port delays
# take their reference pin from the mean clock arrival as timed when the SDC is read.
foreach corner {ss ff} {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_constraints $::env(ICC_SDC)
file delete $reports/${stage}_slack.txt
slack_summary $reports/${stage}_slack.txt "extracted route"

# A later round whose input meets both at zero or more on its own extraction, which reads as sign-off's
# (run r10: -10.7 ps at SS in both), passes that input on.
if {$skip_met} {
  set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts [format "eco: %s repairs nothing: setup %.1f ps at SS and hold %.1f ps at FF on the extracted route" \
      $stage $setup_worst $hold_worst]
    set handle [open $reports/${stage}_summary.txt w]
    puts $handle [format "round skipped: setup %.1f ps at SS, hold %.1f ps at FF on %s" $setup_worst $hold_worst \
      [file tail $eco_spef]]
    close $handle
    if {[file exists $eco_markers]} {
      file copy -force $eco_markers $reports/${stage}_drc.rpt
    }
    file copy -force $eco_input $build/$stage.odb
    exit
  }
  puts [format "eco: %s repairs: setup %.1f ps at SS and hold %.1f ps at FF on the extracted route" \
    $stage $setup_worst $hold_worst]
}

# CELLS AND CONNECTIONS BEFORE THE ROUND
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CLOCK LEAF BUFFERS
# The tree stage can leave a leaf buffer far from the registers it drives: one pclk leaf sat 50 um from its
# eight registers, and after routing its long wire gave them 64 ps of slew at TT, over sign-off's 60 ps.
# A leaf buffer whose sinks see more than 50 ps at SS, and which stands more than 5 um from their centre,
# moves to that centre. Legalization and the round's route then take it like any moved cell.
set unit [$block getDbUnitsPerMicron]
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= [sta::time_ui_sta 50]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set slow_leaves [$net getName] $net
  }
}
set moved_leaves 0
dict for {name net} $slow_leaves {
  set buffer [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} continue
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) <= 5 * $unit} continue
  $buffer setLocation $x $y
  incr moved_leaves
  puts [format "eco: leaf buffer %s of %s moved %.1f um to the centre of its %d sinks" [$buffer getName] $name \
    [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $unit}] $sinks]
}
puts "eco: $moved_leaves clock leaf buffers moved"

# FAR CLOCK SINKS
# Only where ICC_FAR_SINKS is 1 (B0).
if {$::env(ICC_FAR_SINKS)} {
  source [file join [file dirname [info script]] eco_far_sinks.tcl]
}

# HOLD BUFFERS ON FAILING SETUP PATHS
# The tree stage buffers input stems for hold before the routed arrivals are known, and such a buffer also
# delays the long branch behind the stem. One on a failing setup path goes where every path through it still
# meets hold at FF without it. Hold repair below then buffers only the branches that need it, since it
# leaves a load with failing setup alone.
set removed {}
foreach cell [get_cells hold*] {
  set inst [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $inst]} continue
  set output [get_pins $inst/Y]
  set setup_slack [get_property $output slack_max]
  if {$setup_slack >= 0} continue
  set input [get_pins $inst/A]
  set delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  set hold_slack [get_property $output slack_min]
  if {$hold_slack - 2 * $delay > 0} {
    remove_buffers [list $inst]
    lappend removed $inst
  }
}
puts "eco: removed [llength $removed] hold buffers from failing setup paths: $removed"
slack_summary $reports/${stage}_slack.txt "hold buffers removed"

# REPAIR
# Where ICC_ROUTED_REPAIR is 1 (the default), nets still over the slew limit on the extracted route have their loads
# split (see eco_routed.tcl), and setup is repaired to a wider margin.
set routed_repair $::env(ICC_ROUTED_REPAIR)
if {$routed_repair} {
  source [file join [file dirname [info script]] eco_routed.tcl]
}
global_route -start_incremental
repair_design
if {$routed_repair} {
  split_slow_nets $reports/${stage}_slew.txt
}

# The nets that the round routes again come back with new parasitics, so setup keeps the same margin
# as hold. Where ICC_ROUTED_REPAIR is 1 (the default), setup is repaired in passes timed on the extracted wires
# (see eco_routed.tcl).
if {$routed_repair} {
  routed_setup_repair $eco_spef $reports/${stage}_slack.txt
} else {
  repair_timing -setup -setup_margin $hold_margin -repair_tns 100 -verbose
}
if {$routed_repair} {
  routed_hold_repair $eco_spef $reports/${stage}_slack.txt
  release_split_buffers
} else {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Unchanged cells are locked while the new, resized and moved ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# So does every net whose pins changed: removed buffers merge nets, and repair swaps pins.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "eco: $changed cells changed"

# Nets that the first route left with a marker are routed again too.
set handle [open $eco_markers]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $handle
destroy_wires $touched
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# ROUTE
# Fill goes back before the router runs, as in the first route.
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(ICC_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# A pin left without an access point, or a net left open, stops the router. Such a net loses its wires and
# the round runs again, at most three times.
set keepouts {}
if {$routed_repair} {
  set keepouts [concat [marker_keepouts $eco_markers] [edge_keepouts]]
}
set log $build/logs/$stage.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]} break
  flush stdout
  set pins {}
  set open_nets {}
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    foreach {match name} [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} $text] {
      lappend open_nets $name
    }
  }
  if {$attempt > 3 || ![llength $pins] && ![llength $open_nets]} {
    error "detailed route failed: $message"
  }
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "detailed route failed on $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: $pin had no access point, [$net getName] is routed again"
  }
  foreach name [lsort -unique $open_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "detailed route left $name open, which is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: $name was left open, it is routed again"
  }
}
# Where ICC_ROUTED_REPAIR is 1 (the default), markers that the round leaves get one more pass (see eco_routed.tcl).
if {$routed_repair && [drc_count $reports/${stage}_drc.rpt]} {
  set keepouts [concat $keepouts [second_marker_pass $reports/${stage}_drc.rpt]]
}
if {$routed_repair} {
  remove_keepouts $keepouts
}
check_antennas -report_file $reports/${stage}_antennas.txt

# REPORTS
# Timing after the round is read from the final stage's extraction.
cell_summary $reports/${stage}_summary.txt
set handle [open $reports/${stage}_summary.txt a]
puts $handle "nets routed again [dict size $touched]"
puts $handle "router markers [drc_count $reports/${stage}_drc.rpt]"
close $handle

write_db $build/$stage.odb
