source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: 5_1_grt holds no gcell grid"
}

# window: the instances named, with a margin, inside the die
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(CONGESTION_INSTANCES) [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "congestion: no instance matches $::env(CONGESTION_INSTANCES)"
}
set margin [expr {round($::env(CONGESTION_MARGIN) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set window_lx [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
set window_ly [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
set window_ux [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
set window_uy [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]

# each gcell's usage over capacity, summed over the signal layers; a single layer reads full wherever
# a strap takes its tracks
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend layers $layer
  }
}
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set out [open $::env(CONGESTION_MAP) w]
puts $out "window,$window_lx,$window_ly,$window_ux,$window_uy"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
set full 0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set lx [lindex $grid_x $i]
  set ux [lindex $grid_x $i+1]
  if {$ux <= $window_lx || $lx >= $window_ux} continue
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set ly [lindex $grid_y $j]
    set uy [lindex $grid_y $j+1]
    if {$uy <= $window_ly || $ly >= $window_uy} continue
    set capacity 0.0
    set usage 0.0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
    set ratio [expr {$capacity > 0 ? $usage / $capacity : 0.0}]
    if {$ratio > 1.0} {
      incr full
    }
    puts $out "gcell,$lx,$ly,$ux,$uy,[format %.3f $ratio]"
  }
}
close $out
puts "congestion: window [lmap value [list $window_lx $window_ly $window_ux $window_uy] { expr {$value / double([$block getDbUnitsPerMicron])} }] um, $full gcells over capacity"
