# Symmetric LLR range (A1 and B1), the metal-only change of release 1.2, read by flow/spare_eco.tcl on the final
# database of A0 or of B0. It is the layout's form of eco/a1/01_rtl.patch: a lane result of -8 (4'b1000) is
# written to the output queue as -7 (4'b1001).
#
# For each lane i the queue's write takes bit 0 as b0 | (b3 & ~b2 & ~b1), where bk is the lane's E5 register
# k as true value. The netlist carries each bk from the register's inverted output through one inverter, and
# buffers after it, to the data input of the 16 queue entries' load muxes. Those inverter outputs (the roots) are
# found by query from the queue side. Per lane a spare NOR2 gives ~b2 & ~b1 and a spare AO21 gives the new bit 0,
# which takes over every load of bit 0's root; where the nearest cluster's AO21 is taken, its AOI21 and an INV
# stand in, and where no cluster near has the gates left, the next one that has them does, however far. The E5
# registers' own outputs, which also carry the scan chains, keep their loads. The query checks structure only:
# a bit that synthesis stored inverted would pass it, and sign-off's equivalence check is what proves the function.

set lanes 16
set entries 16
set llr_width 4

proc cell_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "symmetric llr: no cell $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that a chain of buffers starting at net's driver comes from
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The loads at the end of the buffer tree that net feeds, as iterms
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[tree_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The roots of lane bit (lane, bit): the inverter outputs that carry the E5 register's value to the data input of
# the queue entries' load muxes. Each entry's mux must be reached from exactly one root.
proc lane_roots {lane bit} {
  set flop [cell_named [format {g_lane\[%d\].u_lane.llr_e5\[%d\]$_DFF_P_} $lane $bit]]
  set register_net [[$flop findITerm QN] getNet]
  set roots {}
  set muxes {}
  for {set entry 0} {$entry < $::entries} {incr entry} {
    set storage [cell_named [format {u_llr_out.storage\[%d\]\[%d\]$_DFFE_PP_} $entry [expr {$::llr_width * $lane + $bit}]]]
    set mux [[driver_of [[$storage findITerm D] getNet]] getInst]
    set found {}
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set root [through_buffers [$iterm getNet]]
      set driver [driver_of $root]
      if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
      if {[through_buffers [[[$driver getInst] findITerm A] getNet]] eq $register_net} {
        lappend found $root
      }
    }
    if {[llength $found] != 1} {
      error "symmetric llr: lane $lane bit $bit reaches entry $entry's mux [$mux getName] through [llength $found] inverters"
    }
    dict set roots [[lindex $found 0] getName] [lindex $found 0]
    lappend muxes [$mux getName]
  }
  return [list [dict values $roots] $muxes]
}

set report {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  # Roots of the four bits; bits 1 to 3 are read at their first root, bit 0 is replaced at every root.
  set inverters {}
  for {set bit 0} {$bit < $llr_width} {incr bit} {
    lassign [lane_roots $lane $bit] roots($bit) muxes($bit)
    foreach root $roots($bit) {
      lappend inverters [[driver_of $root] getInst]
    }
  }
  # Every load of bit 0's roots must be one of the entries' muxes of that bit, and each mux must be reached
  set reached {}
  foreach root $roots(0) {
    foreach iterm [tree_loads $root] {
      set name [[$iterm getInst] getName]
      if {$name ni $muxes(0)} {
        error "symmetric llr: lane $lane bit 0's root [$root getName] also feeds $name"
      }
      lappend reached $name
    }
  }
  if {[llength [lsort -unique $reached]] != $entries} {
    error "symmetric llr: lane $lane bit 0's roots reach [llength [lsort -unique $reached]] of $entries entry muxes"
  }

  # The nearest cluster, from the mean of the roots' inverters, that holds a NOR2 and an AO21, or a NOR2, an AOI21 and an INV
  set points [lmap inst $inverters {inst_centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set chosen {}
  foreach candidate [spare_clusters_near $x $y] {
    lassign $candidate cluster distance cx cy roles
    if {![dict exists $roles nor2]} continue
    if {[dict exists $roles ao21]} {
      set chosen [list $cluster $distance [lindex [dict get $roles nor2] 0] [lindex [dict get $roles ao21] 0] {}]
      break
    }
    if {[dict exists $roles aoi21] && [dict exists $roles inv]} {
      set chosen [list $cluster $distance [lindex [dict get $roles nor2] 0] [lindex [dict get $roles aoi21] 0] \
        [lindex [dict get $roles inv] 0]]
      break
    }
  }
  if {![llength $chosen]} {
    error "symmetric llr: no cluster is left with the spares for lane $lane"
  }
  lassign $chosen cluster distance nor gate inverter
  puts [format "symmetric llr: lane %d at (%.1f, %.1f) um takes cluster %s, %.1f um away: %s" $lane $x $y $cluster $distance \
    [concat $nor $gate $inverter]]

  # The loads of bit 0's roots, taken before the new gate joins them
  set loads {}
  foreach root $roots(0) {
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set zero [format "llr_symmetric_%d_zero21" $lane]
  set result [format "llr_symmetric_%d" $lane]
  foreach name [concat $nor $gate $inverter] {
    spare_take $name
  }
  eco_connect $nor A [[lindex $roots(2) 0] getName]
  eco_connect $nor B [[lindex $roots(1) 0] getName]
  eco_connect $nor Y $zero
  eco_connect $gate A1 [[lindex $roots(3) 0] getName]
  eco_connect $gate A2 $zero
  eco_connect $gate B [[lindex $roots(0) 0] getName]
  if {$inverter eq {}} {
    eco_connect $gate Y $result
  } else {
    set inverted [format "llr_symmetric_%d_n" $lane]
    eco_connect $gate Y $inverted
    eco_connect $inverter A $inverted
    eco_connect $inverter Y $result
  }
  foreach load $loads {
    eco_connect {*}$load $result
  }
  lappend report [list $lane $cluster $distance [llength $roots(0)] [llength $loads]]
}
foreach line $report {
  puts [format "symmetric llr: lane %d cluster %s %.1f um, bit 0 roots %d, loads moved %d" {*}$line]
}
