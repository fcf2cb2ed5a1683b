# Worst setup at SS by path class on a placed, globally routed or final
# database, for comparing two layouts at the same stage: CLASS_ODB,
# CLASS_SDC, CLASS_STAGE (place: ideal clocks and placement wires; route:
# global routes and the built trees; final: the extracted CLASS_SPEF) and
# CLASS_OUT.

source flow/settings.tcl
source flow/load.tcl

read_db $::env(CLASS_ODB)
set stage $::env(CLASS_STAGE)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
source $kit_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers

if {$stage eq "route"} {
    set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
    global_route -congestion_report_file $::env(CLASS_OUT).congestion.rpt
    estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

set srams [get_cells -filter "ref_name == $sram_master" *]
set classes [list \
    "all paths"          {} \
    "s_axis_tvalid"      [list -from [get_ports s_axis_tvalid]] \
    "ingress ports"      [list -from [get_ports s_axis_*]] \
    "detector inputs"    [list -from [get_ports det_*]] \
    "detector outputs"   [list -to [get_ports det_*]] \
    "SRAM read"          [list -from $srams] \
    "SRAM write"         [list -to $srams]]

set out [open $::env(CLASS_OUT) w]
puts $out [format "%-18s %10s  %s" class "slack ps" "worst path"]
foreach {name options} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {[llength $paths] == 0} {
        error "stage classes: no path for $name"
    }
    set path [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    puts $out [format "%-18s %10.1f  %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# wire length: half-perimeter of every signal net
set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
}
puts $out [format "%-18s %10.0f um (half-perimeter of signal nets)" "wire length" [ord::dbu_to_microns $length]]
close $out
puts [exec cat $::env(CLASS_OUT)]
