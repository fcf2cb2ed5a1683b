# Hand-off views of the routed block: the abstract, or one corner's parasitics and timing model

source flow/settings.tcl

set view abstract
if {[info exists ::env(VIEW)]} {
    set view $::env(VIEW)
}
set views_dir $results_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {
    read_db $results_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: $views_dir/$design.lef"
    exit
}

if {$view ni {ss tt ff}} {
    error "views: VIEW is abstract, ss, tt or ff, not $view"
}

# one corner only
# With several corners loaded the timing model of the fast corner gets the
# clock-to-output of the slow one, so every corner has a session of its own.
foreach lib [corner_libs [string toupper $view]] {
    read_liberty $lib
}
read_db $results_dir/6_final.odb

# constraints without port drivers
# The timing model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the functional constraints without
# set_driving_cell.
set scratch_dir $results_dir/views_run
file mkdir $scratch_dir
set model_sdc $scratch_dir/${design}_func_${view}.sdc
set source [open $sdc_file r]
set copy [open $model_sdc w]
set continued 0
foreach line [split [read -nonewline $source] "\n"] {
    set dropped [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
    set continued [expr {$dropped && [string index $line end] eq "\\"}]
    if {!$dropped} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc

# parasitics
# ASAP7 has one set of extraction rules, so every corner is extracted from the
# same rules. The three files still differ in the last digits of a few nets,
# because the extraction reads the libraries of the corner that is loaded.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$view.spef
read_spef $views_dir/${design}_$view.spef

# timing model
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
report_clock_latency -digits 1
puts "views: $views_dir/${design}_$view.spef, $views_dir/${design}_$view.lib"
