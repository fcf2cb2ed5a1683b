# Both corners in both modes, for the stages from the clock tree on

set_thread_count $threads

# Read before the database, which needs the libraries to link.
foreach corner {SS FF} {
    set scene_libs($corner) [corner_libs $corner]
    foreach lib $scene_libs($corner) {
        read_liberty $lib
    }
}

set mode_sdc(func) $sdc_file
set mode_sdc(shift) $shift_sdc_file
set scenes {func_ss func_ff shift_ss shift_ff}

proc read_modes {} {
    global mode_sdc
    foreach mode {func shift} {
        read_sdc -mode $mode $mode_sdc($mode)
    }
    set_mode func
}

proc load_scenes {} {
    global scene_libs kit_dir dont_use_cells
    read_modes
    foreach mode {func shift} {
        foreach corner {SS FF} {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $scene_libs($corner)
        }
    }
    set_mode func
    source $kit_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc report_scenes {file} {
    global scenes
    set report [open $file w]
    foreach scene $scenes {
        puts $report "== $scene"
        with_output_to_variable text \
            [list report_checks -scenes $scene -path_delay min_max -format end -group_path_count 5]
        puts $report $text
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts $report $text
    close $report
}

proc worst_setup_slack {} {
    with_output_to_variable text {report_worst_slack -max -digits 3}
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "no worst slack in: $text"
    }
    return $slack
}
