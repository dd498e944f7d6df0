# Timing model of the block at one corner

# Load the routed layout with this corner's cells and parasitics only
# Each corner gets a session of its own, because with several corners loaded
# the written model mixes their clock latencies.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Read the functional constraints with the tree built
# The copy has no set_driving_cell, so that input arcs carry only the block's
# own delay and the integrator's driver is not counted twice.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the model
write_timing_model -library_name cqm_$::env(VIEW_CORNER) $::env(VIEW_LIB)
