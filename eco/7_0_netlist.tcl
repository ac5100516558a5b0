# Netlist and DEF of the ECO's start

source flow/common.tcl
read_db $::env(ECO_START)

# Write the logic without taps and fill
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(ECO_DIR)/start.v

# Write the layout for the comparisons. The soft channel blockages, which guide
# placement alone, go first, since other DEF readers refuse them beside a density.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
write_def $::env(ECO_DIR)/start.def
puts "eco: wrote the netlist and DEF of $::env(ECO_START)"
