set block [ord::get_db_block]
set output $::env(ICC_FAULT_OUTPUT)
source [file join [file dirname [info script]] .. .. flow spares.tcl]

# Every cell of the first cluster removed
set removed 0
[$block findNet [spare_low_net 0]] setDoNotTouch 0
foreach cell [spare_cells 0] {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells of spare cluster 0"

write_db $output
