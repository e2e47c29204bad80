source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $build/8_final.odb
source [file join [file dirname [info script]] backend.tcl]
set ::clock_tree_built 1
read_constraints $::env(ICC_SDC)
source $kit/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Repair starts from the parasitics that sign-off extracted from this database. A missing corner stops
# the round, because estimates would repair a different design.
set parasitics $::env(ICC_ECO_PARASITICS)
foreach {corner name} {ss SS ff FF} {
  if {![file exists $parasitics/$name.spef]} {
    error "sign-off parasitics $parasitics/$name.spef do not exist"
  }
  if {[file mtime $parasitics/$name.spef] < [file mtime $build/8_final.odb]} {
    error "sign-off parasitics $parasitics/$name.spef are older than $build/8_final.odb, so sign-off must run first"
  }
  read_spef -corner $corner $parasitics/$name.spef
}
file delete $reports/7_1_eco_slack.txt
slack_summary $reports/7_1_eco_slack.txt "sign-off parasitics"

# CELLS BEFORE THE ROUND
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
global_route -start_incremental
repair_design

# The nets that the round routes again come back with new parasitics, so setup keeps the same margin
# as hold.
repair_timing -setup -setup_margin $hold_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt

# ROUTE
# Fill goes back before the router runs, as in the first route.
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(ICC_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/7_1_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/7_1_eco_antennas.txt

# REPORTS
# Timing after the round is read from the final stage's extraction.
cell_summary $reports/7_1_eco_summary.txt
set handle [open $reports/7_1_eco_summary.txt a]
puts $handle "nets routed again [dict size $touched]"
puts $handle "router markers [drc_count $reports/7_1_eco_drc.rpt]"
close $handle

write_db $build/7_1_eco.odb
