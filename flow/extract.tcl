source [file join [file dirname [info script]] load.tcl]

# The first route by default; the ECO rounds name their own database and file (backend.mk).
set input [expr {[info exists ::env(ICC_EXTRACT_INPUT)] ? $::env(ICC_EXTRACT_INPUT) : "$build/7_route.odb"}]
set output [expr {[info exists ::env(ICC_EXTRACT_OUTPUT)] ? $::env(ICC_EXTRACT_OUTPUT) : "$build/7_route.spef"}]
read_db $input

# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $output
file delete $::env(ICC_TOP).totCap
