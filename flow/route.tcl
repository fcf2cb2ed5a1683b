# Global and detailed routing

source flow/settings.tcl
source flow/scenes.tcl
read_db $results_dir/4_cts.odb
load_scenes
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25

# global route
# An overflow stops the flow here, with the database kept for a look at the
# congestion report.
proc route_globally {args} {
    global results_dir reports_dir
    if {[catch {global_route -congestion_report_file $reports_dir/5_1_congestion.rpt {*}$args} message]} {
        write_db $results_dir/5_1_overflow.odb
        error "route: global routing overflows: $message"
    }
}
route_globally
estimate_parasitics -global_routing
report_scenes $reports_dir/5_1_global_route_before_repair.txt

# repair on global routes
global_route -start_incremental
with_scan_enable_switching {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
check_placement
route_globally -end_incremental
estimate_parasitics -global_routing
report_scenes $reports_dir/5_1_global_route.txt
write_db $results_dir/5_1_global_route.odb

# Detailed routing waits until setup at SS is nearly met.
set setup_floor -20
if {[info exists ::env(ROUTE_SETUP_FLOOR)]} {
    set setup_floor $::env(ROUTE_SETUP_FLOOR)
}
set setup_slack [worst_setup_slack]
puts "route: worst setup slack on global routes $setup_slack ps"
if {$setup_slack < $setup_floor} {
    error "route: setup misses by $setup_slack ps on global routes, beyond $setup_floor ps"
}

# antennas
set antenna_count [check_antennas -report_file $reports_dir/5_1_antennas.rpt]
puts "route: $antenna_count antenna violations on global routes"

# detailed route
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

# repair on extracted wires
# Hold is held to its margin on extracted wires too, with the delay
# cells open as at the clock tree, and each round of repair is routed again.
unset_dont_use {HB*_ASAP7_75t_L}
source tools/routed_repair.tcl
with_scan_enable_switching {
    repair_on_extracted_wires $hold_margin $slew_margin $cap_margin $kit_dir/rcx_patterns.rules
}
set_dont_use {HB*_ASAP7_75t_L}

# fill
# Fillers and decaps in each flavour go in after routing, and the router's
# check runs again over them.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports_dir/5_3_route_drc.rpt
set drc_report [open $reports_dir/5_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "route: $violations violations after fill"

write_db $results_dir/5_route.odb
