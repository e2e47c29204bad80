source [file join [file dirname [info script]] load.tcl]

read_db $build/4_1_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {name} {
  lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
  if {!$found} { error "port $name has no placed pin" }
  return [list $x $y]
}

# FLOPS
# Spare flops stay off the chains until a change puts them to use
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "[$inst getName] is a $master, which the chains do not take"
  }
}

# CLOCK DOMAINS
# The clock pin is followed back through buffers and clock gates to its port. Before the tree is built there
# are none on most branches.
set gated_flops {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set port ""
  while {$port eq ""} {
    if {$net eq "NULL"} { error "[$flop getName] has no clock" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "clock net [$net getName] of [$flop getName] has no driver" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {
        lappend gated_flops [$flop getName]
        set net [[$inst findITerm CLK] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "clock of [$flop getName] comes from [$inst getName], a [[$inst getMaster] getName]"
      }
    }
  }
  if {$port ni {clk pclk}} { error "[$flop getName] is clocked from $port" }
  set domain($flop) $port
}

# SYNCHRONIZERS
# A first stage takes its D through buffers or inverters alone from a flop of the other clock. Its second
# stage is the one flop that its output reaches the same way.
proc data_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $loads
}

proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set second_stage [dict create]
foreach flop $flops {
  set source [data_source [[$flop findITerm D] getNet]]
  if {$source eq "NULL" || $domain($source) eq $domain($flop)} continue
  set loads [data_loads [[$flop findITerm QN] getNet]]
  if {[llength $loads] != 1 || $domain([lindex $loads 0]) ne $domain($flop)} {
    error "synchronizer stage [$flop getName] reaches [llength $loads] flops of its own clock, not one"
  }
  dict set second_stage $flop [lindex $loads 0]
}

# SCAN UNITS
# A synchronizer's two stages form one unit, entered at the first stage and left at the second, so that no
# chain ends on a first stage and the first stage drives only its own second stage.
set paired [dict values $second_stage]
foreach flop $flops {
  if {$flop in $paired} continue
  set members [list $flop]
  if {[dict exists $second_stage $flop]} { lappend members [dict get $second_stage $flop] }
  lappend units($domain($flop)) [list {*}[center $flop] $members]
}

set pclk_flops 0
foreach unit $units(pclk) { incr pclk_flops [llength [lindex $unit 2]] }
set total [llength $flops]
set shortest [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

# CHAIN ASSIGNMENT
# Chains take vertical strips of equal flop count, in the order of their scan_in pins along the south edge.
# The pclk flops head the chain whose strip holds their mean x.
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order [list $chain [lindex [pin_location scan_in\[$chain\]] 0]]
}
set order [lsort -integer -index 1 $order]

set pclk_x 0.0
foreach unit $units(pclk) {
  set pclk_x [expr {$pclk_x + [lindex $unit 0] / double([llength $units(pclk)])}]
}
set left_of_pclk 0
foreach flop $flops {
  if {[lindex [center $flop] 0] < $pclk_x} { incr left_of_pclk }
}
set pclk_rank [expr {min($chain_count - 1, $left_of_pclk * $chain_count / $total)}]
set pclk_chain [lindex $order $pclk_rank 0]

set remaining [lsort -integer -index 0 $units(clk)]
set rank 0
foreach entry $order {
  set chain [lindex $entry 0]
  set target [expr {$shortest + ($rank < $longer ? 1 : 0)}]
  incr rank
  set size 0
  if {$chain == $pclk_chain} { set size $pclk_flops }
  set taken {}
  set rest {}
  foreach unit $remaining {
    set count [llength [lindex $unit 2]]
    if {$size + $count <= $target} {
      lappend taken $unit
      incr size $count
    } else {
      lappend rest $unit
    }
  }
  if {$size != $target} { error "chain $chain reached $size flops of $target" }
  set strip($chain) $taken
  set remaining $rest
}
if {[llength $remaining]} { error "[llength $remaining] units left after the last chain" }

# NEAREST-NEIGHBOUR WALK
# From a start point, the nearest unit's first member is taken next, and the walk goes on from its last.
# With avoid_pairs set, the first unit taken is a single flop.
proc walk {x y units avoid_pairs} {
  set path {}
  while {[llength $units]} {
    set best -1
    set best_distance inf
    set index 0
    foreach unit $units {
      lassign $unit unit_x unit_y members
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$distance < $best_distance && !($avoid_pairs && [llength $members] > 1)} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    if {$best < 0} { set best 0 }
    set avoid_pairs 0
    set members [lindex $units $best 2]
    lappend path {*}$members
    lassign [center [lindex $members end]] x y
    set units [lreplace $units $best $best]
  }
  return $path
}

# STITCHING
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc connect_scan_input {flop net} {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  if {[[$flop findITerm SE] getNet] eq "NULL"} { error "[$flop getName] has no scan enable" }
}

# scan_out is tied low in the RTL. The buffers between the port and its tie are removed, and the tie goes
# with the others below.
proc free_output {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $driver disconnect
      break
    }
    if {![string match BUF* $master]} {
      error "[$net getName] is driven by [$inst getName], a $master, where a tie was expected"
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net eq "NULL" || [llength [$input_net getITerms]] > 1 || [llength [$input_net getBTerms]]} break
    set net $input_net
  }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  lassign [pin_location scan_in\[$chain\]] start_x start_y

  set sequence {}
  set x $start_x
  set y $start_y
  if {$chain == $pclk_chain} {
    set sequence [walk $x $y $units(pclk) 0]
    lassign [center [lindex $sequence end]] x y
    lappend sequence LOCKUP
  }
  lappend sequence {*}[walk $x $y $strip($chain) [expr {$chain == $pclk_chain}]]

  set x $start_x
  set y $start_y
  set position 0
  set inversions 0
  set wire 0
  set names {}
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    set flop [lindex $sequence $index]
    if {$flop eq "LOCKUP"} {
      # LOCKUP LATCH
      # Transparent while pclk is low, so the bit that the last pclk flop launches at a rising edge passes
      # only at the falling edge and holds through the next rising edge. The clk flop after it then takes
      # that bit whichever of the two tester clocks rises first, with half a period of margin.
      set last_pclk [lindex $sequence [expr {$index - 1}]]
      set next_clk [lindex $sequence [expr {$index + 1}]]
      set lockup [odb::dbInst_create $block $latch_master scan_lockup_latch]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$last_pclk findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $net
      lassign [center $last_pclk] x0 y0
      lassign [center $next_clk] x1 y1
      place_at $lockup [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      lappend names [list $chain - [$lockup getName] latch]
      continue
    }
    connect_scan_input $flop $net
    lassign [center $flop] flop_x flop_y
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
    set net [output_net $flop QN scan_chain_${chain}_$position]
    lappend names [list $chain $position [$flop getName] $domain($flop)]
    incr position
    incr inversions
  }

  set scan_out [$block findBTerm scan_out\[$chain\]]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$chain\]]
    $scan_out connect $out_net
  }
  free_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_at $buffer {*}[center [lindex $sequence end]]

  incr stitched $position
  set summary($chain) [list $position $inversions [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]]]
  set listing($chain) $names
}

# TIES
# The ties that held SI and scan_out low now drive nothing
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr ties_removed
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

# CHECKS
set tied 0
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL" || [string match scan_tie_low_* [$net getName]]} { incr tied }
}
if {$tied || $stitched != $total} { error "$stitched of $total scan flops were stitched, $tied left on a tie" }

# REPORT
set handle [open $reports/scan_chains.txt w]
puts $handle "# chain scan_in scan_out flops inversions wire_um (Manhattan, from scan_in to the last flop)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join $summary($chain)]"
}
puts $handle "# scan flops $total, pclk flops $pclk_flops in chain $pclk_chain, clock-gated flops [llength $gated_flops]"
puts $handle "# synchronizer first stages [dict size $second_stage], ties removed $ties_removed"
puts $handle "# chain position instance clock, from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry $listing($chain) {
    puts $handle [string map {\\ ""} [join $entry]]
  }
}
close $handle

foreach first [dict keys $second_stage] {
  puts "synchronizer [$first getName] -> [[dict get $second_stage $first] getName]"
}
foreach name $gated_flops {
  puts "clock-gated flop $name"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $summary($chain) flop_count inversion_count wire_um
  puts "chain $chain: $flop_count flops, $inversion_count inversions, $wire_um um"
}

write_db $build/4_2_scan.odb
write_verilog $build/4_2_scan.v
