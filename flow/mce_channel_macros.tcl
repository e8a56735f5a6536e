lassign [core_box] core_lx core_ly core_ux core_uy

# stacked macros stand apart, because a pin at a macro's bottom corner lies closer to the
# obstruction of an abutting macro than M4's wide-metal spacing allows
set gap $::env(MACRO_STACK_GAP)

# metadata ways and tag array at the north-west, pins facing east
set y $core_uy
foreach pattern $::env(MACROS_NORTH_WEST) {
  set inst [find_insts $pattern]
  if {[llength $inst] != 1} {
    error "macro $pattern: [llength $inst] instances"
  }
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list $core_lx [expr {floor($y / 0.048) * 0.048}]] -orientation MY
  set y [expr {$y - $gap}]
}

# staging buffers at the south-east, pins facing west
set y $core_ly
foreach pattern $::env(MACROS_SOUTH_EAST) {
  set inst [find_insts $pattern]
  if {[llength $inst] != 1} {
    error "macro $pattern: [llength $inst] instances"
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $width}] [expr {ceil($y / 0.048) * 0.048}]] -orientation R0
  set y [expr {$y + $height + $gap}]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

# The request queue crowds the pins of the north-west column, and its wires overflowed M3 at the
# mouth of the column. A placement blockage keeps logic off the first sites of the rows beside the
# column, so the wires from the pins fan out before they meet cells.
set edge_width [expr {round($::env(MACRO_EDGE_WIDTH) * $dbu)}]
set edge_halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set column_ux ""
foreach pattern $::env(MACROS_NORTH_WEST) {
  set box [[find_insts $pattern] getBBox]
  if {$column_ux eq ""} {
    lassign [list [$box xMax] [$box yMin] [$box yMax]] column_ux column_ly column_uy
  }
  set column_ux [expr {max($column_ux, [$box xMax])}]
  set column_ly [expr {min($column_ly, [$box yMin])}]
  set column_uy [expr {max($column_uy, [$box yMax])}]
}

# the end caps at the row starts stay outside it
set edge_lx [expr {$column_ux + $edge_halo + round(0.3 * $dbu)}]
odb::dbBlockage_create [ord::get_db_block] $edge_lx [expr {$column_ly - $edge_halo}] [expr {$edge_lx + $edge_width}] [expr {$column_uy + $edge_halo}]
puts "macros: placement blockage [format %.2f [expr {$edge_lx / double($dbu)}]] to [format %.2f [expr {($edge_lx + $edge_width) / double($dbu)}]] um beside the north-west column"
