# slice and idle cells in the strips beside their own partition
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions {}
foreach inst [find_insts $::env(PARTITION_PATTERN)] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  regexp {([0-9]+)} [$inst getName] -> index
  dict set partitions $index [$inst getBBox]
}
set half [expr {round($::env(PARTITION_CHANNEL) / 2 * $dbu)}]

set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set side ""
  foreach strip {north south} patterns [list $::env(NORTH_STRIP_CELLS) $::env(SOUTH_STRIP_CELLS)] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [regexp $::env(CHANNEL_INDEX_REGEXP) $name -> index]} {
        set side $strip
        break
      }
    }
    if {$side ne ""} break
  }
  if {$side eq ""} continue
  set box [dict get $partitions $index]
  lassign [$inst getLocation] x y
  set inside [expr {$x >= [$box xMin] - $half && $x <= [$box xMax] + $half}]
  if {$side eq "north"} {
    set inside [expr {$inside && $y >= [$box yMax]}]
  } else {
    set inside [expr {$inside && $y < [$box yMin]}]
  }
  dict incr counts "$side [expr {$inside ? "beside" : "away"}]"
}
foreach key {"north beside" "north away" "south beside" "south away"} {
  puts "strips: [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] named cells $key"
}

# standard cell area against row area in each strip
set top [tcl::mathfunc::min {*}[lmap box [dict values $partitions] { $box yMin }]]
set bottom [tcl::mathfunc::max {*}[lmap box [dict values $partitions] { $box yMax }]]
set used {north 0.0 south 0.0}
set rows {north 0.0 south 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip [expr {[$box yMin] >= $bottom ? "north" : ([$box yMax] <= $top ? "south" : "")}]
  if {$strip eq ""} continue
  dict set rows $strip [expr {[dict get $rows $strip] + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set strip [expr {$y >= $bottom ? "north" : ($y < $top ? "south" : "")}]
  if {$strip eq ""} continue
  dict set used $strip [expr {[dict get $used $strip] + double([$master getWidth]) * [$master getHeight]}]
}
foreach strip {north south} {
  set area [expr {[dict get $rows $strip] / $dbu / $dbu}]
  puts [format "strips: %s strip %.1f um2 of cells in %.1f um2 of rows, %.1f%%" $strip \
    [expr {[dict get $used $strip] / $dbu / $dbu}] $area [expr {100.0 * [dict get $used $strip] / [dict get $rows $strip]}]]
}
