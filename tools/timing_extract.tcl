# Extraction for the timer alone, with the place-and-route tool's own option
# -for_timing hands the parasitics straight to the timer, with no list of
# couplings, and only warns on faults of the layout, so the ECO can time the
# layout between its steps while nets are still being rerouted.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
