# Hooks of the layout flow that use the router's own commands

# Setup and hold repair on extracted parasitics after detailed routing: the router
# reroutes what it changes, extracts again and undoes rounds that lose.
proc repair_after_route {rules} {
    repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 2 \
        -extract_args [list -ext_model_file $rules]
}
