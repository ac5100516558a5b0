# Scan shift mode constraints

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clocks on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable high so that every chain shifts
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Process variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have a typical view only, so they carry twice the cell derate at every corner
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Chains 0 to 6 and every core-domain port
set core_in [get_ports {lookup*_req_valid lookup*_req_va* lookup*_req_asid* lookup*_req_vmid* lookup*_req_rob_tag* lookup*_req_store rob_* l2_req_ready l2_rsp_* l2tlb_fill_ready inv_valid inv_kind* inv_vpn* inv_asid* inv_vmid* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {lookup*_req_ready lookup*_rsp_* l2_req_valid l2_req_tag* l2_req_op l2_req_addr* l2_req_mask* l2tlb_fill_valid l2tlb_fill_data* inv_ack scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Chain 7 and the APB ports
set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot* scan_in[7]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Bound the register crossing between clk and pclk as in functional mode. The
# request and acknowledge pass two-flop synchronizers while the data beside
# them is held, so only the skew between data and request has to be limited.
set_max_delay 769.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 769.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers settle the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core register reads leave on prdata straight from their clk register, which
# is loaded in the same core edge that raises the acknowledge. pready follows
# two pclk edges later, so the read data keeps the crossing's bound of one core
# period ahead of the APB output budget.
set_max_delay 4769.2 -ignore_clock_latency -from [get_clocks clk] -to [get_ports prdata*]
# Held data of the crossing, with no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_ports prdata*]

# Bound the resets as in functional mode. Each asserts its synchronizer and the
# handshake outputs asynchronously and is released through the synchronizer.
set_max_delay 769.2 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports presetn]
