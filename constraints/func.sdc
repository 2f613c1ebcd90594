# CLOCKS
# A level may give the core period in ps as CORE_PERIOD, a Tcl or environment variable; releases 1.0 to 2.0
# give none and close at 711 ps. The port budgets below follow the same choice.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 711
}
set reg_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# The flow sets clock_tree_built once the tree exists, and the port budgets then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan off, so the scan muxes, clock gate test pins and reset bypasses stay at their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets in ps used outside the block by the neighbours on the core clock: the MAC's receive output, the
# exchange manager, and host write for payload and descriptors. At 711 ps they are the interface's absolute
# figures. At another period each neighbour keeps its share of the period (320, 390, 285 and 355 of 711 ps,
# each rounded up to a tenth of a percent), rounded up to a whole ps.
if {$core_period == 711} {
    array set port_budget {rx 320 xi 390 pay 285 desc 355}
} else {
    foreach {name share} {rx 45.1 xi 54.9 pay 40.1 desc 50.0} {
        set port_budget($name) [expr {int(ceil($share * $core_period / 100.0))}]
    }
}

# receive
set rx_ports [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*]}]
set_input_delay {*}$core -max $port_budget(rx) $rx_ports
set_input_delay {*}$core -min 0 $rx_ports

# exchange install
set xi_in [get_ports {xi_valid xi_data[*] xi_first}]
set_input_delay {*}$core -max $port_budget(xi) $xi_in
set_input_delay {*}$core -min 0 $xi_in
set_output_delay {*}$core -max $port_budget(xi) [get_ports xi_ready]
set_output_delay {*}$core -min 0 [get_ports xi_ready]

# payload
set pay_ports [get_ports {pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*] pay_tdest}]
set_output_delay {*}$core -max $port_budget(pay) $pay_ports
set_output_delay {*}$core -min 0 $pay_ports

# descriptors
set desc_out [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max $port_budget(desc) $desc_out
set_output_delay {*}$core -min 0 $desc_out
set_input_delay {*}$core -max $port_budget(desc) [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]

# REGISTER CLOCK PORTS
set reg [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 2000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 2000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# SCAN PORTS
# Chain 15 is stitched through the reg_clk flops and chains 0 to 14 through the clk flops.
set reg_chain 15
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $reg_chain} {
        set outside $reg
        set budget [expr {0.3 * $reg_period}]
    } else {
        set outside $core
        set budget [expr {0.3 * $core_period}]
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK CROSSINGS
# clk and reg_clk have no fixed phase. The register port crosses by a four-phase handshake through two-flop synchronizers,
# with address and data held while the request is up, so a crossing path only needs its delay bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between asynchronous clocks has no fixed edge to check against, and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously into their own reset synchronizer, so their delay is bounded and not timed against a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n reg_rst_n}]

# An asynchronous reset has no clock edge for removal, and its release is synchronized inside the block.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
