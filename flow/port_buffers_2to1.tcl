# Port buffers of the pins under the SRAMs of the 2:1 outline
#
# Most of the detector's pins lie on the south edge under an SRAM or the gap
# between the groups, where no row takes a cell, so the legaliser would put their buffers into the
# nearest channels and their nets would crowd the channels' tracks. Each such
# buffer goes instead to the band just above the row, straight over its pin,
# so that its net crosses the row on M5 or M7. The detector's inputs lie
# under a channel and keep their buffers at the pin, because the port's own
# driver could not carry the wire across the row.
#
# Before routing, the flow prices every wire at the mean of the signal layers
# (32 ohm/um), at which the 90 um across the row cannot meet the slew target,
# so repair would buffer these nets halfway across the row, where only the
# channels take a cell. Routed on M5 (19 ohm/um) or M7 (13 ohm/um) they need
# no buffer. Each such net is therefore kept from buffering (its driver may
# still be sized), and the routed repair and the sign-off judge its slew on
# extracted wires. A buffer that drives such a net to an output pin is
# given the strength for the wire at once, and kept from resizing: a BUFx2
# left 92 ps at the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_uy ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        if {$row_uy eq "" || [$box yMax] > $row_uy} {
            set row_uy [$box yMax]
        }
        set row_ly [$box yMin]
    }
}

# A pin under an SRAM or under the gap between the groups has no row over it.
# A channel, its halo included, is wider than the gap.
proc under_channel {x} {
    global sram_master channel_width
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        set gap_lx [lindex $west 1]
        set gap_ux [lindex $east 0]
        if {$x > $gap_lx && $x < $gap_ux && $gap_ux - $gap_lx >= round($channel_width * $dbu)} {
            return 1
        }
    }
    return 0
}

# first row of the band above the SRAMs' halo
set core_ly [[$block getCoreArea] yMin]
set row_pitch [expr {round($row_height * $dbu)}]
set band_ly [expr {$row_uy + round($sram_halo * $dbu)}]
set band_ly [expr {$core_ly + int(ceil(double($band_ly - $core_ly) / $row_pitch)) * $row_pitch}]

set moved 0
foreach bterm [$block getBTerms] {
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set net [$bterm getNet]
    if {[$pin_box yMax] >= $row_ly || [under_channel $pin_x] || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $inst swapMaster [[ord::get_db] findMaster $crossing_output_buffer]
            $inst setDoNotTouch 1
        }
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $band_ly
        $net setDoNotTouch 1
        incr moved
    }
}
puts [format "port buffers: %d moved over their pins to the band at %.3f um" $moved [expr {double($band_ly) / $dbu}]]
