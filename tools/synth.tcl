# Synthesis of fhrx with gatesyn, at the SS corner
# gatesyn tools/synth.tcl OUT_DIR [NAME=VALUE ..] RTL_FILES..
# NAME=VALUE words set parameters of the top (REPLAY_DEPTH).

set out_dir [lindex $argv 0]
set parameters {}
set rtl_files {}
foreach word [lrange $argv 1 end] {
    if {[string first = $word] > 0} {
        lappend parameters $word
    } else {
        lappend rtl_files $word
    }
}
file mkdir $out_dir

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries
# LVT gives the units and comes first. SLVT is offered for late paths. RVT is
# read for the port driver of the constraints and for the clock gate cell that
# the wrapper names, and is barred otherwise.
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells
# Flops are LVT DFFHQN of x1 to x3, the kinds that the scan swap maps to
# SDFH. Latches, scan cells and clock gates come only from the RTL. The thin
# xp cells are barred as the platform bars them for placement.
set_dont_use {
    *_ASAP7_75t_R
    DFFHQNx*_ASAP7_75t_SL DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers
# Every register of the RTL keeps its own flop under its own polarity, so
# that sign-off and the equivalence checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n}

# design
set options {}
foreach word $parameters {
    lappend options -parameter $word
}
read_rtl -top fhrx {*}$options {*}$rtl_files
set sdc_file constraints/fhrx_func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates whose enable is constant would be swept, so every gate is held.
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clock_gates]} {
    error "no clock gate instance u_icg in the design"
}
set_dont_touch $clock_gates

# Aim at 90% of the period to leave time for placed wires and repair, and
# price SLVT leakage high enough that it is taken only on late paths.
set_layout_estimate -figures {aim 0.9 leak_price 0.2}

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.txt

# threshold mix, against the 25% SLVT limit
set by_vt [dict create L 0 SL 0 R 0 macro 0]
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr by_vt $vt
    } else {
        dict incr by_vt macro
    }
    if {[string match DFF* $master]} {
        incr flops
    }
}
set standard [expr {[dict get $by_vt L] + [dict get $by_vt SL] + [dict get $by_vt R]}]
set summary [open $out_dir/vt.txt w]
puts $summary "standard cells $standard"
puts $summary "flops $flops"
puts $summary "macros [dict get $by_vt macro]"
foreach vt {L SL R} {
    puts $summary [format "%-3s %6d %5.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $standard}]]
}
close $summary

write_netlist $out_dir/fhrx.v
