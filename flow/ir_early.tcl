source $::env(FLOW_DIR)/load.tcl
load_stage 2_floorplan

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# bumps on a checkerboard, VDD where the row and column numbers add up to an even number
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set sources [dict create VDD {} VSS {}]
for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict lappend sources $net [list [expr {($column + 0.5) * $pitch}] [expr {($row + 0.5) * $pitch}]]
  }
}
foreach net {VDD VSS} {
  set file [open $::env(REPORTS_DIR)/bumps_$net.csv w]
  foreach point [dict get $sources $net] {
    puts $file [format "%.3f,%.3f,%.3f,%.3f" {*}$point $::env(BUMP_SIZE) [expr {$net eq "VDD" ? $::env(IR_SUPPLY_V) : 0.0}]]
  }
  close $file
  puts "ir: $net [llength [dict get $sources $net]] bumps"
}

# power by area at the plan's density; the top's cells are not placed yet, so the strips' and the
# west column's share is spread over the partitions
set partitions {}
set partition_area 0.0
foreach inst [find_insts $::env(PARTITION_PATTERN)] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    lappend partitions [$inst getName]
    set partition_area [expr {$partition_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set total [expr {$::env(IR_POWER_DENSITY) * $width * $height * 1e-6 * $::env(IR_WORKLOAD_FACTOR)}]
set each [expr {$total / [llength $partitions]}]
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power $each
}
puts [format "ir: %.3f W/mm2 over %.1f x %.1f um at %.2f times the workload: %.1f mW, %.1f mW for each of %d partitions (%.0f%% of the area)" \
  $::env(IR_POWER_DENSITY) $width $height $::env(IR_WORKLOAD_FACTOR) [expr {$total * 1e3}] [expr {$each * 1e3}] [llength $partitions] \
  [expr {100.0 * $partition_area / ($width * $height)}]]

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/bumps_$net.csv -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
