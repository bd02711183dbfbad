source /opt/signoff/sdc.tcl

# Times in ps, loads in fF. The flow sets ::clock_tree_built to 1 and reads
# this file again after the clock tree is built.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CORE_CLK
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FAB_CLK
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# RING_CLK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the root muxes select core_clk, fab_clk and ring_clk, and
# the regional gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk low outside shift mode.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports {cpu*_trace_ready cpu*_addr_ready}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# CORE PORTS
set core_inputs [get_ports {
    cpu*_trace_valid cpu*_trace_tag[*] cpu*_trace_vlen[*] cpu*_trace_pred[*] cpu*_trace_type[*]
    cpu*_addr_valid cpu*_addr_data[*] cpu*_addr_count[*]
}]
set core_outputs [get_ports {cpu*_trace_ready cpu*_addr_ready}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 310 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# DRAIN PORT
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 500 [get_ports drain_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports drain_ready]
set_output_delay {*}$fab_outside -max 500 $drain_outputs
set_output_delay {*}$fab_outside -min 0 $drain_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2200 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2200 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# In func the chains are still wired to scan_in and scan_out, though nothing
# samples them. Each port keeps a constraint of one core_clk period less a
# 50 ps allowance outside, so the wire from a chain end to its pin stays
# repaired.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 50 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 50 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# RESETS
# Each reset pin is asynchronous and enters only its own two-flop
# synchronizer. A bound of one period of that domain keeps the wire short.
set_max_delay 680 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, so no hold check

# fab_rst_n into its synchronizer, one fab_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n] ;# asynchronous, so no hold check

# ring_rst_n into its synchronizer, one ring_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] ;# asynchronous, so no hold check

# CROSSINGS
# The drain FIFO crosses from core_clk to fab_clk by Gray pointers and held
# words behind two-flop synchronizers. One core_clk period bounds the skew
# between pointer bits and between a word and its pointer.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# asynchronous clocks, so no hold check

# The read pointer and the flush handshake come back from fab_clk, with the same bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# asynchronous clocks, so no hold check

# The CONTROL copy crosses from ring_clk by request and acknowledge with held
# data. One core_clk period keeps the data ahead of its synchronized request.
set_max_delay 680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous clocks, so no hold check

# The status copy and its handshake go back to ring_clk, with the same bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous clocks, so no hold check
