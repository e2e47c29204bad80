set kit $::env(KIT)
set build $::env(ICC_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set reports $build/reports
file mkdir $reports

# The kit's logic views repeat a timing group on an output port
suppress_message STA 1212

proc read_kit_lefs {} {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::kit/lef/fakeram_256x128.lef
}

# SS for setup, FF for hold. The macro has one typical view, which serves both.
proc read_corners {} {
  define_corners ss ff
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
      foreach lib [glob $::kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
        # Two SIMPLE RVT FF files carry one library name, so the later one is skipped
        if {[string match *_SRAM_* $lib] || [string match *SIMPLE_RVT_FF_nldm_250407* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $::kit/lib/NLDM/fakeram_256x128.lib
  }
}

# The kit's own flow bars the x1p and xp sizes. DFFHQx4 and the latches have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDFL*}

# A name in the SDC that matches nothing is an error here, not a warning.
proc read_constraints {path} {
  set ::sdc_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::sdc_misses $message }
    ::sta::sta_warn_plain $id $message
  }
  try {
    read_sdc $path
  } finally {
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
  }
  if {[llength $::sdc_misses]} {
    error "[llength $::sdc_misses] name(s) in $path match nothing"
  }
}

# Every endpoint must be timed, and every register clocked but the spare flops, whose clock pins are tied low
# until a change uses them.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $report
  set unclocked {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      incr spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    set handle [open $report a]
    puts $handle "Warning: [llength $unclocked] unclocked register/latch pins."
    puts $handle "  [join $unclocked "\n  "]"
    close $handle
  }
  puts "check_constrained: $spares spare flop clock pins are tied low"
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_setup found problems, see $report"
  }
}

# Logic, flops and buffers; taps, ties and macros aside
proc vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# optimize_mirroring, run on a copy of the database in a process of its own (flow/mirror.tcl), whose result
# does not depend on what the stage did before. Its log goes to logs/<tag>_mirror.log.
proc mirror_cells {tag} {
  set in $::build/${tag}_premirror.odb
  set out $::build/${tag}_mirror.txt
  set log $::build/logs/${tag}_mirror.log
  file mkdir $::build/logs
  write_db $in
  exec env ICC_MIRROR_IN=$in ICC_MIRROR_OUT=$out openroad -exit -no_init -threads 1 $::flow_dir/mirror.tcl > $log 2>@1
  set block [ord::get_db_block]
  set handle [open $out]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirror_cells: $name from $out is not in the design"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  file delete $in
  puts "mirror_cells $tag: $count cells mirrored in a separate process, see $log"
  return $count
}

# Content digest of the design after a step: cells (name, master, origin, orientation, status) and connectivity
# (each net with its sorted pins), each list sorted by name, so that equal content gives equal digests whatever
# the order in which cells were made. One line a call goes to reports/<stage>_digests.txt, so that two builds can
# be compared step by step and the first step whose result differs can be read off.
proc design_digest {stage label} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend nets "[$net getName] [lsort $pins]"
  }
  set sums {}
  foreach list [list $cells $nets] {
    set path $::reports/${stage}_digest.tmp
    set handle [open $path w]
    puts $handle [join [lsort $list] \n]
    close $handle
    lappend sums [string range [lindex [exec sha256sum $path] 0] 0 15]
    file delete $path
  }
  set handle [open $::reports/${stage}_digests.txt a]
  puts $handle [format "%-36s cells %6d %s  nets %6d %s" $label [llength $cells] [lindex $sums 0] [llength $nets] [lindex $sums 1]]
  close $handle
}
