# Timing view and parasitics of one corner

source flow/common.tcl
open_stage 6_final
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_DIR)/views

# Read the functional constraints without the port drivers, which the parent gives
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the model on the final parasitics, which the kit's one set of rules gives every corner
file copy -force $::env(FINAL_SPEF) $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef
write_timing_model -corner $corner -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
puts "views: wrote the $corner model and parasitics"
