# Duduk-FHRX B0 hold and transition ECO on the routed A0 layout

set ::env(SDC_FILE) eco/b0/fhrx_func.sdc
source flow/settings.tcl
source flow/scenes.tcl
set mode_sdc(shift) eco/b0/fhrx_shift.sdc
file mkdir $reports_dir

set base_dir build/fhrx
if {[info exists ::env(BASE_DIR)]} {
    set base_dir $::env(BASE_DIR)
}
read_db $base_dir/6_final.odb
load_scenes
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
set report [open $reports_dir/7_eco.txt w]

# figures
proc worst_scene_slack {scene delay} {
    with_output_to_variable text \
        [list report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1]
    set worst {}
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slew is read with scan_en switching, as the sign-off timer reads it.
proc worst_scene_slew {scene} {
    with_scan_enable_switching {
        with_output_to_variable text [list report_check_types -scenes $scene -max_slew -violators -digits 1]
        with_output_to_variable worst [list report_check_types -scenes $scene -max_slew -digits 1]
    }
    set violations [regexp -all {\(VIOLATED\)} $text]
    set line {}
    regexp -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $worst line
    return [list $violations [regsub -all {\s+} $line " "]]
}

proc report_figures {title} {
    global scenes report
    puts $report "== $title"
    puts $report [format "%-9s %9s %9s %6s  %s" scene "setup ps" "hold ps" misses "worst slew: pin, limit, slew, slack (ps)"]
    foreach scene $scenes {
        lassign [worst_scene_slew $scene] violations worst
        set line [format "%-9s %9s %9s %6d  %s" $scene \
            [worst_scene_slack $scene max] [worst_scene_slack $scene min] $violations $worst]
        puts $report $line
        puts "eco: $title $line"
    }
    flush $report
}

source tools/timing_extract.tcl
proc extract {} {
    global kit_dir
    extract_for_timing $kit_dir/rcx_patterns.rules
}

extract
report_figures "A0 layout on B0 constraints"

# frozen cells
# The clock tree, its gates, the SRAMs and the lockup latches are held as
# they are, so that repair neither resizes nor buffers them.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[[$inst getMaster] isBlock] || [string match scan_lockup* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco: [llength $held] clock nets and cells held"

# Fillers come out for the repair and go back in afterwards.
remove_fillers

array set base_master {}
array set base_location {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set base_master($name) [[$inst getMaster] getName]
    set base_location($name) [$inst getLocation]
}

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
global_route -start_incremental

# slew repair
# The repair reads the extracted wires, which agree with the sign-off's within
# about a picosecond, so it aims at 88.2 ps (2%). On the global routes'
# estimate it found six misses that extraction did not show, and at 4% it
# buffered a net whose new wire read 90.7 ps once routed.
set slew_margin 2
extract
with_scan_enable_switching {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# hold repair
# Hold is aimed 3 ps past the 10 ps uncertainty, for the difference between
# this extraction and the sign-off's.
set hold_margin 3
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
set_dont_use {HB*_ASAP7_75t_L}

# changed cells
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)]} {
        lappend added $inst
    } elseif {$base_master($name) ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
foreach name [array names base_master] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# placement of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[info exists base_master($name)] && $base_master($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved {}
set farthest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_location($name)]} continue
    lassign $base_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 == $x1 && $y0 == $y1} continue
    lappend moved $inst
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > $farthest} {
        set farthest $distance
    }
}

# reroute the touched nets
set touched {}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $removed removed, [dict size $touched] nets to reroute"

foreach object $held {
    $object setDoNotTouch 0
}

global_route -end_incremental
detailed_route -output_drc $reports_dir/7_eco_drc.rpt -verbose 1

# fill
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports_dir/7_eco_fill_drc.rpt
set drc_report [open $reports_dir/7_eco_fill_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report

# Extraction drops the router's patches, so the views are written first.
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results_dir/7_eco.v

puts $report "== changes"
puts $report "cells added        [llength $added]"
puts $report "cells resized      [llength $resized]"
puts $report "cells moved        [llength $moved], farthest [format %.2f $farthest] um"
puts $report "cells removed      $removed"
puts $report "nets rerouted      [dict size $touched]"
puts $report "routing violations $violations after fill"
set hold_count 0
foreach inst $added {
    if {[string match hold* [$inst getName]]} {
        incr hold_count
    }
}
puts $report "hold cells added   $hold_count"
flush $report

extract
report_figures "B0 layout on B0 constraints"
close $report

# parasitics for the own checks of the B0 layout
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
puts "eco: done, $violations routing violations"
