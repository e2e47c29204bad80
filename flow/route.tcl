set build [expr {[info exists ::env(ICC_BUILD)] ? $::env(ICC_BUILD) : "build/icc"}]
set reports $build/reports
file mkdir $reports
source [file join [file dirname [info script]] backend.tcl]

read_db $build/6_groute.odb
set_thread_count $::env(ICC_THREADS)

# An ECO made on an earlier route no longer applies, and the final stage takes one whenever it exists.
foreach round {7_1_eco 7_2_eco 7_3_eco} {
  file delete $build/$round.odb $build/$round.odb.sha256
}

# FILL
# Every gap in the rows is filled before detailed routing, so the router sees the decap's M1 and the
# layout needs no cell added over its wires. The taps stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The last track along the notch edges is kept out while the router runs (flow/keepouts.tcl).
source [file join [file dirname [info script]] keepouts.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set keepouts [edge_keepouts]
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
remove_keepouts $keepouts

# ANTENNAS
# The kit's technology LEF states no antenna rules, so there is nothing to repair. The check is kept so
# that a rule added to the LEF shows here.
check_antennas -report_file $reports/7_route_antennas.txt

write_db $build/7_route.odb
