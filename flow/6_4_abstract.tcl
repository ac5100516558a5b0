# Abstract and constraints for the parent

source flow/common.tcl
open_stage 6_final
set views $::env(FLOW_DIR)/views

# Write the abstract with each used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef

# Write the functional constraints as they stand behind the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc $views/$::env(TOP).sdc
puts "views: wrote the abstract and the constraints"
