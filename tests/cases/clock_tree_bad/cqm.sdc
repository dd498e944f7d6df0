# Clocks of the faulty trees
create_clock -name clk -period 12.195 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
