# A repair may take a port's buffer off. Every signal port whose net meets anything but one buffer
# gets one again, since sign-off wants a buffer at every port that switches.
proc restore_port_buffers {cell} {
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
    incr restored
  }
  puts "ports: $restored port nets buffered again"
}
