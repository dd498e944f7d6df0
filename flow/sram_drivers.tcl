# SRAM address drivers

# The SRAM view limits the address pins' transition to 0.04 ns, which no cell
# meets at the slow corner. Each address pin gets a buffer of its own just
# outside the macro edge, so that its wire is a few um long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]
set ::sram_driver_size [list $driver_width $driver_height]
set gap [expr {round(2.5 * $dbu)}]

# Find the nearest free site in a row for a driver
# The drivers are held in place (FIRM), so that legalization moves the logic
# around them rather than the drivers away from their pins. Each lies on a
# row and site, clear of taps, macros and the other drivers, and searches
# along the macro's face for a free site.
# The flow sources this file inside a procedure, so the procedures below
# share their lists through the global namespace.
set ::sram_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::sram_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::sram_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::sram_rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc free_at {x y} {
  lassign $::sram_driver_size driver_width driver_height
  set orient ""
  foreach row $::sram_rows {
    lassign $row x0 y0 x1 site row_orient
    if {$y == $y0 && $x >= $x0 && $x + $driver_width <= $x1 && ($x - $x0) % $site == 0} {
      set orient $row_orient
      break
    }
  }
  if {$orient eq ""} {
    return ""
  }
  foreach box $::sram_taken {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x + $driver_width > $bx0 && $y < $by1 && $y + $driver_height > $by0} {
      return ""
    }
  }
  return $orient
}

proc legal_site {x y face} {
  lassign $::sram_driver_size driver_width driver_height
  lassign [lindex $::sram_rows 0] row_x0 row_y0 row_x1 site

  # Snap to the site grid, away from the macro across its face
  set column [expr {double($x - $row_x0) / $site}]
  set row [expr {double($y - $row_y0) / $driver_height}]
  switch $face {
    west {set column [expr {floor($column)}]; set row [expr {round($row)}]}
    east {set column [expr {ceil($column)}]; set row [expr {round($row)}]}
    south {set row [expr {floor($row)}]; set column [expr {round($column)}]}
    north {set row [expr {ceil($row)}]; set column [expr {round($column)}]}
  }
  set x [expr {$row_x0 + int($column) * $site}]
  set y [expr {$row_y0 + int($row) * $driver_height}]

  # Search along the face, then one row or site further out
  set along [expr {$face in {west east} ? [list 0 $driver_height] : [list $site 0]}]
  set out [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $face]
  set out_step [expr {$face in {west east} ? $site : $driver_height}]
  for {set ring 0} {$ring < 20} {incr ring} {
    for {set distance 0} {$distance < 100} {incr distance} {
      foreach sign {1 -1} {
        set test_x [expr {$x + $sign * $distance * [lindex $along 0] + $ring * $out_step * [lindex $out 0]}]
        set test_y [expr {$y + $sign * $distance * [lindex $along 1] + $ring * $out_step * [lindex $out 1]}]
        set orient [free_at $test_x $test_y]
        if {$orient ne ""} {
          return [list $test_x $test_y $orient]
        }
      }
    }
  }
  error "sram drivers: no free site near ($x, $y) on the $face face"
}

set worst_offset 0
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
    lassign [legal_site {*}$location $face] x y orient
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend ::sram_drivers $driver
    lappend ::sram_taken [list $x $y [expr {$x + $driver_width}] [expr {$y + $driver_height}]]
    set offset [expr {max(abs($x - [lindex $location 0]), abs($y - [lindex $location 1]))}]
    set worst_offset [expr {max($worst_offset, $offset)}]
  }
}
puts "sram drivers: [llength $::sram_drivers] address pins driven from next to the macro, each at most [format %.2f [expr {$worst_offset / double($dbu)}]] um from its spot"
