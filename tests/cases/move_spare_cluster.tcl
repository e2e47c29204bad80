set block [ord::get_db_block]
set output $::env(ICC_FAULT_OUTPUT)
source [file join [file dirname [info script]] .. .. flow spares.tcl]

# The first cluster moved 12 um east, cells kept together
set step [expr {12 * [$block getDbUnitsPerMicron]}]
foreach cell [spare_cells 0] {
  set inst [$block findInst [lindex $cell 0]]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus $status
}
puts "moved spare cluster 0 by 12 um"

write_db $output
