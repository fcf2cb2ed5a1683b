# Scan chain stitching by location, run after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
if {![info exists ::scan_chain_file]} {
    set ::scan_chain_file [file join $::results_dir scan_chains.txt]
}

# clock root of a register
# A gated clock belongs to the clock that feeds its gate. Buffers are walked
# through as well, so the stitch also works on a netlist with a clock tree.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $master_name"
        }
    }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new cell starts inside the core, 2 um clear of its far edges, and is
# legalized with the rest.
proc inside_core {point} {
    set core [[ord::get_db_block] getCoreArea]
    set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign $point x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
    list $x $y
}

proc add_cell {master name point} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [inside_core $point] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# instance name as the netlist writes it
proc netlist_name {inst} {
    string map {\\\[ \[ \\\] \]} [$inst getName]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, with every cell that drives only dead
# nets, back to the tie cells.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set live 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$live} continue
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_dead_net $input
        }
    }
}

# scan flops and their clocks
set flops {}
set root_of_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $root_of_net $net_name]} {
        dict set root_of_net $net_name [clock_root $clock_net]
    }
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst [dict get $root_of_net $net_name] $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: only $flop_count scan flops"
}
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0 0] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flavour]

# Each chain takes a horizontal band of equal flop count. It runs east along
# the upper half of its band and back west along the lower half, so that both
# ends lie near the scan pins on the west edge. Within a half band the flops
# are visited column by column, alternating up and down.
set by_height [lsort -integer -index 3 $flops]
set bands {}
for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $flop_count / $chain_count}]
    set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
    lappend bands [lrange $by_height $first $last]
}

proc snake {members column_width direction} {
    set keyed {}
    foreach member $members {
        set column [expr {[lindex $member 2] / $column_width}]
        set rank [expr {$direction > 0 ? $column : -$column}]
        set height [lindex $member 3]
        lappend keyed [list $rank [expr {$rank % 2 ? -$height : $height}] $member]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc band_order {members} {
    set half [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]
    set height [expr {[lindex $upper end 3] - [lindex $lower 0 3]}]
    set column_width [expr {max(1000, $height / 2)}]
    concat [snake $upper $column_width 1] [snake $lower $column_width -1]
}

# Chains are grouped by clock, the larger domain first, so that a chain changes
# clock at most once per extra domain. Band order follows the scan_in pins
# from south to north.
set port_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\]"
    }
    lappend port_heights [list $chain [lindex [centre [$port getBBox]] 1]]
}
set chain_of_band [lmap entry [lsort -integer -index 1 $port_heights] { lindex $entry 0 }]

set chains [dict create]
foreach members $bands chain $chain_of_band {
    set ordered [band_order $members]
    set domains {}
    foreach member $ordered {
        dict lappend domains [lindex $member 1] $member
    }
    set by_size [lsort -integer -decreasing -index 1 \
        [lmap {clock members} $domains { list $clock [llength $members] }]]
    set order {}
    foreach entry $by_size {
        lappend order {*}[dict get $domains [lindex $entry 0]]
    }
    dict set chains $chain $order
}

# stitch
set chain_file [open $::scan_chain_file w]
puts $chain_file "# chain K: scan_in\[K\] to scan_out\[K\], scan flops and lockup latches in shift order"
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer [add_cell $buffer_master "scan_in_buffer_$chain" [centre [$in_port getBBox]]]
    [$buffer findITerm A] connect $in_net
    set previous_net [output_net $buffer Y]
    set previous_clock ""
    set previous_inst ""
    set lines {}
    set lockups 0

    foreach member $order {
        lassign $member inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # The latch is open while the launching clock is low, so the
            # capturing domain sees the old bit until half a cycle later.
            set lockup [add_cell $lockup_master "scan_lockup_${chain}_$lockups" \
                [centre [$previous_inst getBBox]]]
            [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous_net
            set previous_net [output_net $lockup Q]
            lappend lines "lockup $previous_clock [netlist_name $lockup]"
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_clock $clock
        set previous_inst $inst
        lappend lines "flop $clock [netlist_name $inst]"
    }

    # The netlist holds scan_out low through a buffer from a tie cell. Both
    # go with their nets, so that the port's net keeps its own name.
    set tied_net [$out_port getNet]
    $out_port disconnect
    if {$tied_net ne "NULL"} {
        remove_dead_net $tied_net
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$out_net eq "NULL"} {
        error "scan stitch: net scan_out\[$chain\] is still driven from the netlist"
    }
    $out_port connect $out_net
    set buffer [add_cell $buffer_master "scan_out_buffer_$chain" [centre [$out_port getBBox]]]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net

    set length [llength $order]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length lockups $lockups"
    puts $chain_file [join $lines "\n"]
    puts [format "scan stitch: chain %2d  %5d flops  %d lockup latches" $chain $length $lockups]
    incr lockup_total $lockups
}
close $chain_file
puts "scan stitch: $flop_count flops in $chain_count chains, $lockup_total lockup latches, order in $::scan_chain_file"
