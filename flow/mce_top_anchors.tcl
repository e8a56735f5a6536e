# Each channel's idle registers, register bus station and reset stage are pulled into the strip
# beside its own partition, north or south by their names, and held there while the placement is
# refined around them. Left free, the placer puts some of them between the strips or in the west
# column, and a path from one strip to the other then crosses a partition twice in a cycle.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value [core_box] { expr {round($value * $dbu)} }] core_lx core_ly core_ux core_uy
set half_channel [expr {round($::env(PARTITION_CHANNEL) / 2 * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

set partitions {}
foreach inst [find_insts $::env(PARTITION_PATTERN)] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  regexp {([0-9]+)} [$inst getName] -> index
  dict set partitions $index [$inst getBBox]
}
set count [dict size $partitions]

# Register bus stations run east past the even channels and back west past the odd ones, so
# station s serves channel 2s or 2(N - 1 - s) + 1.
proc station_channel {station count} {
  if {2 * $station < $count} {
    return [expr {2 * $station}]
  }
  return [expr {2 * ($count - 1 - $station) + 1}]
}

# strip and channel of each anchored cell
set anchored {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place ""
  foreach side {north south} patterns [list $::env(NORTH_ANCHOR_CELLS) $::env(SOUTH_ANCHOR_CELLS)] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [regexp $::env(CHANNEL_INDEX_REGEXP) $name -> index]} {
        set place [list $side $index]
        break
      }
    }
    if {$place ne ""} break
  }
  if {$place eq ""} {
    foreach entry $::env(CHANNEL_BIT_ANCHOR_CELLS) {
      lassign [split $entry =] pattern width
      if {[string match $pattern $name] && [regexp {\[([0-9]+)\\?\][^\[]*$} $name -> bit]} {
        set place [list south [expr {$bit / $width}]]
        break
      }
    }
  }
  if {$place eq ""} {
    foreach pattern $::env(WEST_ANCHOR_CELLS) {
      if {[string match $pattern $name]} {
        set place [list west ""]
        break
      }
    }
  }
  if {$place eq ""} {
    foreach pattern $::env(STATION_ANCHOR_CELLS) {
      if {[string match $pattern $name] && [regexp $::env(CHANNEL_INDEX_REGEXP) $name -> index]} {
        set place [list south [station_channel $index $count]]
        break
      }
    }
  }
  if {$place ne ""} {
    lappend anchored [list $inst {*}$place]
  }
}

# each cell moves the least way into its strip, between the partition's channel centres, or into
# the west column
set west_ux [expr {$core_lx + round($::env(WEST_COLUMN_WIDTH) * $dbu)}]
set moved 0
foreach entry $anchored {
  lassign $entry inst side index
  set master [$inst getMaster]
  if {$side eq "west"} {
    lassign [$inst getLocation] x y
    set new_x [expr {min($x, $west_ux - [$master getWidth])}]
    set new_y [expr {min(max($y, $core_ly), $core_uy - [$master getHeight])}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
    $inst setPlacementStatus FIRM
    continue
  }
  set box [dict get $partitions $index]
  set x1 [expr {max([$box xMin] - $half_channel, $core_lx)}]
  set x2 [expr {min([$box xMax] + $half_channel, $core_ux) - [$master getWidth]}]
  if {$side eq "north"} {
    set y1 [expr {[$box yMax] + $halo_y}]
    set y2 [expr {$core_uy - [$master getHeight]}]
  } else {
    set y1 $core_ly
    set y2 [expr {[$box yMin] - $halo_y - [$master getHeight]}]
  }
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $x1), $x2)}]
  set new_y [expr {min(max($y, $y1), $y2)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
  $inst setPlacementStatus FIRM
}
puts "anchors: [llength $anchored] cells held in their strips and the west column, $moved of them moved there"

# the rest settles around them; netlist changes wait for the repair stage
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach entry $anchored {
  [lindex $entry 0] setPlacementStatus PLACED
}
