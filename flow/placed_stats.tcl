# placed utilization (cells, taps and macros over the core) and threshold shares
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set flops 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF)} $name]} { incr flops }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} { incr flavour($tag) }
  }
}
puts [format "placed: core %.1f um2, cells %d (%.1f um2), flops %d, taps %.1f um2, macros %.1f um2" \
  $core_area $cells $cell_area $flops $tap_area $macro_area]
puts [format "placed: utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach tag {R L SL} {
  puts [format "placed: vt_%s %d %.1f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / max($cells, 1)}]]
}
