lassign [core_box] core_lx core_ly core_ux core_uy

# partitions in one row, channel 0 at the west, plain channels between them
set partitions {}
foreach inst [find_insts $::env(PARTITION_PATTERN)] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  regexp {([0-9]+)} [$inst getName] -> index
  lappend partitions [list $index $inst]
}
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "[llength $partitions] partitions found, $::env(PARTITION_COUNT) expected"
}
set partition_boxes {}
set y [expr {ceil(($core_ly + $::env(SOUTH_STRIP_HEIGHT)) / 0.048) * 0.048}]

# one step on the 0.048 um grid for every partition, rounded down, so that no channel is wider than planned
set first [expr {floor(($core_lx + $::env(WEST_COLUMN_WIDTH) + $channel) / 0.048) * 0.048}]
set step [expr {floor(($partition_width + $channel) / 0.048) * 0.048}]
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [expr {$first + $index * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  lappend partition_boxes [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}

# the plain channels between partitions take no cells in global placement
set block [ord::get_db_block]
set previous [expr {$core_lx + $::env(WEST_COLUMN_WIDTH)}]
foreach box $partition_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($previous * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  set previous $x2
}
