# Before global routing

# Keep tie cells a site clear of their neighbours
source $::env(LAYOUT_DIR)/detail_place_padding.tcl

# Reserve routing room by layer
# The block uses a sixth of its tracks, but the spine's mouth between the
# middle macros carries about as many nets as met2 and met4 have tracks there.
# The reserve is therefore kept small, and smallest on met2 and met4.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0

# Keep the long nets of the late paths on met3 and met4
# Global routing ran long horizontal wires of the late paths on met1 and
# vertical ones on met2, where detailed routing took met3 and met4 for many
# of them, so that the worst paths after global routing were estimated up to
# 9.4% slower than extracted (run 84). Nets of 100 um or more whose driver has
# under 1.5 ns of setup slack on the placement estimate are held to met3 and
# met4 in both routers, and repair buffers on them keep that. Only the way
# into a pin leaves those layers. The router's own command for this is in the
# tools' hook that ROUTE_LAYERS_HOOK names. With them held, the worst paths'
# arrivals were within 2.9% of extracted (run 87).
if {![info exists ::env(ROUTE_LAYERS_HOOK)] || ![file exists $::env(ROUTE_LAYERS_HOOK)]} {
  error "route: no hook that holds nets to layers (ROUTE_LAYERS_HOOK)"
}
source $::env(ROUTE_LAYERS_HOOK)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set route_block [ord::get_db_block]
set route_dbu [$route_block getDbUnitsPerMicron]
set late_nets {}
set late_length 0.0
foreach net [$route_block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($route_dbu)}]
  if {$span < 100.0} {
    continue
  }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "" && $slack < 1.5} {
    lappend late_nets $net
    set late_length [expr {$late_length + $span}]
  }
}
puts [format "route: %d nets of 100 um or more with under 1.5 ns of slack (%.0f um of pin boxes) held to met3 and met4" \
  [llength $late_nets] $late_length]
if {[llength $late_nets] == 0} {
  error "route: no late nets found to hold to met3 and met4"
}
set listing [open $::env(REPORTS_DIR)/route_layers_nets.txt w]
foreach net $late_nets {
  puts $listing [$net getName]
}
close $listing
hold_nets_to_layers $late_nets met3 met4

# Space the scheduler's outputs apart on met3
# The registers of sch_enq_circuit and sch_res_circuit sit in the pipeline
# and the dequeue logic, and their wires run to the east edge as buses of
# repeated met3 wires side by side. Their coupling, which the wire estimate
# does not foresee, made the worst paths after global routing to those pins
# up to 6.2% faster estimated than extracted (run 89). The nets between each
# sch_enq_ and sch_res_ pin and its register, through buffers and inverters,
# get twice met3's spacing, and the worst path after global routing was then
# within 4.4% (run 92).
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend chain $net
    set next "NULL"
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      break
    }
    set inst [lindex $cells 0]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $chain
}
create_ndr -name port_spacing -spacing {met3 *2}
set port_nets 0
foreach bterm [$route_block getBTerms] {
  if {![regexp {^sch_(enq|res)_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach net [port_chain $bterm] {
    assign_ndr -ndr port_spacing -net [$net getName]
    incr port_nets
  }
}
if {$port_nets == 0} {
  error "route: no scheduler output nets found"
}
puts "route: $port_nets nets of the scheduler outputs get twice met3's spacing"
