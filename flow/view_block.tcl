# Abstract and constraints of the block

# Load the routed layout at the slow corner
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Write the constraints as the layout resolves them
# The port delays refer to the register nearest the mean clock arrival, which
# this session picks on the routed tree, so the written file stands alone and
# does not source /opt/signoff/sdc.tcl.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_CONSTRAINTS)

# Write the abstract
# Every layer that the block uses, met5 included, is blocked over its whole
# area, so the top routes around the block and joins its supply on the met5 pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
