# M6 TRACKS OVER THE COEFFICIENT MACROS
# The macros obstruct M1 to M4, and M5 and M7 run vertically, so M6 is the only layer on which a wire crosses a
# macro from east to west. Over the coefficient pair it carries their own read data to the lanes and the
# history buses of context 0, which lie west of the pair: at x = 108 um, 541 nets crossed u_coef.u_sram_lateral
# on M6 in r09's A0 build, 246 of them coef_read_back and coef_read_lateral. The global-route grid stores, for
# each gcell and layer, the tracks (8 or 9 of M6 in a 0.57 um gcell) and their use, counting the share that the
# layer adjustment keeps back for the detailed router as used. A gcell whose use equals its tracks has no track
# left beyond that share. In r09's A0 build, with a quarter of M6 kept back, 7.6% of the M6 gcells over the pair
# were full, and a clean rebuild of the same commit went one over in 11 of them. B0's r09 build, with 15% kept
# back, had 2.5%, and A0's r09 tree-stage database routed with 15% on M6 gave 2.7%.
#
# macro_track_margin fails when any M6 gcell over the pair is over its tracks or when more than
# max_full_percent of them are full, and writes the figures to the report. It needs a global route in the
# database (or in the session).
set macro_tracks_layer M6
set macro_tracks_max_full_percent 5.0

proc macro_track_margin {report} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "macro tracks: the database has no global-route grid"
  }
  set layer [[ord::get_db_tech] findLayer $::macro_tracks_layer]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_coef.* [$inst getName]]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 2} {
    error "macro tracks: found [llength $macros] coefficient macros, the design has 2"
  }
  set handle [open $report w]
  puts $handle [format "%-32s %7s %6s %6s %7s %8s" macro gcells full over "use %" "full %"]
  set all 0
  set all_full 0
  set all_over 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    # gcells that lie wholly over the macro
    set x0 [expr {[lsearch -bisect -integer $xs [$box xMin]] + 1}]
    set x1 [expr {[lsearch -bisect -integer $xs [$box xMax]] - 1}]
    set y0 [expr {[lsearch -bisect -integer $ys [$box yMin]] + 1}]
    set y1 [expr {[lsearch -bisect -integer $ys [$box yMax]] - 1}]
    set count 0
    set full 0
    set over 0
    set used 0.0
    set tracks 0.0
    for {set i $x0} {$i < $x1} {incr i} {
      for {set j $y0} {$j < $y1} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        if {$capacity <= 0} continue
        incr count
        if {$usage > $capacity} {
          incr over
        } elseif {$usage == $capacity} {
          incr full
        }
        set used [expr {$used + $usage}]
        set tracks [expr {$tracks + $capacity}]
      }
    }
    if {!$count} {
      error "macro tracks: no $::macro_tracks_layer gcell over [$inst getName]"
    }
    puts $handle [format "%-32s %7d %6d %6d %6.1f%% %7.1f%%" [$inst getName] $count $full $over [expr {100 * $used / $tracks}] \
      [expr {100.0 * $full / $count}]]
    incr all $count
    incr all_full $full
    incr all_over $over
  }
  set percent [expr {100.0 * $all_full / $all}]
  puts $handle [format "%-32s %7d %6d %6d %7s %7.1f%%  (at most %.1f%% full, none over)" both $all $all_full $all_over "" \
    $percent $::macro_tracks_max_full_percent]
  close $handle
  puts [format "macro tracks: %d of %d %s gcells over the coefficient macros full (%.1f%%), %d over" $all_full $all \
    $::macro_tracks_layer $percent $all_over]
  if {$all_over || $percent > $::macro_tracks_max_full_percent} {
    error [format "macro tracks: %.1f%% of the %s gcells over the coefficient macros are full and %d over, the limit is %.1f%% and none, see %s" \
      $percent $::macro_tracks_layer $all_over $::macro_tracks_max_full_percent $report]
  }
}
