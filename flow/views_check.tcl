# Plain timing of the hand-off views: one corner and one mode, in OpenSTA alone

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEW_DIR)

suppress_msg 1212
foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
read_sdc $views_dir/${design}_${mode}_$corner.sdc

# Recovery, removal and clock gating checks count towards the worst slack, as in the sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ns
check_setup -verbose
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "views: $mode [string toupper $corner]"
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
