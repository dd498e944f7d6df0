# SRAM address drivers

# The SRAM view limits the address pins' transition to 0.04 ns, which no cell
# meets at the slow corner. Each address pin gets a buffer of its own just
# outside the macro edge, so that its wire is a few um long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]
set gap [expr {round(2.5 * $dbu)}]

set ::sram_drivers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01])\[(\d+)\]$} $pin -> bus bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Insert the driver between the net and the pin
    set name "[$macro getName]_${bus}_${bit}"
    set driver [odb::dbInst_create $block $driver_master "${name}_driver"]
    set pin_net [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $pin_net
    [$driver findITerm X] connect $pin_net
    [$driver findITerm A] connect $net

    # Put it outside the face that the pin lies on
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    switch $face {
      west {set location [list [expr {[$box xMin] - $gap - $driver_width}] [expr {$y - $driver_height / 2}]]}
      east {set location [list [expr {[$box xMax] + $gap}] [expr {$y - $driver_height / 2}]]}
      south {set location [list [expr {$x - $driver_width / 2}] [expr {[$box yMin] - $gap - $driver_height}]]}
      north {set location [list [expr {$x - $driver_width / 2}] [expr {[$box yMax] + $gap}]]}
    }
    $driver setLocation {*}$location
    $driver setPlacementStatus PLACED
    lappend ::sram_drivers $driver
  }
}
puts "sram drivers: [llength $::sram_drivers] address pins driven from next to the macro"
