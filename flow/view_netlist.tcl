# Netlist view of the block

# Load the routed layout
read_db $::env(VIEW_DB)

# List the physical-only cells
# Filler, tap and end cells are left out of the netlist. Antenna diodes stay
# in, because the extracted parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[$master isBlock] || $type eq "CORE_ANTENNACELL"} {
            continue
        }
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}}]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || ![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
puts "view_netlist: [llength $physical] physical-only cells left out"

# Write the netlist
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
