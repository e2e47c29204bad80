set build [expr {[info exists ::env(ICC_BUILD)] ? $::env(ICC_BUILD) : "build/icc"}]
file mkdir $build/reports
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A channel row is 3.94 um wide and must cross one M5 strap of each net, so
# the M5 pitch stays under 3.63 um. The offset keeps the M5 straps off the
# macros' edges, where a strap that only grazes an M4 rail gets no via.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 reaches M8 through M5, because pdngen joins only crossing layers. The
# M5 to M8 stacks are two cuts tall, so M7 keeps its signal tracks and M6
# loses few. The cut pitches keep V6 and V8 spacing legal in the kit's deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# NOTCH EDGES
# The next block sits in the notch, and its wires need spacing from ours along the notch's two inner
# edges. The router treats the outside of the die as an obstruction but does not hold that spacing to it:
# an M6 wire came 69 nm from the west-facing edge. A 0.2 um strip of obstruction along both edges keeps
# wires off them on every signal layer that has no pins there. The LLR pins use M4 and M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
source [file join [file dirname [info script]] notch.tcl]
set notch_corner [notch_corner $block]
lassign $notch_corner notch_x notch_y
set strip [expr {round(0.2 * $dbu)}]
foreach layer_name {M2 M3 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [expr {$notch_x - $strip}] $notch_y $notch_x [$die yMax]
  odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y - $strip}] [$die xMax] $notch_y
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
