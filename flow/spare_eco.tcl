# METAL-ONLY CHANGE ON SPARE CELLS
# Rewires spare cells on a final database as a change file says, and routes again the nets whose pins changed,
# so that cells, places and fill stay as they are and only wires and vias differ (sign-off's [frozen] table with
# base_layers kept). The detailed router keeps every other net's wires through its first iterations. Where a
# violation is left after them it may take up a neighbouring net, and it can move other nets' wire ends at pins,
# so a few other nets change too (flow/changed_nets.py lists them). The procedure of the integration notes
# (section Spare cells):
#   ICC_SPARE_INPUT   the final database, for A0 build/icc/8_final.odb
#   ICC_SPARE_CHANGE  a Tcl file that makes the change with the procedures below
#   ICC_BUILD         the build folder of the change, which gets 7_4_spare.odb and its reports; final.tcl
#                     then takes it (ICC_FINAL_INPUT) to 8_final.odb, its DEF, netlist and extraction
#   ICC_SPARE_CHECK_ONLY  1 stops after the change and the check of its cells, without routing or writing
# The stage fails if the change adds, removes, moves or resizes a cell, or if the router leaves a marker.
source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $::env(ICC_SPARE_INPUT)
source [file join [file dirname [info script]] backend.tcl]
source $kit/setRC.tcl
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set stage 7_4_spare

# Cells as they stand before the change: master, place and orientation.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spare clusters: each cluster's region, from the sites that placed it (flow/spares.tcl), and its cells before the
# change, so that the report can say what was used and what is left.
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] spares.tcl]
set cluster_regions {}
set cluster 0
foreach site [spare_sites $block] {
  dict set cluster_regions [format %02d $cluster] [lindex $site 0]
  incr cluster
}
if {$cluster != $spare_clusters} {
  error "spare eco: the floorplan gives $cluster cluster sites, the plan $spare_clusters"
}

# PROCEDURES FOR THE CHANGE FILE
# Nets whose pins change are routed again; the spare low nets whose dont_touch was cleared get it back.
set touched {}
set low_nets {}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# The unused spare of a kind (its role in the name, such as inv, nand2 or flop) nearest to (x, y) um. A spare is
# unused while every one of its inputs is on its cluster's low net.
proc spare_nearest {kind x y} {
  set best {}
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_${kind}_\\d+\$" $name match cluster]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_low")} {
        set unused 0
      }
    }
    if {!$unused} continue
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "spare eco: no unused spare $kind is left"
  }
  puts [format "spare eco: %s is the nearest unused %s to (%.2f, %.2f) um, %.1f um away" $best $kind $x $y $best_distance]
  return $best
}

# Whether a spare cell is unused: every one of its inputs is on its cluster's low net.
proc spare_unused {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] match cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_low")} {
      return 0
    }
  }
  return 1
}

# The clusters, nearest first to (x, y) um, each as {cluster distance centre_x centre_y {role {unused names} ...}}.
# A cluster's centre is the mean of its cells' centres.
proc spare_clusters_near {x y} {
  set cells {}
  set sums {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z_0-9]+?)_\d+$} [$inst getName] match cluster role]} continue
    lassign [inst_centre $inst] cx cy
    dict lappend sums $cluster [list $cx $cy]
    if {[spare_unused $inst]} {
      dict lappend cells $cluster $role [$inst getName]
    }
  }
  set result {}
  dict for {cluster points} $sums {
    set mx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set my [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set roles {}
    if {[dict exists $cells $cluster]} {
      foreach {role name} [dict get $cells $cluster] {
        dict lappend roles $role $name
      }
    }
    lappend result [list $cluster [expr {abs($mx - $x) + abs($my - $y)}] $mx $my $roles]
  }
  return [lsort -real -index 1 $result]
}

# Takes a spare into use: its dont_touch and its cluster low net's are cleared, and the net's is set again
# at the end of the stage.
proc spare_take {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} $name match cluster]} {
    error "spare eco: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  set low [$::block findNet spare_${cluster}_low]
  $low setDoNotTouch 0
  dict set ::low_nets [$low getName] $low
}

# Connects a pin to a net, made if it does not exist; the pin's old net and the new one are routed again.
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    puts "spare eco: net $net_name made"
  }
  $iterm connect $net
  dict set ::touched $net_name $net
  puts "spare eco: $inst_name/$pin to $net_name (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

# THE CHANGE
global_route -start_incremental
source $::env(ICC_SPARE_CHANGE)
dict for {name net} $low_nets {
  $net setDoNotTouch 1
}

# Cells must be the input's, in the same places.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "spare eco: the change added $name"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "spare eco: the change moved or resized $name"
  }
  dict unset before $name
}
if {[dict size $before]} {
  error "spare eco: the change removed [dict keys $before]"
}
if {[info exists ::env(ICC_SPARE_CHECK_ONLY)] && $::env(ICC_SPARE_CHECK_ONLY)} {
  puts "spare eco: the change keeps every cell, [dict size $touched] nets would be routed again"
  exit 0
}

# ROUTE
# The changed nets lose their wires and are routed again; the last track along the notch edges is kept out
# while the router runs, as in the first route (flow/keepouts.tcl).
destroy_wires $touched
puts "spare eco: [dict size $touched] nets to route again: [dict keys $touched]"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
source [file join [file dirname [info script]] keepouts.tcl]
set_thread_count $::env(ICC_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set keepouts [edge_keepouts]
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
remove_keepouts $keepouts
set markers [drc_count $reports/${stage}_drc.rpt]
if {$markers} {
  error "spare eco: the router left $markers markers, see $reports/${stage}_drc.rpt"
}

set handle [open $reports/${stage}_summary.txt w]
puts $handle "nets routed again [dict size $touched]: [dict keys $touched]"
puts $handle "router markers $markers"
close $handle

# SPARES USED AND LEFT
# Per cluster the spares that the change took, and per region and role the spares left unused.
set used {}
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z_0-9]+?)_\d+$} [$inst getName] match cluster role]} continue
  set region [dict get $cluster_regions $cluster]
  if {[string match tie_* $role]} continue
  if {[spare_unused $inst]} {
    dict incr left "$region $role"
  } else {
    dict lappend used $cluster [$inst getName]
  }
}
set handle [open $reports/${stage}_spares.txt w]
puts $handle "# Spares used by the change, per cluster (region, cells), and spares left unused per region and role."
puts $handle "# Ties are not counted: a used cell's free inputs stay on its cluster's low net."
foreach cluster [lsort [dict keys $used]] {
  puts $handle "used cluster $cluster [dict get $cluster_regions $cluster] [lsort [dict get $used $cluster]]"
}
foreach key [lsort [dict keys $left]] {
  puts $handle "left $key [dict get $left $key]"
}
close $handle
puts "spare eco: [tcl::mathop::+ 0 {*}[lmap cluster [dict keys $used] {llength [dict get $used $cluster]}]] spares used in [dict size $used] clusters, see $reports/${stage}_spares.txt"
write_db $build/$stage.odb
