# ECO 2 netlist edit

# The edit reconnects spare cells and tie nets of release 2.0's final layout
# and adds, removes, resizes and moves nothing. Each object is found by its
# name in that layout and checked against what the plan expects, so that the
# edit stops on any other database.
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_touched [dict create]
set eco_spares {}
set eco_instance_count [llength [$eco_block getInsts]]

proc eco_fail {text} {
  puts "eco: FAIL: $text"
  error "eco: $text"
}

# Find an instance and check its cell
proc eco_instance {name master} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  set found [[$inst getMaster] getName]
  if {$found ne "sky130_fd_sc_hd__$master"} {
    eco_fail "$name is a $found, not a $master"
  }
  return $inst
}

# Find the net on an instance pin
proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# Move one instance pin onto a net
# The spares' tie nets are held dont_touch in the base, and are freed here.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco_touch $net
  puts [format "eco: %s/%s: %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Take the free spare of a kind in a cluster nearest a point
# A spare is free while every input is on its cluster's low tie net and its
# output is open.
proc eco_spare {cluster kind x y} {
  set low [$::eco_block findNet spare_${cluster}_low]
  if {$low eq "NULL"} {
    eco_fail "no tie net spare_${cluster}_low"
  }
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    if {![string match "spare_${cluster}_${kind}_*" [$inst getName]] || [lsearch -exact $::eco_spares $inst] >= 0} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no free $kind spare in cluster $cluster"
  }
  $best setDoNotTouch 0
  lappend ::eco_spares $best
  lassign [$best getLocation] bx by
  puts [format "eco: spare %s (%s) at %.2f %.2f um" [$best getName] $kind [expr {double($bx) / $::eco_dbu}] [expr {double($by) / $::eco_dbu}]]
  return $best
}

# Middle of the pins that a new cell will join
proc eco_middle {pins} {
  set xs {}
  set ys {}
  foreach {inst pin} $pins {
    set box [[$inst findITerm $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# New net on a spare's output
proc eco_output {inst pin name} {
  set net [odb::dbNet_create $::eco_block $name]
  if {$net eq "NULL"} {
    eco_fail "net $name exists already"
  }
  eco_connect $inst $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# OAM and RM cells with CLP=1 discarded at the early threshold
#
# An OAM or RM cell is queued through one nand2_2 beside the decision
# registers, whose inputs are the inverted limit compare, which a large
# inverter carries 400 um from the compare, and the cell's OAM flag. The
# first input alone becomes
#   !limit & !(clp & early)
# so that the limit compare and every user-data decision keep their gates,
# and the OAM flag, which stays on the second input, confines the change to
# OAM and RM cells. The early compare is taken from its first inverter, where
# its wire passes the u_enqueue cluster, the inverted limit from the large
# inverter's output beside it, and CLP from the repeater there. Two nand2 and
# an inv_2 of the cluster form the term, and the inv_2 drives it the 340 um
# back to the nand2_2.
set oam_gate [eco_instance remap24051 nand2_2]
set limit_driver [eco_instance rebuffer21307 inv_8]
set early_driver [eco_instance remap24050 inv_6]
set clp_driver [eco_instance rebuffer17535 inv_4]
set not_limit [eco_net $limit_driver Y]
set early [eco_net $early_driver Y]
set clp [eco_net $clp_driver Y]
if {[eco_net $oam_gate A] ne $not_limit} {
  eco_fail "the OAM queue gate does not take the inverted limit compare"
}
if {[eco_net $oam_gate B] ne [eco_net [eco_instance remap23313 inv_2] Y]} {
  eco_fail "the OAM queue gate does not take the OAM flag"
}

# Form !(clp & early), then the term, and drive it back
set early_gate [eco_spare enqueue_1 nand2_1 {*}[eco_middle [list $clp_driver Y $early_driver Y]]]
eco_connect $early_gate A $clp
eco_connect $early_gate B $early
set not_early [eco_output $early_gate Y eco2_not_clp1_early]

set join_gate [eco_spare enqueue_1 nand2_1 {*}[eco_middle [list $early_gate Y $limit_driver Y]]]
eco_connect $join_gate A $not_limit
eco_connect $join_gate B $not_early
set discard [eco_output $join_gate Y eco2_oam_discard]

set drive_gate [eco_spare enqueue_1 inv_2 {*}[eco_middle [list $join_gate Y $oam_gate A]]]
eco_connect $drive_gate A $discard
set accept [eco_output $drive_gate Y eco2_oam_accept]
eco_connect $oam_gate A $accept

# ----------------------------------------------------------------------------
# Revision 2 in INFO[31:20]
#
# The read word for address 0 sets bit 20 through input C1 of an a211o, which
# the address-0 decode drives. That input moves to the tie low of the nearest
# u_regs cluster. Bit 21 reaches its read register through a chain of
# inverters, and an or2 of the same cluster adds the decode at the chain's
# first inverter, with a buf_2 to drive the 150 um back.
set bit20_gate [eco_instance u_regs._23633_ a211o_1]
set address_zero [eco_net $bit20_gate C1]
if {[eco_net [eco_instance u_regs._23561_ and2_4] X] ne $address_zero} {
  eco_fail "the address-0 decode does not drive bit 20's gate"
}
set bit21_first [eco_instance rebuffer7532 inv_1]
set bit21_second [eco_instance rebuffer7533 inv_4]
set bit21_word [eco_net $bit21_first Y]
if {$bit21_word ne [eco_net $bit21_second A]} {
  eco_fail "bit 21's inverter chain is not as planned"
}

set revision_gate [eco_spare regs_0 or2_1 {*}[eco_middle [list $bit21_first Y $bit20_gate C1 $bit21_second A]]]
eco_connect $revision_gate A $bit21_word
eco_connect $revision_gate B $address_zero
set revision_low [eco_output $revision_gate X eco2_revision_21_gate]

set revision_drive [eco_spare regs_0 buf_2 {*}[eco_middle [list $bit21_second A]]]
eco_connect $revision_drive A $revision_low
set revision_word [eco_output $revision_drive X eco2_revision_21]
eco_connect $bit21_second A $revision_word
eco_connect $bit20_gate C1 [$eco_block findNet spare_regs_0_low]

# ----------------------------------------------------------------------------
# Check the edit
if {[llength [$eco_block getInsts]] != $eco_instance_count} {
  eco_fail "the edit changed the instance count from $eco_instance_count to [llength [$eco_block getInsts]]"
}
puts "eco: [llength $eco_spares] spares taken, [dict size $eco_touched] nets touched: [lsort [dict keys $eco_touched]]"
