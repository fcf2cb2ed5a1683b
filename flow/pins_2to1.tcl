# Pins of the 2:1 outline, in bit order
#
# Sourced by the floorplan after the outline. Each edge takes the ports that
# its order list names, in that order; a bus takes its bits in ascending
# order, contiguous, west to east on the north and south edges and south to
# north on the west edge. Pins follow one another every pin_pitch
# (south_pin_pitch on the south edge) and alternate between the edge's two
# routing layers, so that each layer holds a pin every two steps; the clocks and resets stand clock_pin_pitch apart on
# M7. Every pin is put on a track of its layer.

set pin_block [ord::get_db_block]

# Pin sizes on each layer, as the pin placer gives them: the layer's width
# across the edge and the depth that meets the layer's minimum area.
array set pin_size {
    M4 {0.084 0.024}
    M5 {0.024 0.084}
    M6 {0.069 0.032}
    M7 {0.032 0.069}
}

# The ports of one entry of an order list: the port of that name, or the
# bits of the bus of that name in ascending order.
proc entry_ports {entry} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $entry} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $entry} {
            lappend bits [list $bit $name]
        }
    }
    if {[llength $bits] == 0} {
        error "pins: no port or bus $entry"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# The track of a layer nearest to a coordinate along the edge.
proc on_track {layer along coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$along eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position [expr {round($coordinate * $dbu)}]
    set index [expr {round(double($position - $origin) / $step)}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# The pins of an edge as a list of {port layer offset}: offsets count along
# the edge from its first pin, before the segment is put in place.
proc edge_sequence {order layers clock_ports pin_pitch} {
    global clock_pin_pitch
    set sequence {}
    set offset 0.0
    set index 0
    set last_pitch ""
    foreach entry $order {
        foreach port [entry_ports $entry] {
            if {[lsearch -exact $clock_ports $port] >= 0} {
                set pitch $clock_pin_pitch
                set layer M7
            } else {
                set pitch $pin_pitch
                set layer [lindex $layers [expr {$index % 2}]]
                incr index
            }
            if {$last_pitch ne ""} {
                set offset [expr {$offset + max($pitch, $last_pitch)}]
            }
            lappend sequence [list $port $layer $offset]
            set last_pitch $pitch
        }
    }
    return $sequence
}

proc place_edge {edge sequence start} {
    global pin_size
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_ux [expr {double([$die xMax]) / $dbu}]
    set die_uy [expr {double([$die yMax]) / $dbu}]
    set last ""
    foreach pin $sequence {
        lassign $pin port layer offset
        lassign $pin_size($layer) width height
        if {$edge eq "west"} {
            set y [on_track $layer y [expr {$start + $offset}]]
            set x [expr {$width / 2}]
            set along $y
        } else {
            set x [on_track $layer x [expr {$start + $offset}]]
            set y [expr {$edge eq "north" ? $die_uy - $height / 2 : $height / 2}]
            set along $x
        }
        if {$last ne "" && $along <= $last} {
            error "pins: $port at $along um is not past the pin before it at $last um"
        }
        set last $along
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    lassign [lindex $sequence 0] first_port
    lassign [lindex $sequence end] last_port
    puts [format "pins: %-5s %3d pins from %s to %s, %.3f to %.3f um" $edge [llength $sequence] $first_port $last_port \
        $start [expr {$start + [lindex $sequence end 2]}]]
}

set clock_ports [concat {*}[lmap entry $north_centre_on {entry_ports $entry}]]
set middle [expr {($core_lx + $core_ux) / 2.0}]

# north: the ingress bus, centred on the clock pins in the middle of the die
set north [edge_sequence $north_order {M5 M7} $clock_ports $pin_pitch]
set clock_offsets {}
foreach pin $north {
    if {[lsearch -exact $clock_ports [lindex $pin 0]] >= 0} {
        lappend clock_offsets [lindex $pin 2]
    }
}
set clock_centre [expr {([tcl::mathfunc::min {*}$clock_offsets] + [tcl::mathfunc::max {*}$clock_offsets]) / 2.0}]
place_edge north $north [expr {$middle - $clock_centre}]

# south: the detector port and tile handshakes, from the middle of a channel
set south [edge_sequence $south_order {M5 M7} {} $south_pin_pitch]
set south_start [expr {$channel_lx([join $south_channel .]) + $channel_width / 2.0}]
place_edge south $south $south_start

# west: scan and AXI4-Lite, from just above the SRAM row upwards
set west [edge_sequence $west_order {M4 M6} {} $pin_pitch]
place_edge west $west $west_pin_ly

# every port has its pin
set placed [lmap pin [concat $north $south $west] {lindex $pin 0}]
foreach bterm [$pin_block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] is on no edge"
    }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins: a port is listed twice"
}
