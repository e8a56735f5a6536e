# Further router calls, each with a wall-time budget for new starts (the router's own option). A
# violation that one call leaves can stay through every later start, so ahead of each call the wires of
# the nets in each violation and of every net on a cell within 3 um of it are taken out and routed anew.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set call 1} {$call <= 3} {incr call} {
  set channel [open $::env(REPORTS_DIR)/${::eco_stage}_drc.rpt]
  set report [read $channel]
  close $channel
  set nets {}
  foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
      dict set nets $name 1
    }
  }
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set left [expr {($x1 - 3) * $dbu}]
    set bottom [expr {($y1 - 3) * $dbu}]
    set right [expr {($x2 + 3) * $dbu}]
    set top [expr {($y2 + 3) * $dbu}]
    foreach inst [[ord::get_db_block] getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $left || [$cell xMin] > $right || [$cell yMax] < $bottom || [$cell yMin] > $top} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "retry $call: wires of $destroyed nets around the violations taken out"
  detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_stage}_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[detailed_route_num_drvs] == 0} break
}
