# Layout settings up to placement

export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Floorplan
# The 90 MHz grade takes release 1.1's place in the chip, so its die and core
# are release 1.1's (die, then core, x0 y0 x1 y1 in um). The utilization then
# follows from the cells.
export FLOORPLAN_OUTLINE = 0 0 2733.32 1822.40 16.10 10.88 2717.22 1811.52
export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_CHANNEL = 80
# The row channel between the macro rows carries the register block and most
# of the pipeline. At 300 um, global routing ended 7 tracks over at the middle
# tables' read-port corners and where the channel meets the spine (run 71).
# 345 gives a 347 um channel once the rows snap to their grid, with the middle
# row 41 um down in the south band; with the table channel's mouths kept clear
# as well (flow/macros.tcl), global routing ends with none (run 84).
export FLOORPLAN_ROW_CHANNEL = 345
# The channel between the table columns carries the context pipeline's nets
# between the row channel and the south band, where the middle row's write
# ports face. At 11.111 ns it overflowed global routing on met2, so the west
# table column moves 40 um into the empty west band and that channel is 120 um.
export FLOORPLAN_TABLE_CHANNEL_EXTRA = 40
export FLOORPLAN_NETLIST = $(RESULTS_DIR)/1_2_yosys.v
export FLOORPLAN_LIBS = $(SLOW_LIB_FILES)
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(LAYOUT_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/pdn_ring_vias.tcl

# Cells keep 2 um off the macros, like the rows and the power grid
export MACRO_PLACE_HALO = 2 2

# Pins
# The scheduler's pins on the east edge stay where release 1.1 has them,
# level with its row channel (y in um), whatever the row channel is here.
export PINS_EAST_SPAN = 973.70 1279.34
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Routability mode stays off: the macro channels and the lower spine carry soft
# blockages instead, and the cells fill only a fifth of the free rows. A site
# of padding on each side of every cell keeps the register block's pins apart
# where it is densest, next to the spine.
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The hook after global placement stitches the scan chains and then adds the
# spare cells, so that no spare flop joins a chain.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/detail_place_padding.tcl
