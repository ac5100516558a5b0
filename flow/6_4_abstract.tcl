# Abstract for the parent

source flow/common.tcl
open_stage 6_final
set views $::env(FLOW_DIR)/views

# Write the abstract with each used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
puts "views: wrote the abstract"
