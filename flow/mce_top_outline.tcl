# outline from the partition's own size
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
if {$partition eq "NULL"} {
  error "no master $::env(PARTITION_MASTER)"
}
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set count $::env(PARTITION_COUNT)
set channel $::env(PARTITION_CHANNEL)
set core_width [expr {$::env(WEST_COLUMN_WIDTH) + $channel + $count * $partition_width + ($count - 1) * $channel}]
set core_height [expr {$::env(SOUTH_STRIP_HEIGHT) + $partition_height + $::env(NORTH_STRIP_HEIGHT)}]
set die_width [expr {ceil($core_width / (2 * $site_width) - 1e-6) * 2 * $site_width + 2 * $margin_x}]
set die_height [expr {ceil($core_height / (8 * $row_height) - 1e-6) * 8 * $row_height + 2 * $margin_y}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]
