# Hooks of the functional ECO on the routed top that use the router's own commands

# The design takes on a new netlist: registers, partitions and ports get the signals
# that the netlist gives them, cells that still serve stay, and new cells are put near
# their neighbours, not yet legally. Wires of the changed nets are removed. Returns
# the number of nets with other pins.
proc take_netlist {path} {
    update_netlist -top ulcomb_top $path
}

# Setup repair of the ECO may spend more area for each picosecond. At the router's
# default price it stopped with some 40,000 um2 free in the strip (RSZ-9933).
proc eco_repair_settings {} {
    set_opt_config -area_per_period 20
}

# Setup and hold repair of the ECO on the router's extraction after it is routed. The
# open extractor that sign-off uses read the new shift paths up to 6 ps slower than the
# router's: with a setup margin of 15 ps the top came out 2.1 ps short at SS on the
# open extractor, and with 25 ps it came out 13.6 ps over.
proc eco_routed_repair {rules} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds 4 -setup_margin 25 -hold_margin 10 -all_gains \
        -extract_args [list -ext_model_file $rules]
}
