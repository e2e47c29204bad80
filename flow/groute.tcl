source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $build/5_cts.odb
file delete $reports/6_groute_digests.txt
design_digest 6_groute {01 read_db}
set ::clock_tree_built 1
read_constraints $::env(ICC_SDC)
source [file join [file dirname [info script]] backend.tcl]
source $kit/setRC.tcl
set_dont_use $dont_use

# LAYERS
# M2 and M3 take the cells' pin access on a 36 nm pitch with the kit's end-of-line and minimum-area
# rules, and M2 also loses a track to the rails in every row. Half of M2 and a third of M3 are kept
# from the global router so that the detailed router finds room there. M4 to M7 keep back 15%
# (UPPER_LAYER_ADJUSTMENT). A0 kept back a quarter until its trial with spare cells, whose global routes left
# no overflow on any layer but one gcell one track over its summed capacity, after a whole reroute, at the
# notch's inner corner; A0 used at most 33% of any of M4 to M7 there. M5 and M6 lose their strap tracks to
# the grid, which the global router counts itself.
# M6 keeps back at most 15%. It is the only layer that crosses a macro from east to west (see
# flow/macro_tracks.tcl), and a 0.57 um gcell holds 8 or 9 of its tracks, of which a quarter keeps back two.
# With a quarter, a clean rebuild of A0 went one over in 11 gcells over u_coef.u_sram_lateral after repair.
# With 15% (one track) A0's r09 tree-stage database routed first time with 10 extra iterations instead of 21
# and 586,058 um instead of 627,634 um of wire, and after repair at +21.0 ps instead of +19.1 ps. B0 has
# routed with 15% on M4 to M7 since run r07, and its detailed routes came out clean.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 $::env(ICC_UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 [expr {min($::env(ICC_UPPER_LAYER_ADJUSTMENT), 0.15)}]

# GLOBAL ROUTE
# Congestion left over is reported and the map is drawn before the stage fails.
pin_access
design_digest 6_groute {02 pin_access}
set congestion $reports/6_groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
design_digest 6_groute {03 global_route -congestion_report_file}

proc congestion_picture {path} {
  save_image -width 1200 -display_option {Nets/* false} -display_option {Instances/* false} \
    -display_option [list "Heat Maps/Routing Congestion" true] $path
}
congestion_picture $reports/6_groute_congestion.png

proc overflow_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set overflow [overflow_count $congestion]
if {$overflow} {
  write_db $build/6_groute_congested.odb
  error "global route left $overflow congested cells, see $congestion and $reports/6_groute_congestion.png"
}

# TIMING ON ROUTED ESTIMATES
# The port delays take their reference pin from the mean clock arrival as timed when the SDC is read,
# so the constraints are read again on each new estimate.
estimate_parasitics -global_routing
read_constraints $::env(ICC_SDC)
file delete $reports/6_groute_slack.txt
slack_summary $reports/6_groute_slack.txt "after global route"

# REPAIR
# Only the cells that repair moves or adds are routed again. Slew and capacitance keep a tenth of their
# limits in hand for the detailed route, and are repaired once more after timing repair, which resizes
# drivers and adds loads.
repair_design -slew_margin 10 -cap_margin 10
design_digest 6_groute {04 repair_design -slew_margin}
global_route -start_incremental
detailed_placement
design_digest 6_groute {05 detailed_placement}
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
design_digest 6_groute {06 global_route -end_incremental}

# Setup is repaired with the margin that the detailed route is expected to take (see backend.tcl).
estimate_parasitics -global_routing
read_constraints $::env(ICC_SDC)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
design_digest 6_groute {07 repair_timing -setup}
repair_timing -hold -hold_margin $hold_margin -verbose
design_digest 6_groute {08 repair_timing -hold}
repair_design -slew_margin 10 -cap_margin 10
design_digest 6_groute {09 repair_design -slew_margin}
global_route -start_incremental
detailed_placement
design_digest 6_groute {10 detailed_placement}
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
design_digest 6_groute {11 global_route -end_incremental}

# LAST REPAIR
# Legalization and the incremental route move wires, so slew and capacitance are timed again on the new
# route, and repaired again where they are over their limits, at most three times. An incremental route only
# routes the nets that changed, so where it leaves overflow the whole design is routed again, once. The stage
# then fails on any overflow, any slew or capacitance over its limit, and too little room on M6 over the
# coefficient macros (flow/macro_tracks.tcl).
proc electrical_violators {path} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set handle [open $path]
  set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}
set rerouted 0
for {set pass 1} {1} {incr pass} {
  if {[overflow_count $congestion] && !$rerouted} {
    puts "groute: the incremental route left [overflow_count $congestion] congested cells, the design is routed again"
    global_route -congestion_report_file $congestion -allow_congestion -verbose
    design_digest 6_groute [format "%02d global_route, whole design" [expr {11 + 3 * $pass - 2}]]
    set rerouted 1
  }
  estimate_parasitics -global_routing
  set violators [electrical_violators $reports/6_groute_electrical.txt]
  puts "groute: pass $pass, $violators pins over their slew, capacitance or fanout limits"
  if {!$violators || $pass > 3} break
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  design_digest 6_groute [format "%02d repair_design, pass %d" [expr {11 + 3 * $pass - 1}] $pass]
}

# SECOND ROUND
# Hold repair, slew repair and legalization after the setup repair can take back more than its margin: B0's
# tree-stage database of run r10 came out of setup repair at +17.2 ps and out of the first round at -30.8 ps
# (473 hold buffers, 121 slew buffers, cells moved up to 20 um). Where the first round ends below zero at SS,
# setup, hold and slew are repaired once more on its route; on that database the second round ended at
# +17.2 ps setup and +11.8 ps hold with no violator.
estimate_parasitics -global_routing
read_constraints $::env(ICC_SDC)
slack_summary $reports/6_groute_slack.txt "after the first round"
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  design_digest 6_groute {second round}
  estimate_parasitics -global_routing
  set violators [electrical_violators $reports/6_groute_electrical.txt]
  puts "groute: second round, $violators pins over their slew, capacitance or fanout limits"
}
check_placement -verbose

estimate_parasitics -global_routing
read_constraints $::env(ICC_SDC)
slack_summary $reports/6_groute_slack.txt "after repair"

set overflow [overflow_count $congestion]
if {$overflow} {
  congestion_picture $reports/6_groute_congestion.png
  write_db $build/6_groute_congested.odb
  error "global route after repair left $overflow congested cells, see $congestion"
}
if {$violators} {
  write_db $build/6_groute_congested.odb
  error "global route after repair left $violators pins over their slew, capacitance or fanout limits, see $reports/6_groute_electrical.txt"
}
source [file join [file dirname [info script]] macro_tracks.tcl]
if {[catch {macro_track_margin $reports/6_groute_macro_tracks.txt} message]} {
  write_db $build/6_groute_congested.odb
  error $message
}

# REPORTS
path_reports 6_groute
cell_summary $reports/6_groute_summary.txt
set handle [open $reports/6_groute_summary.txt a]
puts $handle "congested cells $overflow"
close $handle

write_db $build/6_groute.odb
