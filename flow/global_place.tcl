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

# GLOBAL PLACEMENT
set density 0.62
global_placement -timing_driven -density $density

write_db $build/4_1_gpl.odb
