# Technology, libraries and wire models, read by every stage

set_thread_count $threads
file mkdir $reports_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef

foreach lib [corner_libs SS] {
    read_liberty $lib
}

# Reads the constraints and returns the object queries that matched nothing.
proc read_constraints {file} {
    set ::unmatched_queries {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query _unwatched_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [_unwatched_QUERY {*}$args]
            if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query {}
        rename _unwatched_$query $query
    }
    if {$status} {
        error $message
    }
    foreach query $::unmatched_queries {
        puts "constraints: matches nothing: $query"
    }
    return $::unmatched_queries
}

proc load_timing {} {
    global kit_dir dont_use_cells sdc_file
    read_constraints $sdc_file
    source $kit_dir/setRC.tcl
    set_dont_use $dont_use_cells
}
