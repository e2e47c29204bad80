source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $build/4_2_scan.odb
file delete $reports/4_place_digests.txt
design_digest 4_place {01 read_db}
read_constraints $::env(ICC_SDC)
set_dont_use $dont_use
source $kit/setRC.tcl
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
design_digest 4_place {02 buffer_ports -inputs}
repair_design
design_digest 4_place {03 repair_design}
detailed_placement
design_digest 4_place {04 detailed_placement}
estimate_parasitics -placement

set slack_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# SETUP REPAIR AT SS
# Repair to 60 ps above zero, which the clock tree's skew will take back. Hold is repaired after the tree.
repair_timing -setup -setup_margin 60 -repair_tns 100 -verbose
design_digest 4_place {05 repair_timing -setup}
detailed_placement
design_digest 4_place {06 detailed_placement}
mirror_cells 4_place
design_digest 4_place {07 mirror_cells}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  set inst [file dirname $name]
  set dot [string last . [regsub {\$.*$} $inst {}]]
  if {$dot < 0} { return $::env(ICC_TOP) }
  return [regsub -all {\[[0-9]+\]} [string range $inst 0 [expr {$dot - 1}]] {[*]}]
}

set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
lassign [vt_share] cells slvt
set handle [open $reports/4_place_summary.txt w]
puts $handle [format "setup WNS at SS %.1f ps (%.1f before repair_timing)" $slack $slack_before]
puts $handle [format "setup TNS at SS %.1f ps (%.1f before repair_timing)" $tns $tns_before]
puts $handle "standard cells $cells"
puts $handle [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "standard cell area %.1f um2" [cell_area]]

# Worst endpoints grouped by the modules at either end
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set key [list [module_of [get_property $path startpoint]] [module_of [get_property $path endpoint]]]
  set path_slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $path_slack)}]]
  } else {
    dict set groups $key [list 1 $path_slack]
  }
}
puts $handle "\nworst 500 endpoints by start and end module"
puts $handle [format "%9s %6s  %-40s %s" "slack ps" count start end]
foreach entry [lsort -real -index 2 [lmap {key value} $groups {list {*}$key {*}[lreverse $value]}]] {
  lassign $entry start end worst count
  puts $handle [format "%9.1f %6d  %-40s %s" $worst $count $start $end]
}
close $handle

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $reports/4_place_setup_paths.txt
sta::redirect_file_begin $reports/4_place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

write_db $build/4_place.odb
