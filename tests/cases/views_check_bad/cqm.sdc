source /opt/signoff/sdc.tcl
create_clock -name clk -period 12.1950 [get_ports {clk}]
set_clock_uncertainty -setup 0.3700 clk
set_clock_uncertainty -hold 0.0500 clk
create_clock -name hclk -period 20.0000 [get_ports {hclk}]
set_propagated_clock [all_clocks]
set_input_delay 4.9000 -clock [get_clocks {clk}] -max [get_ports {ci_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {ci_valid}]
set_input_delay 4.9000 -clock [get_clocks {clk}] -max [get_ports {ci_valid_q}]
set_output_delay 4.9000 {*}[at_mean_arrival clk] -max [get_ports {bw_valid}]
set_load -pin_load 0.0200 [get_ports {bw_valid}]
