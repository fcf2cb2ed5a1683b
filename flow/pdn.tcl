# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 for the top

source flow/settings.tcl
source flow/load.tcl

read_db $results_dir/2_1_floorplan.odb

# A top strap pitch left empty in the settings is re-pitched for the outline:
# the core's extent across the straps over the whole number of straps nearest
# to top_strap_pitch, on the layer's 0.08 um track pitch.
proc whole_pitch {extent} {
    global top_strap_pitch
    set count [expr {max(1, round($extent / $top_strap_pitch))}]
    return [expr {round($extent / $count / 0.08) * 0.08}]
}
set core [[ord::get_db_block] getCoreArea]
if {$m8_pitch eq ""} {
    set m8_pitch [whole_pitch [ord::dbu_to_microns [$core dy]]]
    puts "pdn: M8 straps every $m8_pitch um across the core's height"
}
if {$m9_pitch eq ""} {
    set m9_pitch [whole_pitch [ord::dbu_to_microns [$core dx]]]
    puts "pdn: M9 straps every $m9_pitch um across the core's width"
}

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The kit's default via arrays break the V6 cut spacing and the M9 wire rules,
# so the cut pitch is set from M6 upwards.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.096
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The supply pins of an SRAM run along M4 under its whole width, so M5
# straps cross it to reach them and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo 0 $sram_halo 0]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $m5_sram_pitch -offset [expr {$m5_sram_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $results_dir/2_floorplan.odb
