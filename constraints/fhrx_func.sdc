# Duduk-FHRX functional mode, in ps and fF

# clocks
# The core period in ps is A0's unless a grade's constraints set it before
# they read this file.
if {![info exists ::fhrx_core_period]} {
    set ::fhrx_core_period 904
}
set core_period $::fhrx_core_period
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block, with every rising edge
# on a rising edge of clk_core, so both clocks start at 0 and are timed together.
create_clock -name clk_cfg -period [expr {2 * $core_period}] [get_ports clk_cfg]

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

# scan off
# scan_en selects the scan data and opens every clock gate, so it is held low
# to time the functional paths and the gate enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# ingress
set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_clock -max 360 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# detector port and tile handshakes
set detector_inputs [get_ports -filter "direction == input" det_*]
set detector_outputs [get_ports -filter "direction == output" det_*]
set_input_delay {*}$core_clock -max 405 $detector_inputs
set_input_delay {*}$core_clock -min 0 $detector_inputs
set_output_delay {*}$core_clock -max 360 $detector_outputs
set_output_delay {*}$core_clock -min 0 $detector_outputs

# AXI4-Lite registers
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 900 $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set_output_delay {*}$cfg_clock -max 900 $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# resets, half a period of their own clock
set_input_delay {*}$core_clock -max [expr {$core_period / 2.0}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock -max $core_period [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0 [get_ports rst_cfg_n]

# scan ports, half a core period
set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core_clock -max [expr {$core_period / 2.0}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2.0}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
