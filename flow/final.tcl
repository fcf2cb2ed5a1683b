# Final views of the routed block, and the flow's own timing reports

source flow/settings.tcl
source flow/scenes.tcl
read_db $results_dir/5_route.odb
load_scenes
set ::clock_tree_built 1
read_modes

# Extraction drops the router's patches from the database, so every view of
# the layout is written ahead of it.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results_dir/6_final.v

# parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef

# reports
report_scenes $reports_dir/6_final_timing.txt
with_scan_enable_switching {
    with_output_to_variable slew_text {report_check_types -max_slew -digits 1}
}
set slew_report [open $reports_dir/6_final_slew.txt w]
puts $slew_report $slew_text
close $slew_report
set clocks [open $reports_dir/6_final_clocks.txt w]
foreach scene $scenes {
    foreach clock {clk_core clk_cfg} {
        puts $clocks [format "%-8s %-8s mean insertion %6.1f ps" $scene $clock [mean_clock_arrival $clock $scene]]
    }
}
foreach scene {func_ss func_ff} {
    puts $clocks "== $scene"
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    puts $clocks $text
    with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
    puts $clocks $text
}
close $clocks

# areas
# Hold cells are those that hold repair named hold*, at every stage.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set placed_area [expr {$placed_area + $area}]
    if {[$master getName] eq $tap_master} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set lines [list \
    [format "cell area          %9.1f um2" $cell_area] \
    [format "hold cells         %9d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
        [expr {100.0 * $hold_area / $cell_area}]] \
    [format "SRAM area          %9.1f um2" $macro_area] \
    [format "core area          %9.1f um2" $core_area] \
    [format "utilization        %9.1f %%" [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]]
set area [open $reports_dir/6_final_area.txt w]
puts $area [join $lines "\n"]
close $area
puts [join $lines "\n"]
puts "final: worst setup slack [worst_setup_slack] ps"
report_worst_slack -min -digits 1
