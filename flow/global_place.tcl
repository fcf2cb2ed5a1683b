# Global placement, scan stitching and the checks that the flow stops on

source flow/settings.tcl
source flow/load.tcl

read_db $results_dir/2_floorplan.odb
set unmatched [read_constraints $sdc_file]
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers

set block [ord::get_db_block]
set failures {}

proc stop_on {failures} {
    foreach failure $failures {
        puts "global place: FAIL $failure"
    }
    if {[llength $failures] > 0} {
        error "global place: [llength $failures] checks failed"
    }
}

# constraints
if {[llength $unmatched] > 0} {
    lappend failures "[llength $unmatched] constraint queries match nothing"
}

# SRAMs
# Each must be fixed inside the core, on the manufacturing grid, and clear of
# the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

stop_on $failures

# placement
# The fences allow no cell outside them, so the placer's own buffering is
# left to the repair after it, when they are gone.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
    -pad_left $pad_left -pad_right $pad_right
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# scan chains
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
} else {
    puts "global place: no scan stitching yet, the chains stay open"
}

# supplies
# Checked after stitching, which adds buffers and lockup latches.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net [list $power_net $ground_net] {
    if {[llength [[$block findNet $net] getSWires]] == 0} {
        lappend failures "supply $net has no grid"
    }
}

# unconstrained endpoints
# Checked after stitching, because the scan inputs are open before it.
set endpoint_report $reports_dir/3_1_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set report [open $endpoint_report]
set unconstrained [llength [lsearch -all -regexp [split [read $report] "\n"] {^\s+\S}]]
close $report
if {$unconstrained > 0} {
    lappend failures "$unconstrained endpoints are unconstrained, see $endpoint_report"
}
stop_on $failures
puts "global place: constraints, macros, supplies and endpoints pass"

write_db $results_dir/3_1_global_place.odb
write_def $results_dir/3_1_global_place.def
write_verilog $results_dir/3_1_global_place.v
