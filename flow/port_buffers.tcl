# Buffers on the scan inputs

# Every port that switches needs a buffer of its own. The scan inputs are
# joined to their first flops after the port buffers were placed, so each
# that still reaches a flop directly gets one here. The repairs would remove a
# buffer with a short wire behind it, so it is held.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {![string match {scan_in*} $port] || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {__buf_} [$master getName]]} {
      continue
    }
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
  puts "port buffers: $port buffered"
}
