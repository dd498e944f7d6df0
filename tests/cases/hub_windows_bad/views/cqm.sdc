create_clock -name clk -period 11.1110 [get_ports {clk}]
set_clock_uncertainty -setup 0.3700 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_ingress.in_valid$_DFF_PN0_/CLK}] [get_ports {ci_valid}]
set_input_delay 4.9000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_ingress.in_valid$_DFF_PN0_/CLK}] [get_ports {ci_valid}]
