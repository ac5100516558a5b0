# Constraints of one mode for the parent, as they stand behind the built tree

source flow/common.tcl
open_stage 6_final
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(FLOW_DIR)/views/$::env(TOP)_$::env(VIEW_MODE).sdc
puts "views: wrote the $::env(VIEW_MODE) constraints"
