# Netlist of the ECO's start

source flow/common.tcl
read_db $::env(ECO_START)

# Write the logic without taps and fill
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(ECO_DIR)/start.v
puts "eco: wrote the netlist of $::env(ECO_START)"
