# Floorplan of the 2:1 outline: outline, SRAM row, logic band, pins and taps
#
# The twelve SRAMs stand upright in one row along the south (detector) edge,
# as six mirrored pairs that face their channels, and all the logic lies in
# the band above the row. Objects are found by query: SRAMs by master and by
# the half, group and word in their names, ports by their names.

source flow/settings.tcl
source flow/load.tcl
source flow/floorplan_common.tcl

read_verilog $results_dir/1_synth.v
link_design $design
load_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops, swapped in before the outline is sized so that it counts them
source flow/scan_swap.tcl

# outline
set srams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
if {[llength $srams] != $sram_count} {
    error "floorplan: found [llength $srams] $sram_master instances, expected $sram_count"
}

# The row of six pairs, each two SRAMs with a channel between them, is the
# narrowest the core can be.
set pair_width [expr {2 * $sram_width + $channel_width}]
set row_width [expr {6 * $pair_width}]

# Core area from the netlist, then the height that makes the die 2:1:
# (w + 2m) = aspect x (h + 2m) and w x h = area give a quadratic in h.
set sized_area [expr {($growth_allowance * $cell_area + $macro_area) / $target_utilization}]
set a $target_aspect
set b [expr {2 * $core_margin * ($target_aspect - 1)}]
set sized_height [expr {(-$b + sqrt($b * $b + 4 * $a * $sized_area)) / (2 * $a)}]
set sized_rows [expr {int(round($sized_height / $row_height))}]
set sized_width [expr {$sized_area / ($sized_rows * $row_height)}]
set sized_width [expr {max($row_width, ceil($sized_width / $length_step) * $length_step)}]
if {$core_rows eq ""} {
    set core_rows $sized_rows
}
if {$core_width eq ""} {
    set core_width $sized_width
}
set core_height [expr {$core_rows * $row_height}]
if {$core_width < $row_width} {
    error "floorplan: core width $core_width um is narrower than the SRAM row's $row_width um"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set die_aspect [expr {$die_ux / $die_uy}]
set die_area [expr {$die_ux * $die_uy}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, sized core %.3f x %.3f um (%d rows), used %.3f x %.3f um" \
    $cell_area $macro_area $sized_width [expr {$sized_rows * $row_height}] $sized_rows $core_width $core_height]
puts [format "outline: die %.3f x %.3f um, %.1f um2, aspect %.3f" $die_ux $die_uy $die_area $die_aspect]
lassign $die_aspect_range aspect_min aspect_max
lassign $die_area_range area_min area_max
if {$die_aspect < $aspect_min || $die_aspect > $aspect_max || $die_area < $area_min || $die_area > $area_max} {
    puts "floorplan: WARNING the die misses the slot's goals (aspect $die_aspect_range, area $die_area_range um2)"
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit_dir/openRoad/make_tracks.tcl

# SRAM row
# Pair w of group 0 lies w pair widths in from the west end of the core and
# pair w of group 1 as far in from the east end. In group 0, half 0 stands
# west of its channel turned MY (pins east) and half 1 east of it in R0
# (pins west); group 1 is the mirror image, so its halves swap sides.
set sram_ly [expr {$core_ly + $sram_row_bottom}]
set sram_uy [expr {$sram_ly + $sram_height}]
foreach inst $srams {
    set name [$inst getName]
    if {![regexp $sram_name_pattern $name -> half group word]} {
        error "floorplan: no half, group and word in SRAM name $name"
    }
    if {$group == 0} {
        set pair_lx [expr {$core_lx + $word * $pair_width}]
        set west_half 0
    } else {
        set pair_lx [expr {$core_ux - ($word + 1) * $pair_width}]
        set west_half 1
    }
    set channel_of($name) $group.$word
    set channel_lx($group.$word) [expr {$pair_lx + $sram_width}]
    if {$half == $west_half} {
        set x $pair_lx
        set orientation MY
    } else {
        set x [expr {$pair_lx + $sram_width + $channel_width}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $sram_ly] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "sram: %-40s half %d group %d word %d at %.3f %.3f %s" $name $half $group $word $x $sram_ly $orientation]
}

# middle gap
# What the core has beyond the row lies between the groups. Narrower than a
# tapped row needs, it is kept free of cells as a routing gap between the two
# groups, up to the first whole row above the SRAMs' halo: a blockage now, and
# its rows go once the taps are in.
set gap_lx [expr {$core_lx + 3 * $pair_width}]
set gap_ux [expr {$core_ux - 3 * $pair_width}]
set gap_width [expr {$gap_ux - $gap_lx}]
set band_ly [expr {$core_ly + ceil(($sram_uy + $sram_halo - $core_ly) / $row_height) * $row_height}]
set min_tapped_row 15.0
set keep_outs {}
if {$gap_width > 0.001 && $gap_width < $min_tapped_row} {
    lappend keep_outs [list $gap_lx $sram_ly $gap_ux $band_ly]
}
puts [format "row: pairs %.2f um, row %.2f um, gap between the groups %.3f um, band above %.3f um" \
    $pair_width $row_width $gap_width [expr {$core_uy - $band_ly}]]

# Over the SRAMs the router has only M5 to M7 for the detector's nets, but
# in the gap it found M3 free and took a net 52 um along it (117 ps at the
# pin), so M1 to M4 are closed there as well.
foreach box $keep_outs {
    create_blockage -region $box
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $lx $ly $ux $uy
    }
}

# fences
# Every cell that drives or reads the SRAMs of one pair only goes to that
# pair's channel, the rest of the netlist to the band above the row, so that
# each channel is fed from the band straight above it and no word's buses
# cross an SRAM. The fences hold during global placement only.
set fence_of(logic) [fence logic $core_lx [expr {$sram_uy + $sram_halo}] $core_ux $core_uy]
foreach channel [array names channel_lx] {
    set fence_of($channel) [fence channel_[string map {. _} $channel] \
        $channel_lx($channel) $sram_ly [expr {$channel_lx($channel) + $channel_width}] $sram_uy]
}

fence_cells $srams channel_of fence_of

# pins, in bit order on their edges
set west_pin_ly [expr {$sram_uy + $pin_west_above}]
source flow/pins_2to1.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# The taps cut the rows around the SRAMs, the first row too, so the pieces
# left in the gap go now with their end caps.
proc inside_keep_out {box} {
    global keep_outs dbu
    foreach cut $keep_outs {
        lassign [lmap value $cut {expr {round($value * $dbu)}}] cut_lx cut_ly cut_ux cut_uy
        if {[$box xMin] >= $cut_lx && [$box xMax] <= $cut_ux && [$box yMin] >= $cut_ly && [$box yMax] <= $cut_uy} {
            return 1
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [inside_keep_out [$inst getBBox]]} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    if {[inside_keep_out [$row getBBox]]} {
        odb::dbRow_destroy $row
    }
}

write_db $results_dir/2_1_floorplan.odb
