# Routed repair at one corner

source flow/common.tcl
open_stage $::env(REPAIR_FROM)
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers

# Repair on extracted wires where the router offers it. Each session holds one
# corner, so that the port budgets count from the mean clock arrival of that
# corner as sign-off counts them.
if {[info commands route_repair_hook] ne ""} {
    route_repair_hook
}

# Give back SLVT cells where setup slack allows, in the session that holds the
# slow corner
if {[info exists ::env(SLVT_SHARE_AIM)]} {
    source flow/vt_recovery.tcl
    recover_threshold_voltage $::env(SLVT_SHARE_AIM) $::env(VT_SWAP_SLACK) $::env(SETUP_MARGIN) 500
}
check_placement

save_stage $::env(REPAIR_TO)
if {$::env(REPAIR_TO) eq "5_route"} {
    write_def $::env(FLOW_DIR)/5_route.def
}
