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
# it. The macro's clock pin loads its gate with 25 fF: the synthesized ICGx2 gives it a 190 ps edge and an
# ICGx5 two um away still 52 ps at SS, so each gate becomes the kit's largest, an ICGx8DC, and stands at
# its macro's clock pin. Placement had put the coefficient gates 8 and 14 um from theirs.
source [file join [file dirname [info script]] clock_tree_check.tcl]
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
      lassign [pin_centre $iterm] pin_x pin_y
      dict set gate_places [[$driver getInst] getName] [list $pin_x $pin_y]
    }
  }
}
if {[llength $macro_gates] != 18} {
  error "found [llength $macro_gates] macro clock gates, the design has 18"
}
foreach gate $macro_gates {
  replace_cell [get_cells [$gate getName]] ICGx8DC_ASAP7_75t_L
  [$gate findITerm CLK] disconnect
  lassign [dict get $gate_places [$gate getName]] pin_x pin_y
  set master [$gate getMaster]
  $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
}

# TREE
# By default the tree builder moves each branch point that lands on a macro, and each one whose parent
# has moved, back onto the branch length around its parent. On this floorplan that left 30 of the 64
# last-level buffers more than 7 um from where the clustering put them, up to 84 um, in the macro
# channels. Without that step each branch point stays among its sinks, and detailed placement moves a
# buffer that lands on a macro at most the macro's width into a channel.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -no_obstruction_aware -repair_clock_nets
design_digest 5_cts {02 clock_tree_synthesis}
detailed_placement
design_digest 5_cts {03 detailed_placement}

# BUFFERS NEAR THEIR LOADS
# Tree buffers follow their loads. A leaf buffer (one that drives clock pins) with a load beyond
# its reach moves to the load pin from which the farthest load, counted in reaches, is nearest. A load's
# own spot is a legal place, where a centre between two channels would lie on a macro. When the loads do
# not all fit within reach of one spot, they are split across the longer side of their box into groups
# that do, each group on a copy of the buffer fed from the same net. A buffer higher up moves, and splits,
# the same way only when one of its loads lies beyond its reach.
proc best_site {loads} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set best inf
  foreach site $loads {
    lassign $site - site_x site_y
    set worst 0.0
    foreach load $loads {
      lassign $load iterm x y
      set worst [expr {max($worst, double(abs($x - $site_x) + abs($y - $site_y)) / [load_reach $iterm] / $unit)}]
    }
    if {$worst < $best} {
      set best $worst
      set best_site [list $site_x $site_y $worst]
    }
  }
  return $best_site
}

proc reach_groups {loads} {
  lassign [best_site $loads] x y worst
  if {$worst <= 1 || [llength $loads] == 1} {
    return [list [list $x $y $loads]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [reach_groups [lrange $loads 0 $half-1]] [reach_groups [lrange $loads $half end]]]
}

proc place_buffer {buffer x y} {
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# The driver of net moves to the first group of its loads, and each further group gets a copy fed from
# the driver's own input net
proc follow_loads {net loads kind} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set groups [reach_groups $loads]
  lassign [lindex $groups 0] centre_x centre_y
  place_buffer $buffer $centre_x $centre_y
  incr ::moved
  set part 0
  foreach group [lrange $groups 1 end] {
    lassign $group centre_x centre_y group_loads
    incr part
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_part$part"]
    set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach load $group_loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_buffer $copy $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr ::copies
  }
  puts [format "%s buffer %s moved, its %d loads on %d buffers" $kind [$buffer getName] [llength $loads] [llength $groups]]
}

set unit [$block getDbUnitsPerMicron]
set leaf_drivers {}
set moved 0
set copies 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
  set loads {}
  set leaf 0
  set far 0
  lassign [pin_centre $driver] x y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] load_x load_y
    lappend loads [list $iterm $load_x $load_y]
    if {![tree_buffer [$iterm getInst]]} {
      set leaf 1
    }
    if {abs($load_x - $x) + abs($load_y - $y) > [load_reach $iterm] * $unit} {
      set far 1
    }
  }
  if {!$leaf} continue
  dict set leaf_drivers [[$driver getInst] getName] 1
  if {!$far} continue
  follow_loads $net $loads leaf
}

# Leaf buffers legal before their drivers follow them. The levels above go deepest first, so that each
# driver sees where its loads went.
detailed_placement
foreach net [lreverse [clock_tree_nets]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
  lassign [pin_centre $driver] x y
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] load_x load_y
    lappend loads [list $iterm $load_x $load_y]
    if {abs($load_x - $x) + abs($load_y - $y) > [load_reach $iterm] * $unit} {
      set far 1
    }
  }
  if {!$far} continue
  follow_loads $net $loads [expr {[dict exists $leaf_drivers [[$driver getInst] getName]] ? "leaf" : "branch"}]
}
puts "clock buffers moved to their loads: $moved, copies: $copies"

# MACRO CLOCK GATES ON THE TREE
# Each gate takes its clock from a buffer of its own at its clock pin, fed from the net one level above
# the leaf buffers whose driver lies nearest the gate. The buffer takes the place of a leaf buffer, so the
# macro is clocked one gate delay after the registers. An ICGx8DC's clock pin loads a net like four leaf
# buffers: hung on the branch nets themselves, four gates on one net saw 68 ps at SS.
set branches {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set leaf_driver [[$iterm getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || ![tree_buffer [$leaf_driver getInst]]} continue
  set branch [[[$leaf_driver getInst] findITerm A] getNet]
  set branch_driver [$branch getFirstOutput]
  if {$branch_driver eq "NULL"} continue
  dict set branches [$branch getName] [list $branch {*}[pin_centre $branch_driver]]
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  lassign [pin_centre $clock_pin] gate_x gate_y
  set best_distance inf
  foreach entry [dict values $branches] {
    lassign $entry net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set tap $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_clock_buffer"]
  set gate_net [odb::dbNet_create $block "[$gate getName]_clock"]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $gate_net
  $clock_pin connect $gate_net
  place_buffer $buffer $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  puts [format "clock gate %s on a buffer fed from %s, %.1f um from its driver" [$gate getName] [$tap getName] \
    [expr {double($best_distance) / $unit}]]
}

detailed_placement
design_digest 5_cts {04 detailed_placement}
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
# Setup is repaired 20 ps past zero, because the hold buffers and their legalization take back some of
# it. Repaired only to zero, B0's history read registers to the lanes left the stage at +1.4 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
design_digest 5_cts {05 repair_timing -setup}
slack_summary $reports/5_cts_slack.txt "after setup repair"

# HOLD AT FF
repair_timing -hold -hold_margin $hold_margin -verbose
design_digest 5_cts {06 repair_timing -hold}
slack_summary $reports/5_cts_slack.txt "after hold repair"

detailed_placement
design_digest 5_cts {07 detailed_placement}
mirror_cells 5_cts
design_digest 5_cts {08 mirror_cells}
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

# CLOCK TREE CHECK
if {[catch {clock_tree_check $reports/5_cts_clock_tree.txt} message]} {
  write_db $build/5_cts_failed.odb
  error $message
}

require_clocked "before writing 5_cts"
write_db $build/5_cts.odb
