# Worst slack and total negative slack, setup at SS and hold at FF, appended to a report.
proc slack_summary {path label} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set handle [open $path a]
  puts $handle [format "%-24s setup ss %8.1f ps  tns ss %10.1f ps  hold ff %8.1f ps  tns ff %10.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
  close $handle
}

# Cell count, SLVT share and area.
proc cell_summary {path} {
  lassign [vt_share] cells slvt
  set handle [open $path w]
  puts $handle "cells $cells"
  puts $handle [format "SLVT %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $handle [format "design area %.0f um2 with macros, %.1f%% of the core" \
    [expr {[rsz::design_area] * 1e12}] [expr {100.0 * [rsz::utilization]}]]
  close $handle
}

# The 40 worst endpoints over all path groups, one path each.
proc path_reports {stage} {
  report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 > $::reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes ff -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 > $::reports/${stage}_hold_paths.txt
}

# Markers that a detailed route left in its report.
proc drc_count {path} {
  if {![file exists $path]} {
    error "router report $path does not exist"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Takes the wires off every net of a dict (name to net), so that the next routes lay them again.
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDFL*}
# Fill follows the threshold implant of its neighbours, so every flavour in use has its own.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Hold is repaired 15 ps past zero at FF. Routed clock wires and extraction move the arrival at
# neighbouring registers by several picoseconds against the estimates, and timing the block flat inside
# its parent costs another 4 to 6 ps. A margin of that size adds buffers only on paths that are already
# short.
set hold_margin 15

# Setup is repaired 40 ps past zero before detailed routing. On this block the extracted route read up to
# 42 ps slower at SS than the global-route estimates, on the long paths from the history groups to the
# lanes.
set setup_margin 40

# Register, latch and macro clock pins that no clock reaches. A tree that leaves a sink off its nets
# (CTS-0179) shows here; the stage stops rather than write a database with an unclocked register.
proc unclocked_sinks {} {
  set missing {}
  foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
    if {![llength [get_property $pin clocks]]} {
      lappend missing [get_full_name $pin]
    }
  }
  return $missing
}

proc require_clocked {stage} {
  set missing [unclocked_sinks]
  if {[llength $missing]} {
    error "$stage: [llength $missing] clock pins have no clock: [lrange $missing 0 19]"
  }
  puts "$stage: every register, latch and macro clock pin has a clock"
}
