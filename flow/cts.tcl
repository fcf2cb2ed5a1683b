# Clock trees, then setup, hold and slew repair in both modes

source flow/settings.tcl
source flow/scenes.tcl
read_db $results_dir/3_place.odb
load_scenes
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. They are taken off here and hung on the register
# tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# trees
# Every clock net is built to 45 ps, so that routed wires stay inside the
# 60 ps limit. The constraints are read again after the tree.
set_wire_rc -clock -layer M5
foreach mode {func shift} {
    set_mode $mode
    set_max_transition -clock_path 45 [all_clocks]
}
set_mode func
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_slew 45 -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# SRAM clocks back on the tree
# Each SRAM gets a string of buffers of its own, fed from the net of its tree
# that brings it closest to 40 ps ahead of the mean register. That moves hold
# margin to the SRAM inputs, which need 55 ps of it, and time to the read
# path, which is the longer of the two.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc tree_source {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            return [list $net [expr {$inversions % 2}]]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

# rising arrival at SS, midway between early and late, as the port budgets
# take the mean clock arrival
proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_ss -digits 3 $pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no rising arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2}
}

# Feeds and their arrivals are taken once, from the register tree alone.
set sram_roots [lsort -unique [lmap entry $sram_clocks { lindex $entry 1 }]]
set feeds {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [tree_source $net] root inverted
    if {$inverted || [lsearch -exact $sram_roots $root] < 0} continue
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    lappend feeds [list $net $root {*}[$inst getLocation] [pin_arrival $pin]]
}

# The path from the feed is repeated every 50 um, with the delay of a stage
# at SS learnt from a first try.
proc hang_sram {index stage_delay} {
    global srams feeds block db stage_length clock_lead
    lassign [lindex $srams $index] sram root_net
    set dbu [$block getDbUnitsPerMicron]
    set ports [$root_net getBTerms]
    if {[llength $ports] != 1} {
        error "cts: the clock of [$sram getName] does not come straight from a port"
    }
    set clock_name [[lindex $ports 0] getName]
    set aim [expr {[mean_clock_arrival $clock_name func_ss] - $clock_lead}]

    # The path ends in the channel just off the SRAM's pin edge.
    set pin_box [[$sram findITerm clk] getBBox]
    set end_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sram_box [$sram getBBox]
    if {abs([$pin_box xMin] - [$sram_box xMin]) < abs([$pin_box xMax] - [$sram_box xMax])} {
        set end_x [expr {[$sram_box xMin] - 2 * $dbu}]
    } else {
        set end_x [expr {[$sram_box xMax] + $dbu / 2}]
    }

    set best ""
    foreach feed $feeds {
        lassign $feed net root x y arrival
        if {$root ne $root_net} continue
        set length [expr {(abs($x - $end_x) + abs($y - $end_y)) / double($dbu)}]
        set stages [expr {int(ceil($length / $stage_length)) + 1}]
        set miss [expr {abs($arrival + $stages * $stage_delay - $aim)}]
        if {$best eq "" || $miss < [lindex $best end]} {
            set best [list $net $x $y $arrival $stages $miss]
        }
    }
    if {$best eq ""} {
        error "cts: no tree of [$root_net getName] for [$sram getName]"
    }
    lassign $best net feed_x feed_y feed_arrival stages

    # The first stage stands at the feed's driver, so that the tree's own net
    # takes one more pin and no wire, and the last, the strongest, at the
    # SRAM's 25 fF clock pin.
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set master [$db findMaster [expr {$stage == $stages ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
        set share [expr {double($stage - 1) / ($stages - 1)}]
        set x [expr {$feed_x + ($end_x - $feed_x) * $share}]
        set y [expr {$feed_y + ($end_y - $feed_y) * $share}]
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$stage"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "sram_clock_${index}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    [$sram findITerm clk] connect $net
    list $aim $feed_arrival $stages
}

proc unhang_sram {index stages} {
    global srams block
    [[lindex $srams $index 0] findITerm clk] disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
        odb::dbInst_destroy [$block findInst "sram_clock_buffer_${index}_$stage"]
        odb::dbNet_destroy [$block findNet "sram_clock_${index}_$stage"]
    }
}

proc sram_arrival {index} {
    global srams
    set pin [get_pins -of_objects [get_nets [[[[lindex $srams $index 0] findITerm clk] getNet] getName]] \
        -filter "direction == input"]
    pin_arrival $pin
}

proc hang_srams {stage_delays} {
    global srams
    set hung {}
    foreach stage_delay $stage_delays index [lsearch -all $srams *] {
        lappend hung [hang_sram $index $stage_delay]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    return $hung
}

set clock_lead 40
set stage_length 50
set srams $sram_clocks
set first_try [hang_srams [lrepeat [llength $srams] 40]]
set learnt {}
foreach try $first_try index [lsearch -all $srams *] {
    lassign $try aim feed_arrival stages
    lappend learnt [expr {max(10.0, ([sram_arrival $index] - $feed_arrival) / $stages)}]
    unhang_sram $index $stages
}
set second_try [hang_srams $learnt]

set sram_report [open $reports_dir/4_cts_srams.txt w]
foreach try $second_try index [lsearch -all $srams *] {
    lassign $try aim feed_arrival stages
    set line [format "%-48s clock arrival %6.1f ps at SS, aim %6.1f ps, %d stages" \
        [[lindex $srams $index 0] getName] [sram_arrival $index] $aim $stages]
    puts $line
    puts $sram_report $line
}
close $sram_report

# tree balance
# clk_cfg has about a hundredth of the registers and a shallower tree. Buffers go in
# at the root of the earlier tree until the two mean insertions are within
# 10 ps at SS, so that paths between the domains need few hold cells.
set balance_buffers 0
set gap [expr {[mean_clock_arrival clk_core func_ss] - [mean_clock_arrival clk_cfg func_ss]}]
set early_clock [expr {$gap < 0 ? "clk_core" : "clk_cfg"}]
set sign [expr {$gap < 0 ? -1 : 1}]
set step 0
while {$sign * $gap > 10 && $sign * $gap > $step / 2 && $balance_buffers < 16} {
    set port [$block findBTerm $early_clock]
    lassign [[$port getBBox] ll] port_x port_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] \
        -buffer_name ${early_clock}_balance_$balance_buffers -net_name ${early_clock}_balance_$balance_buffers \
        -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] - 3}]]
    estimate_parasitics -placement
    set new_gap [expr {[mean_clock_arrival clk_core func_ss] - [mean_clock_arrival clk_cfg func_ss]}]
    set step [expr {abs($gap - $new_gap)}]
    set gap $new_gap
    incr balance_buffers
}
puts [format "cts: %d balance buffers, mean insertion clk_core %.1f ps, clk_cfg %.1f ps at SS" \
    $balance_buffers [mean_clock_arrival clk_core func_ss] [mean_clock_arrival clk_cfg func_ss]]
detailed_placement

# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc report_trees {title} {
    global reports_dir
    set report [open $reports_dir/4_cts_clocks.txt a]
    puts $report "== $title"
    foreach scene {func_ss func_ff} {
        foreach clock {clk_core clk_cfg} {
            set slew 0
            foreach pin [all_registers -clock $clock -clock_pins] {
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
            set line [format "%-8s %-8s mean insertion %6.1f ps, clock pin slew up to %5.1f ps" \
                $scene $clock [mean_clock_arrival $clock $scene] $slew]
            puts $line
            puts $report $line
        }
    }
    foreach scene {func_ss func_ff} {
        with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
        puts $report $text
        with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
        puts $report $text
    }
    close $report
}
file delete $reports_dir/4_cts_clocks.txt
report_trees "after the tree"

# slew and setup
with_scan_enable_switching {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
with_scan_enable_switching {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# hold
# The margin is beyond the hold uncertainty. In A0 it keeps endpoints clear of
# the 10 ps uncertainty that B0 adopts.
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
set area_before_hold [cell_area]
set count_before_hold [llength [$block getInsts]]
# The kit's delay cells are closed to other repairs but carry more delay per
# area than buffers, so hold repair may use them.
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*_ASAP7_75t_L}
set hold_area [expr {[cell_area] - $area_before_hold}]
set hold_count [expr {[llength [$block getInsts]] - $count_before_hold}]
detailed_placement
check_placement

# reports
report_trees "after repair"
set summary [open $reports_dir/4_cts.txt w]
puts $summary [format "hold cells %d, %.1f um2, %.2f%% of cell area %.1f um2" \
    $hold_count $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]
close $summary
report_scenes $reports_dir/4_cts_timing.txt
puts [format "cts: hold cells %d, %.1f um2 (%.2f%% of cell area)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / [cell_area]}]]

write_db $results_dir/4_cts.odb
