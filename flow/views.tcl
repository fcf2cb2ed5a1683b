# Hand-off views of the routed block: the abstract, or one corner's timing model

source flow/settings.tcl

set view $::env(VIEW)
set database $::env(VIEW_DATABASE)
set views_dir $::env(VIEW_DIR)
set scratch_dir [file dirname $views_dir]/views_run
file mkdir $views_dir $scratch_dir

if {$view eq "abstract"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: $views_dir/$design.lef"
    exit
}

if {$view ne "model"} {
    error "views: VIEW is abstract or model, not $view"
}

# one corner only
# With several corners loaded the timing model of the fast corner gets the
# clock-to-output of the slow one, so every corner has a session of its own.
set corner $::env(VIEW_CORNER)
foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database

# constraints without port drivers
# The timing model counts the driving cell of the clock port into every arc,
# so it is written from the hand-off functional constraints of this corner
# without set_driving_cell.
set model_sdc $scratch_dir/${design}_model_$corner.sdc
set source [open $views_dir/${design}_func_$corner.sdc r]
set copy [open $model_sdc w]
foreach line [split [read -nonewline $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $model_sdc
read_spef $views_dir/${design}_$corner.spef

# timing model
set library $::env(VIEW_LIBRARY)_$corner
write_timing_model -library_name $library -cell_name $design $views_dir/${design}_$corner.lib
report_clock_latency -digits 1
puts "views: $views_dir/${design}_$corner.lib"
