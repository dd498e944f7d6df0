# Outline from the netlist

# Derive outline and macro placement
exec python3 $::env(LAYOUT_DIR)/floorplan.py \
  --netlist $::env(FLOORPLAN_NETLIST) \
  --top $::env(DESIGN_NAME) \
  --liberty {*}$::env(FLOORPLAN_LIBS) \
  --macro-lef {*}$::env(ADDITIONAL_LEFS) \
  --tech-lef $::env(TECH_LEF) \
  --site $::env(PLACE_SITE) \
  --utilization $::env(FLOORPLAN_UTILIZATION) \
  --aspect $::env(FLOORPLAN_ASPECT) \
  --channel $::env(FLOORPLAN_CHANNEL) \
  --row-channel $::env(FLOORPLAN_ROW_CHANNEL) \
  --out $::env(RESULTS_DIR) >@ stdout 2>@ stderr

# Hand the outline to the floorplan step
source $::env(RESULTS_DIR)/floorplan.tcl
set ::env(DIE_AREA) $floorplan_die
set ::env(CORE_AREA) $floorplan_core
