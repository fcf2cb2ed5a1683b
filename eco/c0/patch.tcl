# C0 patch on a netlist of the B0 logic: the routed B0 layout or A0's
# synthesized netlist. Every new net is named c0_* and every new cell
# c0_*_cell. join_net(slot) names the partial saturated term of each slot
# that the hits join.
set patch_cells {}
set rewired_nets {}

proc find_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "no net on $inst_name/$pin"
    }
    return $net
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc add_cell {name master connections} {
    global db block patch_cells
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${name}_cell]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend patch_cells $inst
    return $inst
}

# A register input moves from its B0 net to the patch's net. The flops are
# held with the clock tree, so the hold is lifted for the move alone.
proc rewire {inst_name pin net} {
    global block rewired_nets
    set inst [$block findInst $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    lappend rewired_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# saturated records and bit 0
# A product of exactly -32768 has m = -2^(15-e), so m is negative, e is at
# least 7 and the mantissa bits j below 15-e are clear. With
# above_j = (e >= 15-j):
#   hit  = m8 & (e >= 7) & AND_j (above_j | ~m_j), j = 0..7
# which also holds for some products below -32768, saturated anyway. A
# negative product clamps to 0x8000 in B0 when it is -32768 or less: when
# hit holds, or when some bit j at or above 15-e is clear:
#   low  = m8 & (e >= 7) & OR_j (above_j & ~m_j)
# Bit 0 becomes b0 | hit | low, ahead of the scan mux inside the flop. It is
# taken from m and e, which settle long before the expanded value, because
# a detect from bits 15 to 1 of the value missed setup by 27 ps after repair.
# The OR of a slot's 24 hits joins the slot's saturated term ahead of the
# AND with join_pop and the reset. The record flops give QN, so the terms
# are built from inverted bits.
proc record_bit {slot bit} {
    return [find_net [format {u_unpack.u_window.record%d[%d]$_DFF_P_} $slot $bit] QN]
}

for {set slot 0} {$slot < 2} {incr slot} {
    set tag c0_s${slot}
    set e0 [record_bit $slot 0]
    set e1 [record_bit $slot 1]
    set e2 [record_bit $slot 2]
    set e3 [record_bit $slot 3]

    # exponent decode
    for {set j 0} {$j < 8} {incr j} {
        set above($j) [new_net ${tag}_above$j]
    }
    set from7 [new_net ${tag}_from7]
    set low_any [new_net ${tag}_e210any]
    set low_all [new_net ${tag}_e210all]
    add_cell ${tag}_e210any OR3x1 [list A $e2 B $e1 C $e0 Y $low_any]
    add_cell ${tag}_e210all AND3x1 [list A $e2 B $e1 C $e0 Y $low_all]
    add_cell ${tag}_above0 NOR2x1 [list A $e3 B $low_any Y $above(0)]
    add_cell ${tag}_above1 NOR3x1 [list A $e3 B $e2 C $e1 Y $above(1)]
    add_cell ${tag}_above2 AOI211x1 [list A1 $e1 A2 $e0 B $e3 C $e2 Y $above(2)]
    add_cell ${tag}_above3 NOR2x1 [list A $e3 B $e2 Y $above(3)]
    add_cell ${tag}_above4 AOI221x1 [list A1 $e2 A2 $e1 B1 $e2 B2 $e0 C $e3 Y $above(4)]
    add_cell ${tag}_above5 AOI21x1 [list A1 $e2 A2 $e1 B $e3 Y $above(5)]
    add_cell ${tag}_above6 NOR2x1 [list A $e3 B $low_all Y $above(6)]
    add_cell ${tag}_above7 INVx1 [list A $e3 Y $above(7)]
    add_cell ${tag}_from7 NAND2x1 [list A $low_any B $e3 Y $from7]
    set below7 [new_net ${tag}_below7]
    add_cell ${tag}_below7 AND2x2 [list A $low_any B $e3 Y $below7]

    # one hit per value
    set hits {}
    for {set value 0} {$value < 24} {incr value} {
        set re [expr {$value / 2}]
        set lsb [expr {18 * $re + 4 + 9 * ($value % 2)}]
        for {set j 0} {$j < 9} {incr j} {
            set m($j) [record_bit $slot [expr {$lsb + $j}]]
        }
        set vtag ${tag}_v${value}
        set pair0 [new_net ${vtag}_pair0]
        set pair1 [new_net ${vtag}_pair1]
        set pair2 [new_net ${vtag}_pair2]
        set pair3 [new_net ${vtag}_pair3]
        set miss_low [new_net ${vtag}_miss_low]
        set miss_high [new_net ${vtag}_miss_high]
        set hit [new_net ${vtag}_hit]
        add_cell ${vtag}_pair0 OA22x2 [list A1 $above(0) A2 $m(0) B1 $above(1) B2 $m(1) Y $pair0]
        add_cell ${vtag}_pair1 OA22x2 [list A1 $above(2) A2 $m(2) B1 $above(3) B2 $m(3) Y $pair1]
        add_cell ${vtag}_pair2 OA22x2 [list A1 $above(4) A2 $m(4) B1 $above(5) B2 $m(5) Y $pair2]
        add_cell ${vtag}_pair3 OA221x2 [list A1 $above(6) A2 $m(6) B1 $above(7) B2 $m(7) C $from7 Y $pair3]
        add_cell ${vtag}_miss_low NAND2x1 [list A $pair0 B $pair1 Y $miss_low]
        add_cell ${vtag}_miss_high NAND2x1 [list A $pair2 B $pair3 Y $miss_high]
        add_cell ${vtag}_hit NOR3x1 [list A $miss_low B $miss_high C $m(8) Y $hit]
        lappend hits $hit

        set clear0 [new_net ${vtag}_clear0]
        set clear1 [new_net ${vtag}_clear1]
        set clear2 [new_net ${vtag}_clear2]
        set clear3 [new_net ${vtag}_clear3]
        set ones [new_net ${vtag}_ones]
        set low [new_net ${vtag}_low]
        set d0 [new_net ${vtag}_d0]
        add_cell ${vtag}_clear0 AOI22x1 [list A1 $above(0) A2 $m(0) B1 $above(1) B2 $m(1) Y $clear0]
        add_cell ${vtag}_clear1 AOI22x1 [list A1 $above(2) A2 $m(2) B1 $above(3) B2 $m(3) Y $clear1]
        add_cell ${vtag}_clear2 AOI22x1 [list A1 $above(4) A2 $m(4) B1 $above(5) B2 $m(5) Y $clear2]
        add_cell ${vtag}_clear3 AOI22x1 [list A1 $above(6) A2 $m(6) B1 $above(7) B2 $m(7) Y $clear3]
        add_cell ${vtag}_ones AND4x1 [list A $clear0 B $clear1 C $clear2 D $clear3 Y $ones]
        add_cell ${vtag}_low NOR3x1 [list A $ones B $below7 C $m(8) Y $low]
        set flop [format {u_unpack.u_expand.data%d[%d]$_DFF_P_} $slot [expr {16 * $value}]]
        add_cell ${vtag}_bit0 OR3x1 [list A [find_net $flop D] B $hit C $low Y $d0]
        rewire $flop D $d0
    }

    # OR of the 24 hits
    set groups {}
    for {set group 0} {$group < 6} {incr group} {
        set net [new_net ${tag}_hits$group]
        add_cell ${tag}_hits$group OR4x1 [list A [lindex $hits [expr {4 * $group}]] \
            B [lindex $hits [expr {4 * $group + 1}]] C [lindex $hits [expr {4 * $group + 2}]] \
            D [lindex $hits [expr {4 * $group + 3}]] Y $net]
        lappend groups $net
    }
    set half0 [new_net ${tag}_hits_a]
    set half1 [new_net ${tag}_hits_b]
    add_cell ${tag}_hits_a OR3x1 [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] Y $half0]
    add_cell ${tag}_hits_b OR3x1 [list A [lindex $groups 3] B [lindex $groups 4] C [lindex $groups 5] Y $half1]

    # join with the saturated term
    set flop [format {u_unpack.u_expand.sat_event[%d]$_SDFF_PP0_} $slot]
    set join [[[find_net $flop D] getFirstOutput] getInst]
    set pin {}
    foreach iterm [$join getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $join_net($slot)} {
            set pin [[$iterm getMTerm] getName]
        }
    }
    if {$pin eq {}} {
        error "[$join getName] has no input on $join_net($slot)"
    }
    set saturated [new_net ${tag}_saturated]
    add_cell ${tag}_saturated OR3x1 [list A [[$join findITerm $pin] getNet] B $half0 C $half1 Y $saturated]
    rewire [$join getName] $pin $saturated
}
