# Duduk-FHRX scan shift, in ps and fF

# clocks
# Both clock ports carry the same 100 MHz tester clock in shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs vary by 10% each way and its
# setup and hold times are raised by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# scan on
# scan_en is high for the whole shift, so only the chains and the opened
# clock gates are timed.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# ports, 30% of the shift period
set core_inputs [get_ports -filter "direction == input" {s_axis_* det_* rst_core_n scan_*}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* det_* scan_*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set cfg_inputs [get_ports -filter "direction == input" {s_axil_* rst_cfg_n}]
set cfg_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 3000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 3000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs
