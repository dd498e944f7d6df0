# Hub input paths at one corner

# Read the views of this corner
foreach library $::env(WINDOW_LIBS) {
    read_liberty $library
}
read_verilog $::env(WINDOW_NETLIST)
link_design $::env(WINDOW_TOP)
read_spef $::env(WINDOW_SPEF)
report_parasitic_annotation

# Read the constraints as the layout resolved them
# They keep the buf_4 driving cell, so these paths are the ones that sign-off
# times, while the models cover every input slew up to their table's end.
read_sdc $::env(WINDOW_SDC)

# Write the worst path of each port and check, one JSON report a line after
# the port and the check
set ports [get_ports $::env(WINDOW_PORTS)]
set out [open $::env(WINDOW_OUT) w]
foreach port $ports {
    set name [get_full_name $port]
    foreach check {max min} {
        sta::redirect_string_begin
        report_checks -from $port -path_delay $check -format json
        set text [sta::redirect_string_end]
        puts $out "$name\t$check\t[string map {"\n" " " "\t" " "} $text]"
    }
}
close $out
puts "hub_windows: [llength $ports] ports written to $::env(WINDOW_OUT)"
