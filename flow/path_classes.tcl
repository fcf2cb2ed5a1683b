# Worst path to every failing endpoint of one mode and corner, for
# flow/path_classes.py: CLASS_DEF, CLASS_SPEF, CLASS_SDC, CLASS_CORNER,
# CLASS_OUT, and CLASS_LIMIT (slack in ps under which an endpoint counts).

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs $::env(CLASS_CORNER)] {
    read_liberty $lib
}
read_def $::env(CLASS_DEF)
read_spef $::env(CLASS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

set limit $::env(CLASS_LIMIT)
set out $::env(CLASS_OUT)
set fields {slew cap fanout input_pins}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
    -fields $fields -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
    -fields $fields -digits 1 > $out/hold.rpt
report_check_types -max_slew -violators > $out/slew.rpt
report_worst_slack -max > $out/worst.txt
report_worst_slack -min >> $out/worst.txt

# Loads reached through buffers and inverters from each driver on the failing
# setup paths, since the repaired netlist splits a wide net into a tree.
proc leaf_loads {pin} {
    global leaf_count
    set key [get_full_name $pin]
    if {[info exists leaf_count($key)]} {
        return $leaf_count($key)
    }
    set count 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property [get_cells -of_objects $load] ref_name]
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                incr count [leaf_loads $output]
            } else {
                incr count
            }
        }
        incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    set leaf_count($key) $count
    return $count
}

set table [open $out/fanout.tsv w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    foreach pin [[$path_end path] pins] {
        set port [$pin is_top_level_port]
        set direction [get_property $pin direction]
        if {(!$port && $direction eq "output") || ($port && $direction eq "input")} {
            set name [get_full_name $pin]
            if {![info exists written($name)]} {
                puts $table "$name\t[leaf_loads $pin]"
                set written($name) 1
            }
        }
    }
}
close $table
