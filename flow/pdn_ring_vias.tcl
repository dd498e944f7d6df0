# More via4 cuts where the met5 straps cross the SRAM rings

# A met5 strap crosses each 1.74 um met4 side of an SRAM ring with room for
# two via4 cuts only, and the strap nearest a feed carries several mA into the
# ring there. Each crossing therefore gets a met5 patch along the ring side,
# with a column of cuts above and below the strap's own via. The patches are
# added after pdngen, because pdngen cuts its straps around any met5 that is
# already there, and the straps are the block's supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]
set via4 [$tech findLayer via4]
set met5 [$tech findLayer met5]

# Patch and cut sizes
# A 16 um patch takes four cuts on each side of the strap's own two and keeps
# 17.6 um from the straps of the other supply.
set patch_height 16.0
set strap_cut_rows 2
set cut [$via4 getWidth]
set cut_spacing [$via4 getSpacing]
set cut_pitch [expr {$cut + $cut_spacing}]
set met4_enclosure [expr {round(0.19 * $dbu)}]
set met5_enclosure [expr {round(0.31 * $dbu)}]

# Find the rows of cuts that fit on each side of the strap's own via
set half_patch [expr {round($patch_height / 2 * $dbu)}]
set first_row [expr {($strap_cut_rows * $cut_pitch - $cut_spacing) / 2 + $cut_spacing}]
set rows [expr {($half_patch - $met5_enclosure - $first_row - $cut) / $cut_pitch + 1}]
set offset [expr {$first_row + ($rows * $cut_pitch - $cut_spacing) / 2}]

# Make one via of a column of cuts for a ring side of the given width
# The hook runs inside a procedure, so the sizes come in as arguments.
proc ring_via {block name width rows cut cut_spacing met4_enclosure met5_enclosure} {
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer met4]
  $params setCutLayer [$tech findLayer via4]
  $params setTopLayer [$tech findLayer met5]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  set side [expr {($width - $cut) / 2}]
  $params setXBottomEnclosure $side
  $params setXTopEnclosure $side
  $params setYBottomEnclosure $met4_enclosure
  $params setYTopEnclosure $met5_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols 1
  $via setViaParams $params
  return $via
}

# Collect the horizontal met5 straps of a supply
proc met5_straps {net layer} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Add a patch and two via columns at every crossing of a strap and a ring side
set total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [met5_straps $net $met5]
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point {*}[$inst getOrigin]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] ne $met4} {
            continue
          }
          set side [$box getBox]
          $transform apply $side
          lassign [list [$side xMin] [$side yMin] [$side xMax] [$side yMax]] x0 y0 x1 y1
          set via [ring_via $block ring_via4_[expr {$x1 - $x0}]x$rows [expr {$x1 - $x0}] $rows \
            $cut $cut_spacing $met4_enclosure $met5_enclosure]
          set middle [expr {($x0 + $x1) / 2}]
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set center [expr {($sy0 + $sy1) / 2}]
            if {$sx0 > $x0 || $sx1 < $x1 || $center - $half_patch < $y0 || $center + $half_patch > $y1} {
              continue
            }
            odb::dbSBox_create $wire $met5 $x0 [expr {$center - $half_patch}] $x1 [expr {$center + $half_patch}] STRIPE
            odb::dbSBox_create $wire $via $middle [expr {$center - $offset}] STRIPE
            odb::dbSBox_create $wire $via $middle [expr {$center + $offset}] STRIPE
            incr count
          }
        }
      }
    }
  }
  puts "pdn: $net_name has $count ring crossings with [expr {$strap_cut_rows + 2 * $rows}] via4 cuts each"
  incr total $count
}
if {$total == 0} {
  error "pdn: no met5 strap crosses an SRAM ring"
}
