# Slack of the register stages that a change of the LLR result can take, on a final database and its extraction:
# the E5 registers' inputs in the lanes, the queue's data inputs (the LLR bits of every entry) and the output
# register's inputs, each for setup at SS and hold at FF in the functional mode; then the worst paths from the E5
# registers into the queue, and on a metal revision those through the nets of eco/symmetric_llr.tcl. Run by hand,
# not a stage:
#   KIT=$FLOW_HOME/platforms/asap7 ICC_BUILD=DIR ICC_DB=build/a1/8_final.odb ICC_SPEF=build/a1/8_final.spef \
#     openroad -exit -no_init -threads 4 flow/change_slack.tcl
source [file join [file dirname [info script]] load.tcl]

foreach name {ICC_DB ICC_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "change slack: $name names no file"
  }
}
read_corners
read_db $::env(ICC_DB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ICC_SPEF)
}
set ::clock_tree_built 1
read_constraints constraints/icc_func.sdc

# ENDPOINT GROUPS
set queue_data {}
foreach pin [get_pins {u_llr_out.storage*/D}] {
  if {[regexp {storage\[\d+\]\[(\d+)\]} [get_full_name $pin] match bit] && $bit < 64} {
    lappend queue_data $pin
  }
}
set groups [list \
  "E5 register inputs" [get_pins {g_lane*.u_lane.llr_e5*/D}] \
  "queue data inputs" $queue_data \
  "output register inputs" [get_pins {llr_data*_SDFFE*/D}]]

proc worst {pins type corner} {
  set path [lindex [find_timing_paths -to $pins -path_delay $type -corner $corner] 0]
  if {$path eq ""} {
    error "change slack: no $type path at $corner"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

foreach {label pins} $groups {
  if {![llength $pins]} {
    error "change slack: no pins for $label"
  }
  lassign [worst $pins max ss] setup from to
  puts [format "change slack: %-24s %4d pins  setup at SS %7.1f ps  %s -> %s" $label [llength $pins] $setup $from $to]
  lassign [worst $pins min ff] hold from to
  puts [format "change slack: %-24s %4d pins  hold at FF  %7.1f ps  %s -> %s" $label [llength $pins] $hold $from $to]
}

# PATHS INTO THE QUEUE
set lane_registers [get_cells {g_lane*.u_lane.llr_e5*}]
report_checks -from $lane_registers -to $queue_data -path_delay max -corner ss -fields {fanout cap slew} -digits 1
report_checks -from $lane_registers -to $queue_data -path_delay min -corner ff -fields {fanout cap slew} -digits 1

# THROUGH THE CHANGE
set changed [get_nets -quiet llr_symmetric_*]
if {[llength $changed]} {
  puts "change slack: [llength $changed] nets of the change"
  report_checks -through $changed -path_delay max -corner ss -fields {fanout cap slew} -digits 1
  report_checks -through $changed -path_delay min -corner ff -fields {fanout cap slew} -digits 1
} else {
  puts "change slack: the database holds no net of the change"
}
