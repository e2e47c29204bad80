yosys -import

set build $::env(ICC_BUILD)
set top $::env(ICC_TOP)
set period $::env(ICC_CLOCK_PS)
set reports $build/reports
file mkdir $reports $build/synth_lib

# LIBRARIES
# ABC reads no compressed Liberty, so the SS views are unpacked beside the build.
proc unpacked {path} {
  set name [file tail [file rootname $path]]
  set target $::build/synth_lib/$name
  if {![file exists $target]} {
    exec gzip -dc $path > $target.partial
    file rename -force $target.partial $target
  }
  return $target
}

set lib_dir $::env(KIT)/lib/NLDM
set logic_libs {}
foreach vt $::env(ICC_SYNTH_VTS) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [unpacked [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_lib $lib_dir/fakeram_256x128.lib

set lib_args {}
foreach lib [concat $logic_libs [list $flop_lib]] {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin. The x1p and xp sizes are barred by the kit's own flow.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib [concat $logic_libs [list $flop_lib $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach dir $::env(ICC_INCLUDE) {
  lappend slang_args -I $dir
}
foreach parameter $::env(ICC_PARAMS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(ICC_FILES)
setattr -unset init

hierarchy -check -top $top

# COARSE SYNTHESIS
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Registers are named after the wire that they drive, so that equivalence and scan can find them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
# No adder map, so ABC maps the carry chains for delay instead of taking the kit's full and half adders
setundef -zero
set constraints $build/synth_lib/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

# Delay-oriented mapping, then ABC's own buffering and sizing against the clock period
set env(TMPDIR) /tmp
abc -D $period -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c;stime -p"

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check
check -assert -mapped

proc count {selection} {
  return [lindex [tee -q -s result.string select -count $selection] 0]
}

tee -q -o $reports/synth_cells.txt stat {*}$lib_args -liberty $macro_lib
set handle [open $reports/synth_cells.txt]
regexp {Chip area for module '[^']*': *([0-9.]+)} [read $handle] -> chip_area
close $handle
set handle [open $macro_lib]
regexp {area *: *([0-9.]+)} [read $handle] -> macro_area
close $handle
set total [count t:*]
set macros [count t:fakeram_*]
set flops [count t:DFF*]
set clock_gates [count t:ICG*]
set buffers [count t:BUF*]
set ties [count t:TIE*]
set logic [expr {$total - $buffers - $ties - $macros}]
set slvt [count t:*_ASAP7_75t_SL]

set handle [open $reports/synth_stat.txt w]
puts $handle [format "%-24s %d" "cells" $total]
puts $handle [format "%-24s %d" "logic cells" $logic]
puts $handle [format "%-24s %d" "flops" $flops]
puts $handle [format "%-24s %d" "clock gates" $clock_gates]
puts $handle [format "%-24s %d" "buffers" $buffers]
puts $handle [format "%-24s %d" "ties" $ties]
puts $handle [format "%-24s %d" "macros" $macros]
puts $handle [format "%-24s %d" "SLVT cells" $slvt]
puts $handle [format "%-24s %.1f" "cell area (um2)" [expr {$chip_area - $macros * $macro_area}]]
puts $handle [format "%-24s %.1f" "macro area (um2)" [expr {$macros * $macro_area}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# SPARE CELLS
# The clusters are written into the netlist after Yosys is done with it, because every pass would sweep cells
# that drive nothing. Equivalence then finds them in the synthesized and the final netlist alike.
source [file join [file dirname [info script]] spares.tcl]
set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle
set end [string last "endmodule" $netlist]
set handle [open $build/1_synth.v w]
puts -nonewline $handle "[string range $netlist 0 [expr {$end - 1}]][spare_verilog]\n[string range $netlist $end end]"
close $handle
set handle [open $reports/synth_stat.txt a]
puts $handle [format "%-24s %d" "spare cells (appended)" [expr {$spare_clusters * [llength [spare_cells 0]]}]]
close $handle
