# The tree can hang one register on a leaf whose other sinks lie far from it: in B0 a history register
# sat 54 um from its leaf buffer, whose five other sinks lie within 6 um of it, so the buffer stayed, and the
# register's clock pin saw 65.6 ps of slew at TT. A register whose clock pin sees more than 50 ps at SS, and
# which still stands more than 20 um from its leaf buffer, moves to the leaf net of its clock whose buffer lies
# within 20 um of it and whose sinks arrive closest to its own arrival. A leaf takes at most four of them.
source [file join [file dirname [info script]] report_clocks.tcl]
set ss_scene [lindex [sta::scenes] 0]  ;# read_corners defines SS first
set reach [expr {20 * $unit}]
set leaf_arrivals {}
set far_sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set times [clock_pin_latency $pin $ss_scene]
  if {[dict size $times] != 1} continue
  lassign $times clock latency
  dict lappend leaf_arrivals [list $clock [$net getName]] $latency
  if {[get_property $pin slew_max] <= [sta::time_ui_sta 50]} continue
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$driver getInst] getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
    lappend far_sinks [list $iterm $clock $latency]
  }
}
set taken {}
set moved_sinks 0
foreach entry $far_sinks {
  lassign $entry iterm clock latency
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {key arrivals} $leaf_arrivals {
    lassign $key leaf_clock name
    if {$leaf_clock ne $clock || $name eq [[$iterm getNet] getName]} continue
    if {[dict exists $taken $name] && [dict get $taken $name] >= 4} continue
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} continue
    set offset [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $latency)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    puts "eco: no leaf of $clock within 20 um of $name"
    continue
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  dict incr taken [$best getName]
  incr moved_sinks
  puts [format "eco: %s moved from %s to %s, whose sinks arrive %.1f ps from it" $name $from [$best getName] \
    [sta::time_sta_ui $best_offset]]
}
puts "eco: $moved_sinks registers moved to a nearer clock leaf"
