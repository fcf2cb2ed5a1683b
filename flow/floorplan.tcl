# Floorplan: outline, SRAM groups, routing bands, pins and taps

source flow/settings.tcl
source flow/load.tcl
source flow/floorplan_common.tcl

read_verilog $results_dir/1_synth.v
link_design $design
load_timing

set block [ord::get_db_block]

# scan flops
# They are swapped in before the outline is sized, so that it counts them.
if {[file exists flow/scan_swap.tcl]} {
    source flow/scan_swap.tcl
} else {
    puts "floorplan: no scan swap yet, the outline counts the flops as synthesized"
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set core_height [expr {$core_rows * $row_height}]
set sized_width [expr {($growth_allowance * $cell_area + $macro_area) / $target_utilization / $core_height}]
set sized_width [expr {ceil($sized_width / $length_step) * $length_step}]
if {$core_width eq ""} {
    set core_width $sized_width
}
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, sized core %.3f x %.3f um, used %.3f x %.3f um" \
    $cell_area $macro_area $sized_width $core_height $core_width $core_height]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit_dir/openRoad/make_tracks.tcl

# SRAMs
# Group 0 fills the west end and group 1, its mirror image, the east end. Pair
# w of a group lies w pair widths in from its end of the strip, half 0 (turned
# MY, pins east) and half 1 (R0, pins west) facing the pair's channel. In
# group 1 the halves swap sides.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != $sram_count} {
    error "floorplan: found [llength $srams] $sram_master instances, expected $sram_count"
}

set pair_width [expr {2 * $sram_width + $channel_width}]
set sram_ly [expr {$core_ly + $band_bottom}]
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

# routing bands
# The rows above and below each group carry the nets that cross the group, so
# they are cut back to the logic between the groups and blocked as well. The
# first row keeps its full length, without taps in the bands, because a DEF
# carries no core area and its readers take the extent of the rows for it.
set group_lx(0) $core_lx
set group_ux(0) [expr {$core_lx + 3 * $pair_width}]
set group_lx(1) [expr {$core_ux - 3 * $pair_width}]
set group_ux(1) $core_ux
set bands {}
foreach group {0 1} {
    lappend bands [list $group_lx($group) $core_ly $group_ux($group) $sram_ly]
    lappend bands [list $group_lx($group) $sram_uy $group_ux($group) $core_uy]
}

cut_rows_under $bands
foreach band $bands {
    create_blockage -region $band
}

# fences
# Every cell of the netlist that drives or reads the SRAMs of one pair only
# goes to that pair's channel: its write fan-out and half select. The rest of
# the netlist goes between the groups, because a pipeline cell that drifts
# into a channel adds its nets to the tracks over the SRAMs. The fences hold
# during global placement only, so that later buffers stand where their nets
# need them.
set fence_of(logic) [fence logic $group_ux(0) $core_ly $group_lx(1) $core_uy]
foreach channel [array names channel_lx] {
    set fence_of($channel) [fence channel_[string map {. _} $channel] \
        $channel_lx($channel) $sram_ly [expr {$channel_lx($channel) + $channel_width}] $sram_uy]
}

fence_cells $srams channel_of fence_of

# pins
set logic_lx $group_ux(0)
set logic_ux $group_lx(1)
set middle [expr {($core_lx + $core_ux) / 2.0}]
set clock_lx [expr {$middle - $clock_pin_span / 2.0}]
set clock_ux [expr {$middle + $clock_pin_span / 2.0}]

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

set clock_ports [ports_like {clk_core clk_cfg rst_core_n rst_cfg_n}]
set ingress_ports [ports_like s_axis_*]
set detector_ports [ports_like det_*]
set register_ports [ports_like s_axil_*]
set scan_ports [ports_like scan_*]

set_io_pin_constraint -pin_names $clock_ports -region top:$clock_lx-$clock_ux
set_io_pin_constraint -pin_names $ingress_ports -region top:$logic_lx-$logic_ux
set_io_pin_constraint -pin_names $detector_ports -region bottom:$logic_lx-$logic_ux
set_io_pin_constraint -pin_names $register_ports -region left:$sram_uy-$core_uy
set_io_pin_constraint -pin_names $scan_ports -region left:$core_ly-$sram_ly

set assigned [concat $clock_ports $ingress_ports $detector_ports $register_ports $scan_ports]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $assigned [$bterm getName]] < 0} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}

# The pins of the signed-off A0 layout are frozen for the top. A port that
# they lack is placed on its own edge by the pin placer, which keeps the
# fixed pins where they are. A grade adds its own files of fixed pins.
source flow/pins.tcl
foreach file $more_pin_files {
    source $file
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_avoidance

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    foreach band $bands {
        lassign [lmap value $band {expr {round($value * $dbu)}}] band_lx band_ly band_ux band_uy
        if {[$box xMin] >= $band_lx && [$box xMax] <= $band_ux && [$box yMin] >= $band_ly && [$box yMax] <= $band_uy} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

write_db $results_dir/2_1_floorplan.odb
