# Duduk-FHRX C0 symmetric saturation ECO on the routed B0 layout

set ::env(SDC_FILE) eco/b0/fhrx_func.sdc
source flow/settings.tcl
source flow/scenes.tcl
set mode_sdc(shift) eco/b0/fhrx_shift.sdc
file mkdir $reports_dir

set base_dir build/fhrx_b0
if {[info exists ::env(BASE_DIR)]} {
    set base_dir $::env(BASE_DIR)
}
read_db $base_dir/7_eco.odb
load_scenes
set ::clock_tree_built 1
read_modes

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $reports_dir/8_eco.txt w]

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

# worst setup and hold slack at each of the 50 changed register inputs
proc report_endpoints {title} {
    global report patched_pins
    set setup {}
    set hold {}
    foreach pin $patched_pins {
        set path [find_timing_paths -to [get_pins $pin] -scenes func_ss -path_delay max]
        lappend setup [get_property $path slack]
        set path [find_timing_paths -to [get_pins $pin] -scenes func_ff -path_delay min]
        lappend hold [get_property $path slack]
    }
    set line [format "%s: %d register inputs, worst setup %.2f ps at SS, worst hold %.2f ps at FF" $title \
        [llength $patched_pins] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
    puts $report $line
    puts "eco: $line"
    flush $report
}

source tools/timing_extract.tcl
proc extract {} {
    global kit_dir
    extract_for_timing $kit_dir/rcx_patterns.rules
}

# The 50 register inputs: bit 0 of the 48 values of both slots, and the
# slots' sat_event flops.
set patched_pins {}
for {set slot 0} {$slot < 2} {incr slot} {
    for {set value 0} {$value < 24} {incr value} {
        lappend patched_pins [format {u_unpack.u_expand.data%d\[%d\]$_DFF_P_/D} $slot [expr {16 * $value}]]
    }
}
foreach slot {0 1} {
    lappend patched_pins [format {u_unpack.u_expand.sat_event\[%d\]$_SDFF_PP0_/D} $slot]
}

extract
report_figures "B0 layout on B0 constraints"
report_endpoints "B0"

# B0's slack at bits 15 to 1 of the 48 values, which a detect of 0x8000
# from the expanded value would read
set worst_bits {}
for {set slot 0} {$slot < 2} {incr slot} {
    for {set bit 0} {$bit < 384} {incr bit} {
        if {$bit % 16 == 0} continue
        set path [find_timing_paths -to [get_pins [format {u_unpack.u_expand.data%d\[%d\]$_DFF_P_/D} $slot $bit]] \
            -scenes func_ss -path_delay max]
        lappend worst_bits [get_property $path slack]
    }
}
puts $report [format "B0: bits 15 to 1 of the 48 values, worst setup %.2f ps at SS" [tcl::mathfunc::min {*}$worst_bits]]

# The slot's saturated term enters the gate that ANDs it with join_pop and
# the reset through three inputs; the patch takes the one with the most
# setup slack in B0.
array set join_net {}
array set join_pin {}
foreach slot {0 1} {
    set flop [format {u_unpack.u_expand.sat_event[%d]$_SDFF_PP0_} $slot]
    set join [[[[$block findInst $flop] findITerm D] getNet] getFirstOutput]
    set join [$join getInst]
    set best_slack {}
    foreach pin {B1 B2 B3} {
        set path [find_timing_paths -through [get_pins "[$join getName]/$pin"] -scenes func_ss -path_delay max]
        set slack [get_property $path slack]
        puts $report [format "slot %d saturated term, %s/%s: %.2f ps at SS" $slot [$join getName] $pin $slack]
        if {$best_slack eq {} || $slack > $best_slack} {
            set join_pin($slot) $pin
            set best_slack $slack
        }
    }
    set join_net($slot) [[[$join findITerm $join_pin($slot)] getNet] getName]
    puts "eco: slot $slot saturated term joins [$join getName] ([[$join getMaster] getName]) at $join_pin($slot), [format %.1f $best_slack] ps at SS"
}
set joins [open $results_dir/8_eco_joins.txt w]
foreach slot {0 1} {
    puts $joins "$slot $join_net($slot)"
}
close $joins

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

remove_fillers

array set base_master {}
array set base_location {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set base_master($name) [[$inst getMaster] getName]
    set base_location($name) [$inst getLocation]
}

# Every B0 cell stays locked in place through the ECO.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layers
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
global_route -start_incremental

# patch cells
# A cell starts at the mean of the B0 pins that it reads or drives and is
# legalized with every B0 cell locked.
source eco/c0/patch.tcl
puts "eco: [llength $patch_cells] patch cells, [llength $rewired_nets] register and gate inputs rewired"

# placement of the patch
proc place_at_pins {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] cell_x cell_y
            incr x $cell_x
            incr y $cell_y
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    return 1
}

# Cells that read only other patch cells are placed once those are.
set pending $patch_cells
while {[llength $pending] > 0} {
    set later {}
    foreach inst $pending {
        if {![place_at_pins $inst]} {
            lappend later $inst
        }
    }
    if {[llength $later] == [llength $pending]} {
        error "[llength $later] patch cells have no placed neighbour"
    }
    set pending $later
}

detailed_placement
check_placement

# first routing of the patch
# The patch nets and the nets whose pins changed are routed before any
# repair, so that repair times the patch on extracted wires.
proc reroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set patch_nets {}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set patch_nets [$net getName] $net
    }
}
foreach net $rewired_nets {
    dict set patch_nets [$net getName] $net
}
reroute [dict values $patch_nets]
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/8_eco_patch_drc.rpt -verbose 1

extract
report_figures "C0 patch before repair"
report_endpoints "C0 patch before repair"

# repair
# Slew and capacitance first, on extracted wires, aimed 2% inside the limit
# as in the B0 ECO, then setup where the patch needs it, sizing and
# buffering the patch alone with every B0 cell held, then hold. The cells
# that repair adds are routed and the layout extracted again, up to three
# passes, since repair times a new buffer's nets before they have wires.
set patched_master {}
foreach inst $patch_cells {
    dict set patched_master [$inst getName] [[$inst getMaster] getName]
}
set slew_margin 2
set setup_floor 0.0
set hold_margin 3
set touched {}

for {set pass 1} {$pass <= 3} {incr pass} {
    array unset pass_master
    foreach inst [$block getInsts] {
        set pass_master([$inst getName]) [[$inst getMaster] getName]
    }
    global_route -start_incremental
    with_scan_enable_switching {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {[worst_scene_slack func_ss max] < $setup_floor} {
        set base_held {}
        foreach inst [$block getInsts] {
            if {[info exists base_master([$inst getName])] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend base_held $inst
            }
        }
        repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
        foreach inst $base_held {
            $inst setDoNotTouch 0
        }
    }
    unset_dont_use {HB*_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    set_dont_use {HB*_ASAP7_75t_L}

    detailed_placement
    check_placement

    # reroute the nets of the cells that this pass added or changed
    set pass_touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists pass_master($name)] && $pass_master($name) eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set pass_touched [$net getName] $net
            dict set touched [$net getName] $net
        }
    }
    reroute [dict values $pass_touched]
    puts "eco: repair pass $pass, [dict size $pass_touched] nets to reroute"
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/8_eco_drc.rpt -verbose 1

    extract
    report_figures "C0 after repair pass $pass"
    lassign [worst_scene_slew func_ss] slew_misses
    if {[dict size $pass_touched] == 0 || ($slew_misses == 0 && [worst_scene_slack func_ss max] >= $setup_floor)} {
        break
    }
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# changed cells, against B0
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
puts "eco: [llength $added] added, [llength $resized] resized, [llength $moved] moved, $removed removed"

foreach object $held {
    $object setDoNotTouch 0
}

# fill
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports_dir/8_eco_fill_drc.rpt
set drc_report [open $reports_dir/8_eco_fill_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report

# Extraction drops the router's patches, so the views are written first.
write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results_dir/8_eco.v

set flops_added 0
foreach inst $added {
    if {[[$inst getMaster] isSequential]} {
        incr flops_added
    }
}
set hold_count 0
foreach inst $added {
    if {[string match hold* [$inst getName]]} {
        incr hold_count
    }
}
puts $report "== changes against B0"
puts $report "patch cells        [llength $patch_cells]"
puts $report "cells added        [llength $added]"
puts $report "cells resized      [llength $resized]"
puts $report "cells moved        [llength $moved], farthest [format %.2f $farthest] um"
puts $report "cells removed      $removed"
puts $report "flops added        $flops_added"
puts $report "hold cells added   $hold_count"
puts $report "nets rerouted      [dict size $patch_nets] with the patch, [dict size $touched] in [expr {min($pass, 3)}] repair passes"
puts $report "routing violations $violations after fill"
flush $report

extract
report_figures "C0 layout on B0 constraints"
report_endpoints "C0"
close $report

# parasitics for the own checks of the C0 layout
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results_dir/8_eco.spef
puts "eco: done, $violations routing violations"
