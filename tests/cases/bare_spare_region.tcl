set block [ord::get_db_block]
set output $::env(ICC_FAULT_OUTPUT)
source [file join [file dirname [info script]] .. .. flow notch.tcl]
source [file join [file dirname [info script]] .. .. flow spares.tcl]

# Every cluster of the east strip removed, so the output queue has none near it
set cluster 0
set removed 0
foreach site [spare_sites $block] {
  if {[lindex $site 0] eq "east"} {
    [$block findNet [spare_low_net $cluster]] setDoNotTouch 0
    foreach cell [spare_cells $cluster] {
      set inst [$block findInst [lindex $cell 0]]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    incr removed
  }
  incr cluster
}
puts "removed $removed spare clusters of the east strip"

write_db $output
