source [file join [file dirname [info script]] load.tcl]

read_db $build/7_route.odb

# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_route.spef
file delete $::env(ICC_TOP).totCap
