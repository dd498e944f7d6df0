# Hold nets to a range of routing layers, in the place-and-route tool
#
# flow/route.tcl chooses the nets and calls this. The tool's own command
# keeps them there in global and detailed routing, and nets behind buffers
# that repair adds take the range over.
proc hold_nets_to_layers {nets low high} {
  if {[llength $nets] == 0} {
    return
  }
  set_net_routing -layers $low-$high [lmap net $nets {$net getName}]
}
