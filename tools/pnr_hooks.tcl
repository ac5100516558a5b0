# Router settings for every layout stage

# Normal effort keeps each stage within minutes at this size
set_effort normal

# Repair setup and hold on extracted wires after detailed routing, and route the changes again.
# Hold at the SRAM pins is estimated on the long side before routing, so it is mended here.
# The second route can leave a few markers where a moved wire meets a strap; finish_route
# mends them.
proc route_repair_hook {} {
    repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    puts "route: [finish_route] violations left after the repair"
}
