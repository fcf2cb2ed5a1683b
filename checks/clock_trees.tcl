# Clock arrival and slew at every clock pin of the routed layout, one corner

foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SPEF CLOCK_TABLE} {
    if {![info exists ::env($name)]} {
        puts "clock trees: $name is not set"
        exit 2
    }
}
set corner $::env(CLOCK_CORNER)

source flow/settings.tcl

# layout and parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# functional constraints with the built trees
set ::clock_tree_built 1
read_sdc $sdc_file

# table
# Arrivals are of the rising clock edge at the pin, early and late, with the
# constraints' derates. Clock gates get only a slew.
set table [open $::env(CLOCK_TABLE) w]
puts $table "clock\tkind\tpin\tearly_ps\tlate_ps\tslew_ps"
set found 0

proc add_pin {clock kind pin} {
    global table found
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$kind eq "gate"} {
        set early -
        set late -
    } else {
        set early [format %.3f [get_property $pin arrival_min_rise]]
        set late [format %.3f [get_property $pin arrival_max_rise]]
    }
    puts $table [join [list $clock $kind [get_full_name $pin] $early $late [format %.3f $slew]] \t]
    incr found
}

# Latches and falling-edge registers stand as "other". Macros are taken
# apart from the registers below.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

foreach clock {clk_core clk_cfg} {
    set flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set flops [get_full_name $pin] 1
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
        add_pin $clock [expr {[dict exists $flops [get_full_name $pin]] ? "register" : "other"}] $pin
    }
}

foreach cell [get_cells -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            puts "clock trees: [get_full_name $pin] has [llength $clocks] clocks"
            exit 2
        }
        add_pin [get_name $clocks] sram $pin
    }
}

foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    add_pin - gate [get_pins -of_objects $cell -filter "name == CLK"]
}

close $table
puts "clock trees: $found clock pins at $corner"
