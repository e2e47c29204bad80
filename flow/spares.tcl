# SPARE CELL PLAN
# Derived in doc/floorplan.rst. Every logic region of the L gets a grid of clusters at most this far apart, and
# a register lies at most one pitch (Manhattan) from the centre of a cluster.
set spare_pitch 24.0          ;# um
set spare_clusters 65         ;# what the pitch gives on the frozen outline
set spare_rows 3              ;# rows per cluster

# Role, master, input pins and count, in the order in which the cells fill the cluster's rows. The mix follows the
# cells that the netlist uses most. The flops are scan flops, so a used one can join a chain.
set spare_mix {
  flop   SDFHx1_ASAP7_75t_L  {CLK D SE SI} 1
  xor2   XOR2x2_ASAP7_75t_L  {A B}         1
  aoi21  AOI21x1_ASAP7_75t_L {A1 A2 B}     1
  tie_lo TIELOx1_ASAP7_75t_L {}            1
  flop   SDFHx1_ASAP7_75t_L  {CLK D SE SI} 1
  oai21  OAI21x1_ASAP7_75t_L {A1 A2 B}     1
  oa21   OA21x2_ASAP7_75t_L  {A1 A2 B}     1
  ao21   AO21x1_ASAP7_75t_L  {A1 A2 B}     1
  nand2  NAND2x1_ASAP7_75t_L {A B}         2
  nor2   NOR2x1_ASAP7_75t_L  {A B}         2
  buf    BUFx2_ASAP7_75t_L   {A}           2
  inv    INVx1_ASAP7_75t_L   {A}           2
  tie_hi TIEHIx1_ASAP7_75t_L {}            1
}

# Instance names of one cluster, in fill order, as {name master input_pins}
proc spare_cells {cluster} {
  set cells {}
  set counts {}
  foreach {role master pins count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
      dict set counts $role [expr {$number + 1}]
      lappend cells [list [format "spare_%02d_%s_%d" $cluster $role $number] $master $pins]
    }
  }
  return $cells
}

proc spare_low_net {cluster} {
  return [format "spare_%02d_low" $cluster]
}

# NETLIST
# Every input is tied low through the cluster's own TIELO, outputs are left open, and the flops take no clock.
proc spare_verilog {} {
  set lines {}
  for {set cluster 0} {$cluster < $::spare_clusters} {incr cluster} {
    set low [spare_low_net $cluster]
    lappend lines "  wire $low;"
    foreach cell [spare_cells $cluster] {
      lassign $cell name master pins
      switch -glob $master {
        TIELO* { set ports ".L($low)" }
        TIEHI* { set ports ".H()" }
        SDF*   { set ports [join [concat [lmap pin $pins {string cat . $pin ($low)}] [list .QN()]] ", "] }
        default { set ports [join [concat [lmap pin $pins {string cat . $pin ($low)}] [list .Y()]] ", "] }
      }
      lappend lines "  $master $name ($ports);"
    }
  }
  return [join $lines \n]
}

# SITES
# Regions from the macro rows, the core and the notch: the channels of facing macros, the corridor between the
# rows, the logic block west of the notch, the band under the notch and the east strip. Each region is cut into
# the fewest equal cells no wider or taller than the pitch, with a cluster at each cell's centre.
proc spare_regions {block} {
  set core [$block getCoreArea]
  set core_x1 [$core xMin]
  set core_y1 [$core yMin]
  set core_x2 [$core xMax]
  set core_y2 [$core yMax]
  set middle [expr {($core_y1 + $core_y2) / 2}]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] < $middle} { lappend south $entry } else { lappend north $entry }
  }
  if {![llength $south] || ![llength $north]} {
    error "spares: the floorplan has no south and north macro rows"
  }
  set south [lsort -integer -index 0 $south]
  set north [lsort -integer -index 0 $north]
  set south_top [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
  set south_east [tcl::mathfunc::max {*}[lmap box $south {lindex $box 2}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
  set north_east [tcl::mathfunc::max {*}[lmap box $north {lindex $box 2}]]
  set limit [expr {10 * [$block getDbUnitsPerMicron]}]

  set regions {}
  foreach row [list $south $north] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [lindex $row [expr {$index - 1}]] - y1 x1 y2
      set x2 [lindex $row $index 0]
      if {$x2 > $x1 && $x2 - $x1 < $limit} {
        lappend regions [list channel $x1 $y1 $x2 $y2]
      }
    }
  }
  lassign [notch_corner $block] notch_x notch_y
  set margin [expr {$core_x1 - [[$block getDieArea] xMin]}]
  set inner_x [expr {$notch_x - $margin}]
  set inner_y [expr {$notch_y - $margin}]
  lappend regions [list corridor $core_x1 $south_top $north_east $north_bottom]
  lappend regions [list block $north_east $south_top $inner_x $core_y2]
  lappend regions [list band $inner_x $south_top $core_x2 $inner_y]
  lappend regions [list east $south_east $core_y1 $core_x2 $south_top]
  return $regions
}

proc spare_sites {block} {
  set pitch [expr {$::spare_pitch * [$block getDbUnitsPerMicron]}]
  set sites {}
  foreach region [spare_regions $block] {
    lassign $region kind x1 y1 x2 y2
    set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch)))}]
    set rows [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list $kind [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}] \
          [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / $rows)}]]
      }
    }
  }
  return $sites
}

# PLACEMENT
# A cluster takes three rows around its site. Its cells stand side by side from the left of each row's share,
# stepping past taps, and are fixed, so global placement flows round them.
proc place_spares {block} {
  set sites [spare_sites $block]
  if {[llength $sites] != $::spare_clusters} {
    error "spares: the floorplan gives [llength $sites] cluster sites, the netlist carries $::spare_clusters clusters"
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set cluster 0
  foreach site $sites {
    lassign $site kind site_x site_y
    set cells [spare_cells $cluster]
    set total 0
    foreach cell $cells {
      incr total [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
    set share [expr {$total / $::spare_rows}]

    # The middle row holds the site, and the rows below and above it are taken at the same x
    set levels [lsort -unique -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
    set middle -1
    for {set index 1} {$index < [llength $levels] - 1} {incr index} {
      if {$site_y >= [lindex $levels $index] && $site_y < [lindex $levels [expr {$index + 1}]]} {
        set middle $index
      }
    }
    set cluster_rows {}
    foreach index [list [expr {$middle - 1}] $middle [expr {$middle + 1}]] {
      set found ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [lindex $levels $index] && $site_x >= [$box xMin] && $site_x < [$box xMax]} {
          set found $row
        }
      }
      if {$middle < 1 || $found eq ""} {
        error [format "spares: cluster %d at (%.2f, %.2f) um has no three rows round its site" $cluster \
          [expr {double($site_x) / [$block getDbUnitsPerMicron]}] [expr {double($site_y) / [$block getDbUnitsPerMicron]}]]
      }
      lappend cluster_rows $found
    }

    set row_index 0
    set used 0
    set row [lindex $cluster_rows 0]
    set x ""
    foreach cell $cells {
      lassign $cell name master_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spares: the netlist has no $name"
      }
      set master [$inst getMaster]
      set width [$master getWidth]
      if {$used >= $share && $row_index < $::spare_rows - 1} {
        incr row_index
        set row [lindex $cluster_rows $row_index]
        set used 0
        set x ""
      }
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      if {$x eq ""} {
        set x [expr {[$box xMin] + (($site_x - $share / 2 - [$box xMin]) / $site_width) * $site_width}]
      }
      set y [$box yMin]
      set moved 1
      while {$moved} {
        set moved 0
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
              set x [expr {[$box xMin] + int(ceil(double($high - [$box xMin]) / $site_width)) * $site_width}]
              set moved 1
            }
          }
        }
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        error "spares: $name does not fit its row"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      incr used $width
      if {![string match *_flop_* $name]} {
        $inst setDoNotTouch 1
      }
    }
    [$block findNet [spare_low_net $cluster]] setDoNotTouch 1
    incr cluster
  }
  puts "spares: $cluster clusters of [llength [spare_cells 0]] cells placed"
}
