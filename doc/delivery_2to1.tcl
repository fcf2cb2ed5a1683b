# Clock crossings, tree means and port slacks of the 2:1 outline at one corner: for corner in SS FF; do DELIVERY_CORNER=$corner sta -threads 4 -no_splash -exit doc/delivery_2to1.tcl; done
# Another layout is named by DELIVERY_NETLIST, DELIVERY_SPEF and DELIVERY_SDC.

source flow/settings.tcl

set corner $::env(DELIVERY_CORNER)
set netlist build/fhrx_2to1/6_final.v
if {[info exists ::env(DELIVERY_NETLIST)]} {
    set netlist $::env(DELIVERY_NETLIST)
}
set spef build/signoff/fhrx-2to1/parasitics/$corner.spef
if {[info exists ::env(DELIVERY_SPEF)]} {
    set spef $::env(DELIVERY_SPEF)
}
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        puts "delivery: FAIL: cannot read $file"
        exit 1
    }
}

# layout and constraints
suppress_msg 1212
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Without the database the constraints also count the SRAMs' clock pins into
# the mean arrival that the port budgets count from, so the reference register
# can differ from the sign-off's and move a port's slack by a few ps.
set ::clock_tree_built 1
set sdc constraints/fhrx_2to1_func.sdc
if {[info exists ::env(DELIVERY_SDC)]} {
    set sdc $::env(DELIVERY_SDC)
}
read_sdc $sdc

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps
puts "delivery: $corner, $netlist, $spef"

# Worst slack of the paths that the options select, with its start and end;
# a selection without a timed path stops the run.
proc worst {label check args} {
    global corner
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack {*}$args]
    set found {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$found eq ""} {
        puts "delivery: FAIL: no timed $check path for $label at $corner"
        exit 1
    }
    lassign $found slack start end
    puts [format "delivery: %s %-28s %-5s %8.1f ps  %s -> %s" $corner $label $check $slack $start $end]
}

# crossings between the two clocks, register to register
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    foreach check {setup hold} {
        worst "$from -> $to" $check -from [all_registers -clock $from] -to [all_registers -clock $to]
    }
}

# mean clock arrival at the rising-edge registers, SRAMs and clock gates left out
set means {}
foreach clock {clk_core clk_cfg} {
    set count 0
    set sum 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $sram_master || [get_property $cell is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        incr count
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    if {$count == 0} {
        puts "delivery: FAIL: no register takes the rising edge of $clock"
        exit 1
    }
    dict set means $clock [expr {$sum / $count}]
    puts [format "delivery: %s %-28s %d registers, mean arrival %.1f ps" $corner $clock $count [dict get $means $clock]]
}
puts [format "delivery: %s %-28s %.1f ps" $corner "clk_core less clk_cfg" \
    [expr {[dict get $means clk_core] - [dict get $means clk_cfg]}]]

# ports by interface
set port_groups [list \
    "s_axis_* inputs" [list -from [get_ports -filter "direction == input" s_axis_*]] \
    "s_axis_tready" [list -to [get_ports s_axis_tready]] \
    "det_* inputs" [list -from [get_ports -filter "direction == input" det_*]] \
    "det_* outputs" [list -to [get_ports -filter "direction == output" det_*]] \
    "s_axil_* inputs" [list -from [get_ports -filter "direction == input" s_axil_*]] \
    "s_axil_* outputs" [list -to [get_ports -filter "direction == output" s_axil_*]] \
    "rst_core_n, rst_cfg_n" [list -from [get_ports {rst_core_n rst_cfg_n}]]]
foreach {label selection} $port_groups {
    foreach check {setup hold} {
        worst $label $check {*}$selection
    }
}

# whole design, to compare with the sign-off
foreach check {setup hold} {
    worst "all paths" $check
}
