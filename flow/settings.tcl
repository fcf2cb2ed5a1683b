# Duduk-FHRX place-and-route settings, by stage

set design fhrx
set results_dir build/fhrx
if {[info exists ::env(RESULTS_DIR)]} {
    set results_dir $::env(RESULTS_DIR)
}
set reports_dir $results_dir/reports

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# kit
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set kit_dir $flow_home/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_master fakeram_256x128
set sram_lef $kit_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# Flops and the clock trees are LVT and SLVT is for late paths only. The RVT
# library is read for the clock gate and the port driver that the RTL and the
# constraints name, and is closed to new cells.
set vt_tags {L SL R}
proc corner_libs {corner} {
    global lib_dir vt_tags sram_lib
    set libs {}
    foreach vt $vt_tags {
        set tag [string map {L LVT SL SLVT R RVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    lappend libs $sram_lib
    return $libs
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDF* ICG*}

set sdc_file constraints/fhrx_func.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set shift_sdc_file constraints/fhrx_shift.sdc
if {[info exists ::env(SHIFT_SDC_FILE)]} {
    set shift_sdc_file $::env(SHIFT_SDC_FILE)
}

# floorplan
set site_name asap7sc7p5t
set row_height 0.270

# The core is fixed at 400 rows by the neighbours and only its length follows
# the netlist: (growth x cell area with scan flops + SRAM area) / utilization.
set core_rows 400
set core_margin 2.16
set target_utilization 0.52
# The first routed layout grew the synthesized cell area with scan flops by
# 1.26 (6,054 to 7,653 um2 with taps), against the 1.15 first assumed.
set growth_allowance 1.26
set length_step 0.432

# The outline is frozen at the RTL freeze's length, so later netlists keep the
# die, the SRAM places and the pins. Empty sizes it from the netlist again.
set core_width 436.32

# twelve SRAMs: half, group and word from names such as u_bank_h0_g1_w2
set sram_name_pattern {_h(\d+)_g(\d+)_w(\d+)}
set sram_count 12
set sram_width 16.72
set sram_height 84.0

# Channel rows must stay over 14 um wide after the halo, or they get no taps.
set channel_width 17.28
set sram_halo 1.08

# SRAM bottom edge above the core's: a multiple of 2.16 um puts the M4 pins
# on track and leaves routing bands of 12.96 um below and 11.04 um above.
set band_bottom 12.96

# placement: scripts that move the port buffers once they are added, and the
# report of the nets that cross the SRAMs
set port_buffer_scripts {}
set crossings_script flow/crossings.tcl

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_span 8.0
set pin_corner_avoidance 1.08
set more_pin_files {}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 30

# routing layers
set signal_layers M1-M7
set clock_layers M4-M7
set route_layer_min M2
set route_layer_max M7

# power grid
# Narrow M6 straps at a short pitch cost the SRAM crossings about as many
# tracks as wide ones at twice the pitch, and halve the rail length to a strap.
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_sram_pitch 5.4
set m6_width 0.16
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 13.5
set m9_width 1.6
set m9_pitch 13.5

# place
set place_density 0.55
set pad_left 1
set pad_right 1

# repair
# Data slew is repaired to 86 ps, 28% inside the 120 ps limit, so that a later
# stepping with a 90 ps limit needs few changes. Routing added up to 12 ps to
# the placed estimate of 90 ps that a 25% margin gave.
set slew_margin 28
set cap_margin 10

# Setup is repaired to zero slack in the flow's own timing, with every kind
# of move.
set setup_margin 0
set setup_repair_options {}

# Hold is repaired to 11 ps beyond the 5 ps uncertainty. The stepping needs
# 10 ps at the sign-off, whose extraction read the worst hold 0.5 ps below the
# flow's when the flow aimed at 10 ps. Each further picosecond costs about
# 1,400 hold cells.
set hold_margin 11

# scan_en under repair
# The place-and-route tool's timer gives a net under case analysis no driver
# slew, so its repair leaves the scan enable tree slower than the sign-off
# timer reads it. Slew repair therefore runs with scan_en switching in one
# mode and its paths false there. That mode is shift where both modes are
# loaded, because lifting it in func would time the scan paths at the
# functional period.
proc with_scan_enable_switching {script} {
    set modes [info exists ::mode_sdc]
    set value 0
    if {$modes} {
        set_mode shift
        set value 1
    }
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_false_path -from $port
    catch {uplevel 1 $script} result options
    if {$modes} {
        set_mode shift
    }
    unset_path_exceptions -from $port
    set_case_analysis $value $port
    if {$modes} {
        set_mode func
    }
    return -options $options $result
}

# A grade of the block changes settings in a file of its own.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
