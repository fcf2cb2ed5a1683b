# Hand-off constraints of one mode at one corner, with the port budgets resolved

source flow/settings.tcl

set stepping $::env(VIEW_STEPPING)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set mode_sdc $::env(VIEW_SDC)
set database $::env(VIEW_DATABASE)
set views_dir $::env(VIEW_DIR)
set scratch_dir [file dirname $views_dir]/views_run
file mkdir $scratch_dir

foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $views_dir/${design}_$corner.spef

# mean clock arrival at the registers
# Macros and clock gates are no sinks of the tree and are left out. Early and
# late arrivals are kept apart, because the timer counts a budget with a
# reference pin from that pin's late arrival for -max and its early one for -min.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

set clocks {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set count 0
    set early 0.0
    set late 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros || [get_property $cell is_clock_gate]} {
            continue
        }
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        if {$pin_early eq "" || $pin_late eq ""} {
            continue
        }
        incr count
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
    }
    if {$count == 0} {
        error "views: no register takes the rising edge of $name"
    }
    dict set clocks $name [list $count [expr {$early / $count}] [expr {$late / $count}]]
    puts [format "views: %s %s %s: %d registers, mean arrival early %.3f, late %.3f" \
        $mode $corner $name $count [expr {$early / $count}] [expr {$late / $count}]]
}

# constraints as read
set written $scratch_dir/${design}_${mode}_${corner}_written.sdc
write_sdc -digits 6 $written
set file [open $written r]
set text [read $file]
close $file

# Port delays are read back in an interpreter of their own, where the object
# queries give the names they were asked for.
set reader [interp create -safe]
foreach query {get_clocks get_ports get_pins} {
    $reader eval [list proc $query {args} {lindex $args end}]
}
foreach command {set_input_delay set_output_delay} {
    $reader eval [list proc $command {args} "lappend ::delays \[linsert \$args 0 $command\]"]
}

set kept {}
set command ""
foreach line [split $text "\n"] {
    append command $line
    if {![info complete $command] || [string index $command end] eq "\\"} {
        append command "\n"
        continue
    }
    set command [string trim $command]
    if {$command ne "" && [string index $command 0] ne "#"} {
        if {[regexp {^set_(input|output)_delay\s} $command]} {
            $reader eval $command
        } else {
            lappend kept $command
        }
    }
    set command ""
}
set delays [$reader eval {set ::delays}]
interp delete $reader

# resolved budgets
# Outputs count from the reference pin as inputs do, so the late mean is added
# to the -max of an input and taken from the -max of an output.
set groups {}
foreach delay $delays {
    set words [lassign $delay command]
    set ports [lindex $words end]
    set words [lrange $words 0 end-1]
    set value {}
    set clock {}
    set reference {}
    set sides {}
    set flags {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { set clock [lindex $words [incr index]] }
            -reference_pin { set reference [lindex $words [incr index]] }
            -min - -max { lappend sides [string range $word 1 end] }
            -add_delay {}
            -rise - -fall { lappend flags $word }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    error "views: cannot resolve $command with $word on $ports"
                }
                set value $word
            }
        }
    }
    if {$sides eq ""} {
        set sides {min max}
    }
    foreach side $sides {
        set resolved $value
        if {$reference ne ""} {
            if {![dict exists $clocks $clock]} {
                error "views: $command on $ports counts from $clock, which has no register arrival"
            }
            lassign [dict get $clocks $clock] count early late
            switch -- $command,$side {
                set_input_delay,max { set resolved [expr {$value + $late}] }
                set_input_delay,min { set resolved [expr {$value + $early}] }
                set_output_delay,max { set resolved [expr {$value - $late}] }
                set_output_delay,min { set resolved [expr {$value - $early}] }
            }
        }
        set key [list $command $clock $side [format %.3f $resolved] $flags]
        dict lappend groups $key {*}$ports
    }
}

# hand-off file
set handoff $views_dir/${design}_${mode}_$corner.sdc
set file [open $handoff.new w]
puts $file "# Duduk-FHRX $stepping $mode constraints for the [string toupper $corner] corner,\
written by flow/views_sdc.tcl from $mode_sdc on [file tail $database], with no file sourced"
puts $file "# Times in ps and capacitance in fF. Port budgets count from the mean clock arrival"
puts $file "# at the block's registers at this corner, as numbers: the late mean is added to the"
puts $file "# -max of inputs and taken from the -max of outputs, the early mean likewise for -min."
puts $file [format "#   %-10s %9s %10s %10s" clock registers "early ps" "late ps"]
dict for {name figures} $clocks {
    lassign $figures count early late
    puts $file [format "#   %-10s %9d %10.3f %10.3f" $name $count $early $late]
}
puts $file ""
puts $file "# clocks, environment and limits"
foreach command $kept {
    puts $file $command
}
puts $file ""
puts $file "# port budgets"
dict for {key ports} $groups {
    lassign $key command clock side value flags
    set line $command
    if {$clock ne ""} {
        append line " -clock $clock"
    }
    append line " -$side $value"
    if {$flags ne ""} {
        append line " $flags"
    }
    puts $file "$line -add_delay \[get_ports {$ports}\]"
}
close $file
file rename -force $handoff.new $handoff
puts "views: $handoff, [dict size $groups] budget lines for [llength $delays] port delays"
