# A0's synthesized netlist with the C0 patch, the reference of the C0
# layout's equivalence proof

source flow/settings.tcl
source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# the partial saturated terms that the ECO joined
array set join_net {}
set joins [open $::env(JOINS_FILE)]
foreach {slot net} [read $joins] {
    set join_net($slot) $net
}
close $joins
if {[array size join_net] != 2} {
    error "$::env(JOINS_FILE) names [array size join_net] slots, not 2"
}

source eco/c0/patch.tcl
puts "synth patch: [llength $patch_cells] patch cells, [llength $rewired_nets] register and gate inputs rewired"

write_verilog $::env(PATCHED_NETLIST)
