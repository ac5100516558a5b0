# Router settings for every layout stage

# Normal effort keeps each stage within minutes at this size
set_effort normal

# Even out the standing clock tree by skew alone, to the flow's balance aim. On a
# routed tree this reroutes and extracts the changed clock nets. The tree builder
# balanced to 24 to 26 ps on estimated wires, and routing added 8 to 13 ps.
proc clock_balance_hook {} {
    repair_clock_tree -max_skew $::env(CTS_BALANCE_SKEW) -judge_by skew -rounds 4 -more_rounds \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# Repair setup and hold on extracted wires after detailed routing, and route the changes again,
# with the port budgets measured on the extracted wires.
# Hold at the SRAM pins is estimated on the long side before routing, so it is mended here.
# Rounds are routed for any gain: at 1.3 GHz the routed design first missed setup by
# 64.7 ps, and the default rounds stop at once when setup lies that far from its target.
# The second route can leave a few markers where a moved wire meets a strap; finish_route
# mends them.
proc route_repair_hook {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    reread_constraints
    repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -all_gains \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    puts "route: [finish_route] violations left after the repair"
}
