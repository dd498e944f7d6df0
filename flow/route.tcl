# Before global routing

# Keep tie cells a site clear of their neighbours
source $::env(LAYOUT_DIR)/detail_place_padding.tcl

# Reserve routing room by layer
# The block uses a sixth of its tracks, but the spine's mouth between the
# middle macros carries about as many nets as met2 and met4 have tracks there.
# The reserve is therefore kept small, and smallest on met2 and met4.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
