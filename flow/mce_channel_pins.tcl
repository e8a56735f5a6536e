# scan pins in pairs spread along the south edge, so that each chain's strip lies under its own pins
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [expr {[$die dx] / double($dbu) / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set center [expr {($chain + 0.5) * $pitch}]
  foreach port [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] offset {-0.96 0.96} {
    set x [expr {0.012 + round(($center + $offset - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name "$port\[$chain\]" -layer $::env(IO_PLACER_V) -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
  }
}

# The clock tree runs one leg from the root gate at the clock pin up to the partition's centre, so
# the pin stands on the south edge below the centre, with the gate's enable beside it.
set centre [expr {[$die dx] / double($dbu) / 2.0}]
foreach port [list $::env(CLOCK_PORT) $::env(ROOT_GATE_ENABLE_PORT)] offset {0 -0.48} {
  set x [expr {0.012 + round(($centre + $offset - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
}

# fabric link on the north edge, everything else on the south edge
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "$::env(SCAN_IN_PORT)\\\[*" $name] || [string match "$::env(SCAN_OUT_PORT)\\\[*" $name]} continue
  if {$name in [list $::env(CLOCK_PORT) $::env(ROOT_GATE_ENABLE_PORT)]} continue
  if {[string match $::env(NORTH_PINS) $name]} {
    lappend north $name
  } elseif {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend south $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
