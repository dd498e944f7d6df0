# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, met4 straps over the cells and met5 straps over the whole core
# The grid is sized for 100 mW, the SRAMs' 32 mW and the logic's estimate with
# margin. Rails and met4 straps then drop under 0.1 mV, and the met5 straps
# under 6 mV even if the block is fed at its west and east ends alone, against
# the 54 mV allowed. The met4 straps are sparse because met4 also carries signals.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 rings to the met5 straps
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
