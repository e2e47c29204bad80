source [file join [file dirname [info script]] load.tcl]

read_corners
read_db $build/3_pdn.odb
read_constraints $::env(ICC_SDC)
set_dont_use $dont_use
source $kit/setRC.tcl
check_constrained $reports/4_1_check_setup.txt

# SPARE CELLS
source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] spares.tcl]
place_spares [ord::get_db_block]

# CORNER SCREEN
# Beside the notch's inner corner the top rows of the band under the notch lose horizontal tracks to the grid's
# strip along the notch edge and to an M6 strap, and nets from the west arm turn there. B0's trial with spare
# cells left one gcell there (173.85, 104.88) one track over the global router's summed capacity, where the rows
# from 101 to 105.6 um and 174 to 180 um were filled to 72.6% after the tree, mostly by SDFHx1 lane registers
# (52.0% in A0, 47 to 60% around; target 62%). A partial blockage over those rows, 6 um west and 14 um east of
# the core's corner and 5.4 um (20 rows) deep, holds global placement there to ICC_CORNER_SCREEN percent of
# the sites; global placement alone reads it, and it is removed before the database is written. 100 lays none.
set screen {}
if {$::env(ICC_CORNER_SCREEN) < 100} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [notch_corner $block] corner_x corner_y
  # The core's corner lies one die-to-core margin inside the die's.
  set core_x [expr {($corner_x - [[$block getDieArea] xMax] + [$core xMax]) / double($unit)}]
  set core_y [expr {($corner_y - [[$block getDieArea] yMax] + [$core yMax]) / double($unit)}]
  set screen [create_blockage -region [list [expr {$core_x - 6.0}] [expr {$core_y - 5.4}] [expr {$core_x + 14.0}] $core_y] \
    -max_density $::env(ICC_CORNER_SCREEN)]
  puts [format "corner screen: (%.3f, %.3f) to (%.3f, %.3f) um at %s%% of the sites" \
    [expr {$core_x - 6.0}] [expr {$core_y - 5.4}] [expr {$core_x + 14.0}] $core_y $::env(ICC_CORNER_SCREEN)]
}

# GLOBAL PLACEMENT
set density 0.62
global_placement -timing_driven -density $density
if {$screen ne {}} {
  odb::dbBlockage_destroy $screen
}

write_db $build/4_1_gpl.odb
