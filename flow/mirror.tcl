# Mirroring in a process of its own. optimize_mirroring gave different results on one input when it ran late in
# a stage's session (B0's clock-tree stage, twice on one placement: 25,592 and 25,593 cells mirrored), and the
# same result each time on a database just read. The stage writes its database, this script mirrors it and
# writes each cell whose orientation changed, with its new origin, sorted by name, and the stage applies them
# (mirror_cells in load.tcl).
set kit $::env(KIT)
read_db $::env(ICC_MIRROR_IN)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getOrient] ne [dict get $before $name]} {
    lassign [$inst getLocation] x y
    lappend lines [list $name [$inst getOrient] $x $y]
  }
}
set handle [open $::env(ICC_MIRROR_OUT) w]
puts $handle [join [lsort -index 0 $lines] \n]
close $handle
puts "mirror.tcl: [llength $lines] cells change orientation"
