# Detailed routing of an ECO's nets, in the place-and-route tool
#
# flow/eco2.tcl chooses the nets and calls these with the tool's own options.

# Route with the given nets first
# They are routed ahead of the rest and give way last, and with timing they
# are spaced by their slack. An antenna is cured by a metal bridge alone.
proc route_nets_first {nets args} {
  detailed_route -first_nets [lmap net $nets {$net getName}] -bridge_antennas {*}$args
}

# Bridge antennas on the touched nets alone
# Wires that a script made, such as the held nets' copies, stay as they are.
proc bridge_antennas {diode} {
  repair_antennas $diode -jumper_only -spare_given
}

# Count the routing violations of the layout as it stands, routing nothing
proc check_routing {report} {
  detailed_route -check_only -output_drc $report -verbose 1
}
