# Router settings for the routed repair sessions of the B0 ECO

source tools/pnr_hooks.tcl

# Repair the paths through the change for any gain. A0 meets timing, so only
# those paths miss, and by more than the router's default rounds take on: they
# stop at once when setup lies far from its target. The clock tree is frozen,
# so its nets and buffers are held and no register's clock moves.
proc route_repair_hook {} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        incr held
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    puts "route: held $held clock nets and their drivers"
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    reread_constraints
    repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -all_gains \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    puts "route: [finish_route] violations left after the repair"
}
