# Parasitics of the routed block for the hand-off views, one file a corner

source flow/settings.tcl

set views_dir $::env(VIEW_DIR)
file mkdir $views_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $::env(VIEW_DEF)

# via resistance
# The technology LEF gives the cut layers none. The kit's RC script sets them,
# once a Liberty file has given the units.
read_liberty $sram_lib
source $kit_dir/setRC.tcl

# ASAP7 has one set of extraction rules, so the corners' files are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
    write_spef $views_dir/${design}_$corner.spef
    puts "views: $views_dir/${design}_$corner.spef"
}
