source /opt/signoff/sdc.tcl

# Times in ps, loads in fF. The flow sets ::clock_tree_built to 1 and reads
# this file again after the clock tree is built.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the root muxes select scan_clk for all three trees, and every
# regional gate passes it through its test enable.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take their scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low while it shifts.
set_case_analysis 0 [get_ports {core_clk fab_clk ring_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TESTER PORTS
# The tester drives and strobes every data pin against scan_clk. A fifth of
# the shift period on each side leaves the chains most of the cycle.
set tester_inputs [get_ports {
    scan_in[*]
    cpu*_trace_valid cpu*_trace_tag[*] cpu*_trace_vlen[*] cpu*_trace_pred[*] cpu*_trace_type[*]
    cpu*_addr_valid cpu*_addr_data[*] cpu*_addr_count[*]
    drain_ready ring_in_valid ring_in_data[*]
}]
set tester_outputs [all_outputs]
set tester_budget 2000
set tester_outside [at_mean_arrival scan_clk]
set_input_delay {*}$tester_outside -max $tester_budget $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max $tester_budget $tester_outputs
set_output_delay {*}$tester_outside -min 0 $tester_outputs

# RESETS
# Each reset pin is asynchronous and enters only its own two-flop
# synchronizer. The bounds are those of functional mode.
set_max_delay 680 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, so no hold check

# fab_rst_n into its synchronizer, one fab_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n] ;# asynchronous, so no hold check

# ring_rst_n into its synchronizer, one ring_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] ;# asynchronous, so no hold check

# CROSSINGS
# In shift mode scan_en holds every scan flop on its scan input, so the
# functional data inputs of the clock-domain crossings (the first stage of
# every two-flop synchronizer, and the registers that take held data or
# FIFO words across) are never sampled. Their launch and capture sit on
# different functional trees, which scan_clk reaches up to 300 ps apart.
# The scan shift simulation through every chain shows the shift itself,
# and scripts/check_shift_exceptions.py proves on the routed netlist that
# every pin below is the D pin of a mux-scan flop whose SE is 1 in shift.
# No hold check on these functional inputs.
set_false_path -hold -to [get_pins {
    *.meta*/D
    u_ring_node.cfg_halt*/D
    u_ring_node.cfg_stop*/D
    u_ring_node.status_q*/D
    u_drain.drain_data*/D
}]
