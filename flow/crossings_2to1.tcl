# Track budget over the SRAM row of the 2:1 outline, from the placement
#
# Over an SRAM, M1 to M4 are obstructed, so a net that joins the band above
# the row to a pin below it crosses the row on M5 or M7, which run north to
# south. Such nets are the detector port's. The budget counts them against
# the M5 and M7 tracks over the detector pins' span and over the whole row,
# less the tracks that supply straps cover. A net with pins in two channels
# would cross an SRAM on M6 instead, and is counted too.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# tracks of a vertical layer whose x lies in xlow..xhigh, less those that a
# supply strap of that layer covers anywhere in ylow..yhigh
proc vertical_tracks {layer_name xlow xhigh ylow yhigh} {
    global power_net ground_net
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set tracks {}
    foreach x [$grid getGridX] {
        if {$x >= $xlow && $x <= $xhigh} {
            lappend tracks $x
        }
    }
    set blocked [dict create]
    foreach net [list $power_net $ground_net] {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {[$box yMax] <= $ylow || [$box yMin] >= $yhigh} {
                    continue
                }
                foreach x $tracks {
                    if {$x + $clearance > [$box xMin] && $x - $clearance < [$box xMax]} {
                        dict set blocked $x 1
                    }
                }
            }
        }
    }
    return [list [llength $tracks] [dict size $blocked]]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set row_lx [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set row_ux [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set row_ly [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set row_uy [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]

# nets that cross the row: a pin below its bottom edge and one above its top
set crossing 0
set det_lx ""
set det_ux ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
        set y [lindex [$iterm getAvgXY] 2]
        if {$y < $row_ly} { set below 1 }
        if {$y > $row_uy} { set above 1 }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMax] < $row_ly} {
            set below 1
            if {$det_lx eq "" || [$box xMin] < $det_lx} { set det_lx [$box xMin] }
            if {$det_ux eq "" || [$box xMax] > $det_ux} { set det_ux [$box xMax] }
        }
        if {[$box yMin] > $row_uy} { set above 1 }
    }
    if {$below && $above} {
        incr crossing
    }
}

# nets with cells or SRAM pins in two channels, which cross an SRAM on M6
set channel_boxes {}
set boxes [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
foreach {west east} $boxes {
    lappend channel_boxes [list [lindex $west 1] [lindex $east 0]]
}
set across 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set channels {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found || $y < $row_ly || $y > $row_uy} {
            continue
        }
        foreach channel $channel_boxes {
            if {$x >= [lindex $channel 0] - 200 && $x <= [lindex $channel 1] + 200} {
                lappend channels [lindex $channel 0]
            }
        }
    }
    if {[llength [lsort -unique $channels]] > 1} {
        incr across
    }
}

set dbu [$block getDbUnitsPerMicron]
set report [open $reports_dir/3_place_crossings.txt w]
puts $report [format "nets crossing the SRAM row north to south: %d; nets between two channels: %d" $crossing $across]
puts $report [format "%-32s %-6s %8s %8s %8s %6s" span layer tracks straps free use]
set spans [list "detector pins" $det_lx $det_ux "whole row" $row_lx $row_ux]
foreach {span_name xlow xhigh} $spans {
    if {$xlow eq ""} {
        puts $report "$span_name: no pin below the row"
        continue
    }
    set total_free 0
    foreach layer_name {M5 M7} {
        lassign [vertical_tracks $layer_name $xlow $xhigh $row_ly $row_uy] tracks straps
        set free [expr {$tracks - $straps}]
        incr total_free $free
        puts $report [format "%-32s %-6s %8d %8d %8d" \
            [format "%s %.1f-%.1f um" $span_name [expr {double($xlow) / $dbu}] [expr {double($xhigh) / $dbu}]] \
            $layer_name $tracks $straps $free]
    }
    puts $report [format "%-32s %-6s %8s %8s %8d %5.1f%%" "" "M5+M7" "" "" $total_free [expr {100.0 * $crossing / $total_free}]]
}
close $report
puts [exec cat $reports_dir/3_place_crossings.txt]
