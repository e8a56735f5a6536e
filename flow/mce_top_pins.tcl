# fabric pins above their partition, controller pins below it, everything else on the west edge
set block [ord::get_db_block]
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
    dict incr widths $base
  }
}
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name eq $::env(CORE_CLOCK_PORT)} continue
  set side west
  if {[string match $::env(NORTH_PINS) $name]} {
    set side north
  } elseif {[string match $::env(SOUTH_PINS) $name]} {
    set side south
  }
  if {$side eq "west"} {
    lappend west $name
    continue
  }
  set channel 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set channel [expr {$bit / ([dict get $widths $base] / $::env(PARTITION_COUNT))}]
  }
  dict lappend $side $channel $name
}
foreach side {north south} edge {top bottom} {
  dict for {channel names} [set $side] {
    lassign [lindex $partition_boxes $channel] x1 y1 x2 y2
    set_io_pin_constraint -region $edge:[format %.3f $x1]-[format %.3f $x2] -pin_names $names
  }
}
set_io_pin_constraint -region left:* -pin_names $west

# core clock on the south edge at the centre of the channel east of its partition, where the tree's
# root stands
set channel_x [expr {([lindex $partition_boxes $::env(CORE_CLOCK_CHANNEL) 2] + [lindex $partition_boxes [expr {$::env(CORE_CLOCK_CHANNEL) + 1}] 0]) / 2.0}]
set clock_x [expr {0.012 + round(($channel_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name $::env(CORE_CLOCK_PORT) -layer $::env(IO_PLACER_V) -location [list $clock_x 0] -pin_size {0.024 0.096} -force_to_die_boundary
puts [format "pins: %s at x = %.3f um on the south edge" $::env(CORE_CLOCK_PORT) $clock_x]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
