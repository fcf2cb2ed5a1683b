# Placement repair, legalisation and the placed reports

source flow/settings.tcl
source flow/load.tcl

read_db $results_dir/3_1_global_place.odb
load_timing
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers
set block [ord::get_db_block]

# port buffers
# Every port that switches gets a buffer of its own next to its pin, which
# repairs keep. The scan chain ends have theirs from the stitch already, and
# clocks and scan_en are left out. The buffers start as LVT, and repair sizes
# them later.
set stitched_nets {}
foreach net [$block getNets] {
    if {[regexp {^scan_(in|out)\[\d+\]$} [$net getName]]} {
        $net setDoNotTouch 1
        lappend stitched_nets $net
    }
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach net $stitched_nets {
    $net setDoNotTouch 0
}
foreach script $port_buffer_scripts {
    source $script
}

# repair
estimate_parasitics -placement
with_scan_enable_switching {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# legalise
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# timing at SS, ideal clocks
estimate_parasitics -placement
set summary [open $reports_dir/3_place_summary.txt w]
foreach clock {clk_core clk_cfg} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 \
        -fields {slew cap fanout} -digits 1 > $reports_dir/3_place_setup_$clock.txt
    report_checks -path_delay max -path_group $clock -group_path_count 30 -format end \
        -digits 1 > $reports_dir/3_place_endpoints_$clock.txt
    set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    puts $summary [format "setup slack %-8s %8.1f ps" $clock [get_property $path slack]]
}
puts $summary [format "setup tns          %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# utilization as sign-off counts it: cells, taps and SRAMs over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts $summary [format "cells              %8d" $cell_count]
puts $summary [format "cell area          %8.1f um2" $cell_area]
puts $summary [format "tap area           %8.1f um2" $tap_area]
puts $summary [format "SRAM area          %8.1f um2" $macro_area]
puts $summary [format "core area          %8.1f um2" $core_area]
puts $summary [format "utilization        %8.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

source $crossings_script

puts [exec cat $reports_dir/3_place_summary.txt]
