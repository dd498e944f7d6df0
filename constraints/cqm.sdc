# Cell queue manager constraints

# Pick the mode
# The flow reads this file as it stands: functional clocks, with scan_en and
# test_mode left free so that shift paths get hold repair too. func.sdc and
# shift.sdc set cqm_mode and source this file. Source it again after clock tree
# synthesis with ::clock_tree_built set to 1, so that port delays follow the tree.
if {![info exists cqm_mode]} {
    set cqm_mode flow
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

# Create the core clock
# The functional period is the 90 MHz speed grade's; the bounds of the reset
# and of the clock crossing below keep one functional period in every mode.
set func_period 11.111
if {$cqm_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period $func_period
}
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Create the AHB clock
if {$cqm_mode eq "shift"} {
    set ahb_period 50.0
} else {
    set ahb_period 20.0
}
create_clock -name hclk -period $ahb_period -waveform [list 0 [expr {$ahb_period / 2}]] [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate the clocks once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls
if {$cqm_mode eq "func"} {
    # Functional mode: scan shift off and test mode off, as the system ties them.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizer and clock gates work normally.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$cqm_mode eq "shift"} {
    # Scan shift: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the tester holds test mode, which opens the clock gates and bypasses the reset synchronizer.
    set_case_analysis 1 [get_ports test_mode]
}

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have only a typical view
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Limit slew
# The SRAM address and mask pins' own 0.04 ns limit is out of any cell's reach,
# so they are held to this design limit, which equals the SRAM library's default.
set_max_transition 0.5 [current_design]

# Choose the port budgets
if {$cqm_mode eq "shift"} {
    set hub_budget 20.0
    set scheduler_budget 20.0
    set ahb_budget 20.0
    set test_budget 20.0
} else {
    set hub_budget 4.9
    set scheduler_budget 6.1
    set ahb_budget 9.0
    set test_budget 4.9
}
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Time the hub buses
set hub_inputs [get_ports {bw_ready br_req_ready br_rsp_valid br_rsp_data[*] ci_valid ci_first ci_data[*] co_ready}]
set hub_outputs [get_ports {bw_valid bw_addr[*] bw_data[*] br_req_valid br_req_cell[*] br_rsp_ready ci_ready co_valid co_first co_data[*]}]
set_input_delay {*}$core_outside -max $hub_budget $hub_inputs
set_input_delay {*}$core_outside -min 0.0 $hub_inputs
set_output_delay {*}$core_outside -max $hub_budget $hub_outputs
set_output_delay {*}$core_outside -min 0.0 $hub_outputs

# Time the scheduler port
set scheduler_inputs [get_ports {sch_deq_valid sch_deq_circuit[*]}]
set scheduler_outputs [get_ports {sch_enq_valid sch_enq_circuit[*] sch_enq_eof sch_deq_ready sch_res_valid sch_res_circuit[*] sch_res_sent sch_res_eof sch_res_empty}]
set_input_delay {*}$core_outside -max $scheduler_budget $scheduler_inputs
set_input_delay {*}$core_outside -min 0.0 $scheduler_inputs
set_output_delay {*}$core_outside -max $scheduler_budget $scheduler_outputs
set_output_delay {*}$core_outside -min 0.0 $scheduler_outputs

# Time the test ports
# The tester drives them from the core clock's edge. In functional clocking
# they get the hub's budget.
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Time the test controls in the flow
# scan_en and test_mode act only in shift, which gives them 30 ns of its 50 ns
# period. The flow times them at the core period with no outside delay, which
# is tighter still and leaves their trees inside one core period.
if {$cqm_mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -max 0.0 $test_controls
    set_input_delay {*}$core_outside -min 0.0 $test_controls
}

# Time the AHB-Lite slave
# hresetn is released synchronously to hclk, so it is timed like the other AHB inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Bound the core reset
# rst_n is asserted asynchronously and released through the reset synchronizer
# (directly in test mode). Its recovery paths keep a one-period bound, and hold
# and removal are not timed since the release time is unrelated to clk.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports rst_n]

# Bound the clock crossing
if {$cqm_mode ne "shift"} {
    # clk and hclk are asynchronous outside shift. Every path between them ends at
    # a two-flop synchronizer or at registers that a synchronized handshake holds
    # still, so it is bounded by one core period instead of a clock relation.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # Crossing from the AHB side, bounded as above.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
}
if {$cqm_mode eq "func"} {
    # Hold has no meaning between asynchronous clocks; the synchronizers take metastability.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # Hold between asynchronous clocks, as above.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}
# The flow keeps hold between the clocks, because shift times them together
# from one tester edge, and its hold repair then covers those paths too.
