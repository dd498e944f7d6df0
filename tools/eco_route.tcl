# Detailed routing of an ECO's nets, in the place-and-route tool
#
# flow/eco2.tcl chooses the nets and calls this. The tool's own option routes
# them ahead of the rest, gives them way last and, with timing, spaces them
# by their slack.
proc route_nets_first {nets args} {
  detailed_route -first_nets [lmap net $nets {$net getName}] {*}$args
}
