# Floorplan procedures shared by the outlines: row cuts, fences and the
# SRAM channels' own cells

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc cut_rows_under {bands} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_ly [[$block getCoreArea] yMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $core_ly} {
            continue
        }
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach band $bands {
            lassign [lmap value $band {expr {round($value * $dbu)}}] band_lx band_ly band_ux band_uy
            if {[$box yMin] >= $band_uy || [$box yMax] <= $band_ly} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece lx ux
                if {$lx < $band_lx} {
                    lappend kept [list $lx [expr {min($ux, $band_lx)}]]
                }
                if {$ux > $band_ux} {
                    lappend kept [list [expr {max($lx, $band_ux)}] $ux]
                }
            }
            set pieces $kept
        }
        if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        set orientation [$row getOrient]
        set y [$box yMin]
        set origin [$box xMin]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece lx ux
            set lx [expr {$origin + int(ceil(double($lx - $origin) / $site_width)) * $site_width}]
            set sites [expr {($ux - $lx) / $site_width}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$index $site $lx $y $orientation HORIZONTAL $sites $site_width
                incr index
            }
        }
    }
}

proc fence {name lx ly ux uy} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    return [odb::dbGroup_create $region $name]
}

# Puts every cell that drives or reads the SRAMs of one pair only into that
# pair's channel fence, and the rest into the logic fence. srams lists the
# SRAM instances, channel_of names the channel of each SRAM by instance name
# and fence_of holds the fences by channel, with logic for the rest.
proc fence_cells {srams channel_of_name fence_of_name} {
    upvar 1 $channel_of_name channel_of $fence_of_name fence_of
    set block [ord::get_db_block]
    set channel_of_net [dict create]
    foreach inst $srams {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                dict lappend channel_of_net [$net getName] $channel_of([$inst getName])
            }
        }
    }

    # A cell that also meets a cell of another channel, such as a read select
    # that synthesis merged across the groups, is no channel's own.
    set channel_of_inst [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set channels {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $channel_of_net [$net getName]]} {
                lappend channels {*}[dict get $channel_of_net [$net getName]]
            }
        }
        set channels [lsort -unique $channels]
        if {[llength $channels] == 1} {
            dict set channel_of_inst [$inst getName] [lindex $channels 0]
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set fence logic
        if {[dict exists $channel_of_inst $name]} {
            set fence [dict get $channel_of_inst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $channel_of_inst $other_name] && [dict get $channel_of_inst $other_name] ne $fence} {
                        set fence logic
                    }
                }
            }
        }
        $fence_of($fence) addInst $inst
    }
    foreach name [lsort [array names fence_of]] {
        puts "fence: $name [llength [$fence_of($name) getInsts]] cells"
    }
}
