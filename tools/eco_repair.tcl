# Repair of the routed database, sourced by flow/eco.tcl
# laypnr's repair_routed_timing repairs setup, hold and electrical limits on
# extracted parasitics, routes and extracts again after each round, and undoes
# a round that makes things worse. Nothing is done where nothing fails.
repair_routed_timing -rounds 2 -setup_margin 0.02 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
