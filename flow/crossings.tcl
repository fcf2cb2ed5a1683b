# M6 track budget over the innermost SRAM of each group, from the placement

# Over an SRAM only M6 runs along the strip, so every net with pins on both
# sides of it needs an M6 track there or a track in the bands above and below.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m6_tracks [$block findTrackGrid $m6]
set m6_clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]

proc tracks_between {grid low high} {
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $low && $y <= $high} {
            incr count
        }
    }
    return $count
}

# Tracks that an M6 supply strap covers over the span low..high in x.
proc strap_tracks {grid layer clearance xlow xhigh ylow yhigh} {
    global power_net ground_net
    set block [ord::get_db_block]
    set blocked {}
    foreach net [list $power_net $ground_net] {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {[$box xMax] <= $xlow || [$box xMin] >= $xhigh} {
                    continue
                }
                foreach y [$grid getGridY] {
                    if {$y < $ylow || $y > $yhigh} {
                        continue
                    }
                    if {$y + $clearance > [$box yMin] && $y - $clearance < [$box yMax]} {
                        dict set blocked $y 1
                    }
                }
            }
        }
    }
    return [dict size $blocked]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set crossing_report [open $reports_dir/3_place_crossings.txt w]
puts $crossing_report [format "%-6s %-34s %6s %6s %6s %6s %6s %6s" \
    group "innermost SRAM" nets "M6" straps "use" bands "use"]
foreach group {0 1} {
    # innermost SRAM of the group, the one nearest the middle
    set innermost ""
    foreach inst $srams {
        set box [$inst getBBox]
        set west [expr {[$box xMax] < $middle}]
        if {$west != ($group == 0)} {
            continue
        }
        if {$innermost eq "" || abs(([$box xMin] + [$box xMax]) / 2 - $middle) <
            abs(([[$innermost getBBox] xMin] + [[$innermost getBBox] xMax]) / 2 - $middle)} {
            set innermost $inst
        }
    }
    set box [$innermost getBBox]

    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xlow ""
        set xhigh ""
        foreach iterm [$net getITerms] {
            set x [lindex [$iterm getAvgXY] 1]
            if {$xlow eq "" || $x < $xlow} { set xlow $x }
            if {$xhigh eq "" || $x > $xhigh} { set xhigh $x }
        }
        foreach bterm [$net getBTerms] {
            set x [[$bterm getBBox] xMin]
            if {$xlow eq "" || $x < $xlow} { set xlow $x }
            if {$xhigh eq "" || $x > $xhigh} { set xhigh $x }
        }
        if {$xlow ne "" && $xlow < [$box xMin] && $xhigh > [$box xMax]} {
            incr crossing
        }
    }

    set tracks [tracks_between $m6_tracks [$box yMin] [$box yMax]]
    set straps [strap_tracks $m6_tracks $m6 $m6_clearance [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    set free [expr {$tracks - $straps}]

    # horizontal tracks of the routing bands below and above the group
    set band_tracks 0
    foreach layer_name {M2 M4 M6} {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        incr band_tracks [tracks_between $grid [$core yMin] [$box yMin]]
        incr band_tracks [tracks_between $grid [$box yMax] [$core yMax]]
    }
    puts $crossing_report [format "%-6d %-34s %6d %6d %6d %5.0f%% %6d %5.0f%%" $group [$innermost getName] \
        $crossing $free $straps [expr {100.0 * $crossing / $free}] \
        $band_tracks [expr {100.0 * $crossing / ($free + $band_tracks)}]]
}
close $crossing_report
puts [exec cat $reports_dir/3_place_crossings.txt]
