source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $build/4_place.odb
file delete $reports/5_cts_digests.txt
design_digest 5_cts {01 read_db}
source [file join [file dirname [info script]] report_clocks.tcl]
read_constraints $::env(ICC_SDC)
source [file join [file dirname [info script]] backend.tcl]
source $kit/setRC.tcl
set_dont_use $dont_use

# CLOCK WIRES
# The kit estimates clock wires at 51 ohm/um, more than even M2 has. The tree is routed on M4 and
# above with its trunks on M5 (19 ohm/um), so it is estimated with M5's resistance and capacitance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK GATES
# Every macro takes its clock from the clock gate in its own wrapper. The tree builder puts a cell that
# clocks a macro on a shallow tree of its own, which would clock the macros well ahead of the registers.
# The gates are therefore taken off the clock while the tree is built and hung on the register tree after
# it. The synthesized ICGx2 drives the macro's clock pin with a 190 ps edge, so each gate becomes an ICGx5.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend macro_gates [$driver getInst]
    }
  }
}
if {[llength $macro_gates] != 18} {
  error "found [llength $macro_gates] macro clock gates, the design has 18"
}
foreach gate $macro_gates {
  replace_cell [get_cells [$gate getName]] ICGx5_ASAP7_75t_L
  [$gate findITerm CLK] disconnect
}

# TREE
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
design_digest 5_cts {02 clock_tree_synthesis}

# Each gate goes one level above the leaf buffer of its nearest register, so that the gate's own delay
# takes the place of the leaf buffer's and the macro is clocked close to the registers.
set leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend leaves [list $x $y [$iterm getNet]]
}
foreach gate $macro_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set leaf_net $net
    }
  }
  set tap $leaf_net
  set leaf_driver [$leaf_net getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set tap [[[$leaf_driver getInst] findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap
  puts [format "clock gate %s on %s, %.1f um from its nearest register" [$gate getName] [$tap getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

detailed_placement
design_digest 5_cts {03 detailed_placement}
estimate_parasitics -placement
require_clocked "after the tree"

# PORT BUDGETS
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(ICC_SDC)
check_constrained $reports/5_cts_check_setup.txt

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, and a port register must lie within
# 47 ps (5% of the period) of it. The tree balances its leaves only to about 70 ps, so a port register
# whose leaf arrives more than 30 ps from the mean at SS moves to the leaf net within 20 um whose sinks
# arrive closest to the mean, if that gains at least 5 ps. A leaf takes at most four such registers, so
# that its own arrival stays put. The register itself does not move. The port delays then take their
# reference pin again.
set clk [get_clocks clk]
set register_pins {}
foreach pin [all_registers -clock $clk -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set ss_scene [lindex [sta::scenes] 0]  ;# read_corners defines SS first
set latencies {}
set leaf_sums {}
foreach pin $register_pins {
  set times [clock_pin_latency $pin $ss_scene]
  if {![dict exists $times clk]} continue
  set latency [dict get $times clk]
  set iterm [sta::sta_to_db_pin $pin]
  dict set latencies [get_full_name $pin] [list $iterm $latency]
  dict lappend leaf_sums [[$iterm getNet] getName] $latency
}
if {![dict size $latencies]} {
  error "no register clock pin has an arrival from clk at SS"
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $latencies] {lindex $entry 1}]] / [dict size $latencies]}]
set leaves {}
dict for {name values} $leaf_sums {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  dict set leaves $name [list $net $x $y [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set limit [sta::time_ui_sta 30]
set gain [sta::time_ui_sta 5]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set port_pins [port_register_pins $register_pins]
set taken {}
set moved 0
dict for {name entry} $latencies {
  lassign $entry iterm latency
  if {![dict exists $port_pins $name] || abs($latency - $mean) <= $limit} continue
  lassign [[$iterm getInst] getLocation] x y
  set best_offset [expr {abs($latency - $mean) - $gain}]
  set best {}
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y leaf_latency
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || [dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= 4} continue
    if {abs($leaf_latency - $mean) < $best_offset} {
      set best_offset [expr {abs($leaf_latency - $mean)}]
      set best $net
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  dict incr taken [$best getName]
  incr moved
  puts [format "port register %s: leaf %+.1f ps from the mean, moved to %s at %+.1f ps" $name \
    [sta::time_sta_ui [expr {$latency - $mean}]] [$best getName] \
    [sta::time_sta_ui [expr {[lindex [dict get $leaves [$best getName]] 3] - $mean}]]]
}
puts "port registers moved to another leaf: $moved"
estimate_parasitics -placement
read_constraints $::env(ICC_SDC)

file delete $reports/5_cts_slack.txt
slack_summary $reports/5_cts_slack.txt "after the tree"

# SETUP AT SS
repair_timing -setup -repair_tns 100 -verbose
design_digest 5_cts {04 repair_timing -setup}
slack_summary $reports/5_cts_slack.txt "after setup repair"

# HOLD AT FF
repair_timing -hold -hold_margin $hold_margin -verbose
design_digest 5_cts {05 repair_timing -hold}
slack_summary $reports/5_cts_slack.txt "after hold repair"

detailed_placement
design_digest 5_cts {06 detailed_placement}
mirror_cells 5_cts
design_digest 5_cts {07 mirror_cells}
check_placement -verbose
estimate_parasitics -placement
slack_summary $reports/5_cts_slack.txt "after legalization"

# REPORTS
report_clocks $reports/5_cts_clocks.txt
report_clock_skew -setup > $reports/5_cts_skew.txt
report_clock_skew -hold >> $reports/5_cts_skew.txt
path_reports 5_cts
cell_summary $reports/5_cts_summary.txt
report_cell_usage -file $reports/5_cts_cells.txt

require_clocked "before writing 5_cts"
write_db $build/5_cts.odb
