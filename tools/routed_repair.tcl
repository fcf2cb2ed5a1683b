# Repair on extracted wires, the place-and-route tool's own command
# Each round extracts the routed wires, repairs slew, capacitance and hold,
# and routes the changed nets again.
proc repair_on_extracted_wires {hold_margin slew_margin cap_margin rules} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
