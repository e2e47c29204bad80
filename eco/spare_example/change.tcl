# Example of a metal-only change on spare cells, read by flow/spare_eco.tcl: the APB write data's bit 0 is
# written inverted (rtl.patch). A spare inverter goes between the net of the port's input buffer and every
# load of that net.
set port_net [[$block findBTerm {apb_pwdata[0]}] getNet]
set buffer {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq {}} {
  error "spare eco: apb_pwdata\[0\] has no input buffer"
}
set stem [[$buffer findITerm Y] getNet]
set loads {}
foreach iterm [$stem getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
lassign [inst_centre [$block findInst [lindex $loads 0 0]]] x y
set inverter [spare_nearest inv $x $y]
spare_take $inverter
eco_connect $inverter A [$stem getName]
foreach load $loads {
  eco_connect {*}$load spare_eco_pwdata0
}
eco_connect $inverter Y spare_eco_pwdata0
