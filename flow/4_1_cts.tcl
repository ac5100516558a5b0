# Clock tree

source flow/common.tcl
open_stage 3_place
read_constraints
restrict_cells
set_layers
set block [ord::get_db_block]

# Price clock wires as M5, where the tree is routed, not at the platform's mean
set_wire_rc -clock -layer M5

# Build one tree over the registers and the SRAM clock pins. SRAM pins hung on
# register leaves after the tree made those leaves up to 65 ps late; as sinks of
# the tree they are balanced with the registers of their branch.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Report the net and leaf driver of each SRAM clock pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    puts "clock: [$inst getName] on [$net getName], driven by [expr {$driver eq "" ? "a port" : [$driver getName]}]"
}

save_stage 4_1_cts
