# Outline from the netlist

# Derive outline and macro placement
set outline {}
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  set outline [list --outline {*}$::env(FLOORPLAN_OUTLINE)]
}
exec python3 $::env(LAYOUT_DIR)/floorplan.py {*}$outline \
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
  --table-channel-extra $::env(FLOORPLAN_TABLE_CHANNEL_EXTRA) \
  --out $::env(RESULTS_DIR) >@ stdout 2>@ stderr

# Hand the outline to the floorplan step
source $::env(RESULTS_DIR)/floorplan.tcl
set ::env(DIE_AREA) $floorplan_die
set ::env(CORE_AREA) $floorplan_core
