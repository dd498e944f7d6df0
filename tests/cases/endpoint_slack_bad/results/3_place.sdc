# Placement constraints without their database
create_clock -name clk -period 12.195 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
