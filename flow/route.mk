# Layout settings from timing repair to the final layout

# The flow reads one configuration for every stage, so these settings reach
# the earlier stages too. None of them changes synthesis, floorplan or global
# placement. The global routing layer adjustments, which the placer would read
# as cell inflation, are therefore set in the hook before global routing.

# Repair after placement
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/port_buffers.tcl

# Clock tree
# The tree takes the two strongest clock buffers of the platform's tree-only
# list. With the weaker ones as well, the clk registers on port paths spread
# by 0.5 ns around their mean at sign-off, the most that is allowed. Timing
# repair is left to the hook after the tree, which first times the ports
# against it.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/repair.tcl

# Hold margin for every hold repair after the tree
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# The hook after global routing repairs timing in place of the flow, so that
# hold repair can use the delay cells, and then antennas with a margin below
# the ratios.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/antenna.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# Metal fill and the final report
export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final.tcl
