# CLOCKS
# The crossing bound is one core period, which a level may give in ps as CORE_PERIOD (see func.sdc).
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 711
}
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# The flow sets clock_tree_built once the tree exists, and the port budgets then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan inputs of every flop, opens every clock gate and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get a 10% margin in place of 5%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE CLOCK PORTS
# The tester drives and samples every port at 30% of the shift period.
set budget [expr {0.3 * $shift_period}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_in [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*] xi_valid xi_data[*] xi_first desc_ready}]
set core_out [get_ports {xi_ready pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*] pay_tdest desc_valid desc_data[*]}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# REGISTER CLOCK PORTS
set reg [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max $budget $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max $budget $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# SCAN PORTS
# Chain 15 is stitched through the reg_clk flops and chains 0 to 14 through the clk flops.
set reg_chain 15
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $reg_chain} {
        set outside $reg
    } else {
        set outside $core
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK CROSSINGS
# The tester runs clk and reg_clk as separate clocks, and no chain crosses between them. The functional
# crossings keep the bound that they have in func mode, so a crossing path stays within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between the two tester clocks has no fixed edge to check against, and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# The reset synchronizers are bypassed here, so each reset reaches its own domain's flops directly. It stays an
# asynchronous input with a bounded delay, and keeps the same bound as in func mode.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n reg_rst_n}]

# An asynchronous reset has no clock edge for removal or hold.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
