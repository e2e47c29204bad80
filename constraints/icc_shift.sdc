source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from the tester during shift and are timed together.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every flop takes SI and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macro has a typical view only, so its delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
set half_period [expr {0.5 * $shift_period}]
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rs0_valid rs0_data[*] rs0_tag[*] rs1_valid rs1_data[*] rs1_tag[*] llr_ready rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {rs0_ready rs1_ready llr_valid llr_data[*] llr_tag[*] scan_out[*]}]

set_input_delay {*}$outside -max $half_period $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $half_period $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$outside -max $half_period $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $half_period $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# CROSSINGS
# The functional paths between the two domains end on D pins, which scan_en deselects in every flop while
# shifting, so their hold is not checked here. Setup stays bounded by the shift period. The chain's own step
# between the domains goes through the lockup latch and ends on SI, which keeps both checks.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set pclk_data_pins [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks pclk] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk] -to $pclk_data_pins
