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
# The timing-less solver of `make em` takes an SRAM's whole current into its
# ring at one point, level with the macro's middle, which can lie up to 27 um
# from the nearest strap of its supply. With 16 um patches (run 71) the met4
# between that point and the cuts carried 72.5% of its limit when the straps
# are fed at their ends. A 44 um patch reaches past that point on one side or
# the other and keeps 3.6 um from the straps of the other supply; beside the
# other supply's patch on the neighbouring ring side it keeps the 1.66 um
# between the ring sides, over met5's 1.6 um spacing. A patch that would run
# past the end of its ring side is cut short there.
set patch_height 44.0
set strap_cut_rows 2
set cut [$via4 getWidth]
set cut_spacing [$via4 getSpacing]
set cut_pitch [expr {$cut + $cut_spacing}]
set met4_enclosure [expr {round(0.19 * $dbu)}]
set met5_enclosure [expr {round(0.31 * $dbu)}]

# Distance from the strap's middle to the first cut beside the strap's own via
set half_patch [expr {round($patch_height / 2 * $dbu)}]
set first_row [expr {($strap_cut_rows * $cut_pitch - $cut_spacing) / 2 + $cut_spacing}]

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
  set cuts 0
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
          set middle [expr {($x0 + $x1) / 2}]
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set center [expr {($sy0 + $sy1) / 2}]
            if {$sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1} {
              continue
            }
            set bottom [expr {max($center - $half_patch, $y0)}]
            set top [expr {min($center + $half_patch, $y1)}]
            odb::dbSBox_create $wire $met5 $x0 $bottom $x1 $top STRIPE
            # A column of cuts above and one below, each as many as fit
            # inside the patch and the ring side
            set above [expr {min($top - $met5_enclosure, $y1 - $met4_enclosure) - $center - $first_row}]
            set below [expr {$center - $first_row - max($bottom + $met5_enclosure, $y0 + $met4_enclosure)}]
            foreach room [list $above $below] sign {1 -1} {
              set rows [expr {($room - $cut) / $cut_pitch + 1}]
              if {$room < $cut || $rows < 1} {
                continue
              }
              set via [ring_via $block ring_via4_[expr {$x1 - $x0}]x$rows [expr {$x1 - $x0}] $rows \
                $cut $cut_spacing $met4_enclosure $met5_enclosure]
              set offset [expr {$first_row + ($rows * $cut_pitch - $cut_spacing) / 2}]
              odb::dbSBox_create $wire $via $middle [expr {$center + $sign * $offset}] STRIPE
              incr cuts $rows
            }
            incr count
          }
        }
      }
    }
  }
  puts "pdn: $net_name has $count ring crossings with $cuts via4 cuts beside the straps' own"
  incr total $count
}
if {$total == 0} {
  error "pdn: no met5 strap crosses an SRAM ring"
}
