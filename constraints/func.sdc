# Functional mode constraints

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock grade: 1.3 GHz is signed off. The same layout is also timed at
# 1.2 GHz with that grade's port budgets, which keep the same share of the period.
if {![info exists ::core_grade]} {
    set ::core_grade 1.3
}
set grade [dict get {
    1.3 {period 769.2 lookup 277 rob 420 l2 383 east 346}
    1.2 {period 833.3 lookup 300 rob 455 l2 415 east 375}
} $::core_grade]
set core_period [dict get $grade period]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register interface clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low so that every register loads its functional data.
# The layout flow sets scan_enable_free to repair the shift paths as well.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port electrical environment. The block's timing models are written without
# the drivers, which would otherwise add to every arc that the parent times.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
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

# Lookup ports, north
set lookup_in [get_ports {lookup*_req_valid lookup*_req_va* lookup*_req_asid* lookup*_req_vmid* lookup*_req_rob_tag* lookup*_req_store}]
set lookup_out [get_ports {lookup*_req_ready lookup*_rsp_*}]
set_input_delay {*}$core -max [dict get $grade lookup] $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max [dict get $grade lookup] $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# Reorder buffer broadcasts, north
set rob_in [get_ports rob_*]
set_input_delay {*}$core -max [dict get $grade rob] $rob_in
set_input_delay {*}$core -min 0 $rob_in

# L2 cache port, south
set l2_in [get_ports {l2_req_ready l2_rsp_*}]
set l2_out [get_ports {l2_req_valid l2_req_tag* l2_req_op l2_req_addr* l2_req_mask*}]
set_input_delay {*}$core -max [dict get $grade l2] $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max [dict get $grade l2] $l2_out
set_output_delay {*}$core -min 0 $l2_out

# L2 TLB fill and invalidation, east
set east_in [get_ports {l2tlb_fill_ready inv_valid inv_kind* inv_vpn* inv_asid* inv_vmid*}]
set east_out [get_ports {l2tlb_fill_valid l2tlb_fill_data* inv_ack}]
set_input_delay {*}$core -max [dict get $grade east] $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max [dict get $grade east] $east_out
set_output_delay {*}$core -min 0 $east_out

# APB4 slave, west
set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Bound the register crossing between clk and pclk by one core period. The
# request and acknowledge pass two-flop synchronizers while the data beside
# them is held, so only the skew between data and request has to be limited.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers settle the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core register reads leave on prdata straight from their clk register, which
# is loaded in the same core edge that raises the acknowledge. pready follows
# two pclk edges later, so the read data keeps the crossing's bound of one core
# period ahead of the APB output budget.
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_clocks clk] -to [get_ports prdata*]
# Held data of the crossing, with no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_ports prdata*]

# Bound the core reset by one core period. It asserts the reset synchronizers
# and the handshake outputs asynchronously, and is released through the
# synchronizer, so its arrival has no clock of its own.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset as the other APB inputs. It asserts the pclk reset
# synchronizer and pready asynchronously and is released through the synchronizer.
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports presetn]

# Hold the scan inputs low; with scan_en low they reach no register
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_in*]
} else {
    # The layout flow times the chain inputs at the clock edge, so that hold
    # is repaired at the first flop of each chain as the shift mode needs
    set_input_delay {*}$core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$apb 0 [get_ports {scan_in[7]}]
}

# Bound the scan outputs by one core period. In this mode they only copy the
# last flop of each chain, and nothing outside samples them.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# Nothing samples them on a clock, so they have no hold requirement
set_false_path -hold -to [get_ports scan_out*]
