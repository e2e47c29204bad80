source [file join [file dirname [info script]] load.tcl]

read_kit_lefs
read_corners
read_verilog $build/1_synth.v
link_design $::env(ICC_TOP)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIES
# Scan inputs are tied low until the chains are stitched after global placement. One tie serves a run of flops
# in netlist order, which keeps each tie net small without a cell for every flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 8

proc scan_tie {index} {
  set name scan_tie_low_[expr {$index / $::flops_per_tie}]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    set tie [odb::dbInst_create $::block $::tie_master $name]
    [$tie findITerm L] connect $net
  }
  return $net
}

# FLOP SWAP
# The tool's scan_replace crashes on this kit. SDFH has the same CLK, D and QN as DFFHQN, plus SE and SI.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
    if {([string match DFF* $master] || [string match SDF* $master]) && ![string match spare_* [$inst getName]]} {
      error "[$inst getName] is a $master, which has no scan twin in the flow"
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [scan_tie $swapped]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set handle [open $reports/scan_swap.txt w]
puts $handle "scan flops $swapped"
close $handle
puts "scan flops $swapped"

write_verilog $build/1_1_scan.v

# TIMING ESTIMATE
# Ideal clocks and no wires, at SS with scan flops in. The scan enable gets its buffer tree only in placement,
# so its paths are left out of this estimate.
read_constraints $::env(ICC_SDC)
check_constrained $reports/1_1_check_setup.txt
set_false_path -from [get_ports scan_en]
set handle [open $reports/1_1_scan_timing.txt w]
puts $handle [format "setup WNS at SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup TNS at SS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  >> $reports/1_1_scan_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/1_1_scan_timing.txt
