set out_dir $::env(HOLD_DELAY_OUT)
file mkdir $out_dir
set cells $::env(HOLD_DELAY_CELLS)
set wire_layers $::env(HOLD_DELAY_LAYERS)
set wire_lengths $::env(HOLD_DELAY_LENGTHS)
set register DFFHQNx1_ASAP7_75t_R
set wire_drivers $::env(HOLD_DELAY_DRIVERS)

proc fail {message} {
  puts "FAIL hold_delay: $message"
  exit 1
}

# libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# every candidate needs a view at each corner; a name that the kit lacks is an error, not an empty row
foreach cell [concat $cells $register $wire_drivers] {
  set views [llength [get_lib_cells -quiet */$cell]]
  if {$views != 2} {
    fail "$cell has $views views in the slow and fast libraries, not 2"
  }
}

# wire resistance and capacitance per um, and via resistance, as the platform gives them to the flow
set layer_rc {}
set via_resistance {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list $resistance $capacitance]
  } elseif {[regexp {set_layer_rc -via V([0-9]+) -resistance (\S+)} $line -> level resistance]} {
    dict set via_resistance $level $resistance
  }
}
close $rc_file

# one chain a candidate: launch register, element, capture register
set chains {}
foreach cell $cells {
  lappend chains [list cell $cell $cell {} 0]
}
foreach layer $wire_layers {
  if {![dict exists $layer_rc $layer]} {
    fail "no wire resistance and capacitance for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
foreach driver $wire_drivers {
  lappend chains [list reference $driver $driver {} 0]
  foreach layer $wire_layers {
    foreach length $wire_lengths {
      lappend chains [list wire "$layer $length um" $driver $layer $length]
    }
  }
}

set verilog [open $out_dir/hold_delay.v w]
puts $verilog "module hold_delay (clk, d);"
puts $verilog "  input clk, d;"
set index 0
foreach chain $chains {
  lassign $chain kind name element_cell
  puts $verilog "  wire launch_q$index, element_y$index;"
  puts $verilog "  $register launch$index (.CLK(clk), .D(d), .QN(launch_q$index));"
  puts $verilog "  $element_cell element$index (.A(launch_q$index), .Y(element_y$index));"
  puts $verilog "  $register capture$index (.CLK(clk), .D(element_y$index), .QN());"
  incr index
}
puts $verilog "endmodule"
close $verilog

# Wire chains get a ladder of 20 segments with a via stack from M1 at each end. The ladder is written
# here because nothing is placed or routed.
set segments 20
set spef [open $out_dir/hold_delay.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"hold_delay\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"hold_delay_ratio.tcl\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
set index 0
foreach chain $chains {
  lassign $chain kind name element_cell layer length
  if {$kind eq "wire"} {
    lassign [dict get $layer_rc $layer] resistance capacitance
    set stack 0.0
    for {set level 1} {$level < [string range $layer 1 end]} {incr level} {
      set stack [expr {$stack + [dict get $via_resistance $level]}]
    }
    set net element_y$index
    set segment_r [expr {$resistance * $length / $segments}]
    set segment_c [expr {$capacitance * $length / $segments}]
    puts $spef "*D_NET $net [format %.6f [expr {$capacitance * $length}]]"
    puts $spef "*CONN\n*I element$index:Y O *D $element_cell\n*I capture$index:D I *D $register"
    puts $spef "*CAP"
    for {set node 0} {$node <= $segments} {incr node} {
      set share [expr {($node == 0 || $node == $segments) ? 0.5 : 1.0}]
      puts $spef "[expr {$node + 1}] $net:[expr {$node + 1}] [format %.6f [expr {$share * $segment_c}]]"
    }
    puts $spef "*RES"
    set resistor 1
    puts $spef "$resistor element$index:Y $net:1 [format %.6f $stack]"
    for {set node 1} {$node <= $segments} {incr node} {
      incr resistor
      puts $spef "$resistor $net:$node $net:[expr {$node + 1}] [format %.6f $segment_r]"
    }
    incr resistor
    puts $spef "$resistor $net:[expr {$segments + 1}] capture$index:D [format %.6f $stack]"
    puts $spef "*END\n"
  }
  incr index
}
close $spef

read_verilog $out_dir/hold_delay.v
link_design hold_delay
read_spef $out_dir/hold_delay.spef

# sign-off's derates
create_clock -name clk -period 1000 [get_ports clk]
set_clock_transition 30 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The launch net carries 1.4 fF besides the element's input, which gives the register an output slew
# of about 45 ps at the slow corner and 20 ps at the fast one.
set_load 1.4 [get_nets launch_q*]

# arrival at the capture pin less arrival at the element's input, for one corner and edge, with the
# slews at both pins
proc element_delay {index corner path_delay edge} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay $path_delay -${edge}_through [get_pins element$index/A] -fields {slew input_pins} -digits 3
  set text [sta::redirect_string_end]
  set arrival {}
  set slew {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) [v^] (\S+) \(} $line -> pin_slew time pin]
        && ($pin eq "element$index/A" || $pin eq "capture$index/D")} {
      dict set arrival $pin $time
      dict set slew $pin $pin_slew
    }
  }
  if {[dict size $arrival] != 2} {
    fail "no $path_delay path through element$index/A at the $corner corner"
  }
  set delay [expr {[dict get $arrival capture$index/D] - [dict get $arrival element$index/A]}]
  if {$delay <= 0} {
    fail "element$index has a delay of $delay ps at the $corner corner"
  }
  return [list $delay [dict get $slew element$index/A] [dict get $slew capture$index/D]]
}

# the capture register's setup time at the slow corner and hold time at the fast one, for one data edge
proc check_time {index corner path_delay edge} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay $path_delay -${edge}_to [get_pins capture$index/D] -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library (setup|hold) time} $text -> time check]} {
    fail "no $path_delay check at capture$index/D at the $corner corner"
  }
  return [expr {$check eq "setup" ? -$time : $time}]
}

set measured {}
set index 0
foreach chain $chains {
  foreach edge {rise fall} {
    dict set measured $index hold_time_$edge [check_time $index fast min $edge]
    dict set measured $index setup_time_$edge [check_time $index slow max $edge]
  }
  foreach corner {fast slow} path_delay {min max} {
    foreach edge {rise fall} {
      lassign [element_delay $index $corner $path_delay $edge] delay input_slew load_slew
      dict set measured $index $corner $edge $delay
      dict set measured $index $corner input_slew_$edge $input_slew
      dict set measured $index $corner load_slew_$edge $load_slew
    }
  }
  incr index
}

# Hold is bought with the faster edge at the fast corner, and setup pays for the slower edge at the
# slow one. A wire's delay is its chain's less that of its driver alone, edge by edge.
proc edge_delays {measured index reference} {
  set delays {}
  foreach corner {fast slow} {
    foreach edge {rise fall} {
      set delay [dict get $measured $index $corner $edge]
      if {$reference ne ""} {
        set delay [expr {$delay - [dict get $measured $reference $corner $edge]}]
      }
      lappend delays $delay
    }
  }
  return $delays
}

proc worst_slew {measured index corner pin} {
  return [expr {max([dict get $measured $index $corner ${pin}_rise], [dict get $measured $index $corner ${pin}_fall])}]
}

# The capture register's setup and hold times follow the slew at its D pin. The effective figures
# count their change, edge by edge, against a D pin that a wire driver drives alone: the wire's own
# driver for the wire, the first one for a cell or a wire with its driver.
proc effective {row_name measured index base prefix} {
  upvar $row_name row
  foreach edge {rise fall} {
    set setup_change [expr {[dict get $measured $index setup_time_$edge] - [dict get $measured $base setup_time_$edge]}]
    set hold_change [expr {[dict get $measured $index hold_time_$edge] - [dict get $measured $base hold_time_$edge]}]
    lappend fast [expr {[dict get $row ${prefix}fast_$edge] - $hold_change}]
    lappend slow [expr {[dict get $row ${prefix}slow_$edge] + $setup_change}]
  }
  set fast [tcl::mathfunc::min {*}$fast]
  set slow [tcl::mathfunc::max {*}$slow]
  if {$fast <= 0} {
    fail "[dict get $row element] gains no hold slack at the fast corner"
  }
  dict set row ${prefix}effective_fast $fast
  dict set row ${prefix}effective_slow $slow
  dict set row ${prefix}effective_ratio [expr {$slow / $fast}]
}

set base [lsearch -index 0 $chains reference]
set rows {}
set index 0
foreach chain $chains {
  lassign $chain kind name element_cell layer length
  if {$kind eq "reference"} {
    incr index
    continue
  }
  set reference {}
  if {$kind eq "wire"} {
    set reference [lsearch -exact $chains [list reference $element_cell $element_cell {} 0]]
  }
  lassign [edge_delays $measured $index $reference] fast_rise fast_fall slow_rise slow_fall
  set fast [expr {min($fast_rise, $fast_fall)}]
  set slow [expr {max($slow_rise, $slow_fall)}]
  if {$fast <= 0} {
    fail "$name adds no delay at the fast corner"
  }
  if {$kind eq "cell"} {
    set size [get_property [lindex [get_lib_cells */$element_cell] 0] area]
  } else {
    set size $length
  }
  set row [dict create kind $kind element $name driver [expr {$kind eq "wire" ? $element_cell : ""}] size $size \
    input_slew_fast [worst_slew $measured $index fast input_slew] input_slew_slow [worst_slew $measured $index slow input_slew] \
    load_slew_slow [worst_slew $measured $index slow load_slew] \
    fast $fast slow $slow ratio [expr {$slow / $fast}] fast_per_size [expr {$fast / $size}] \
    fast_rise $fast_rise fast_fall $fast_fall slow_rise $slow_rise slow_fall $slow_fall]
  effective row $measured $index [expr {$kind eq "wire" ? $reference : $base}] {}
  if {$kind eq "wire"} {
    lassign [edge_delays $measured $index {}] whole_fast_rise whole_fast_fall whole_slow_rise whole_slow_fall
    set whole_fast [expr {min($whole_fast_rise, $whole_fast_fall)}]
    set whole_slow [expr {max($whole_slow_rise, $whole_slow_fall)}]
    dict set row with_driver_fast $whole_fast
    dict set row with_driver_fast_rise $whole_fast_rise
    dict set row with_driver_fast_fall $whole_fast_fall
    dict set row with_driver_slow_rise $whole_slow_rise
    dict set row with_driver_slow_fall $whole_slow_fall
    dict set row with_driver_slow $whole_slow
    dict set row with_driver_ratio [expr {$whole_slow / $whole_fast}]
    effective row $measured $index $base with_driver_
  }
  lappend rows $row
  incr index
}

# table and file
set columns {kind element driver size input_slew_fast input_slew_slow load_slew_slow fast slow ratio fast_per_size
  effective_fast effective_slow effective_ratio fast_rise fast_fall slow_rise slow_fall
  with_driver_fast with_driver_slow with_driver_ratio with_driver_effective_fast with_driver_effective_slow with_driver_effective_ratio}
set csv [open $out_dir/hold_delay.csv w]
puts $csv [join $columns ,]
puts [format "%-36s %8s %7s %7s %7s %8s %8s %6s %8s %7s %7s %6s" element size slew_f slew_s load_s fast slow ratio fast/size \
  eff_f eff_s ratio]
foreach row $rows {
  set values {}
  foreach column $columns {
    set value [expr {[dict exists $row $column] ? [dict get $row $column] : ""}]
    if {[string is double -strict $value]} {
      set value [format [expr {$column eq "size" ? "%.5f" : "%.3f"}] $value]
    }
    lappend values $value
  }
  puts $csv [join $values ,]
  set label [expr {[dict get $row kind] eq "wire" ? "[dict get $row element] [dict get $row driver]" : [dict get $row element]}]
  set line [format "%-36s %8.4f %7.1f %7.1f %7.1f %8.2f %8.2f %6.3f %8.2f %7.2f %7.2f %6.3f" $label [dict get $row size] \
    [dict get $row input_slew_fast] [dict get $row input_slew_slow] [dict get $row load_slew_slow] \
    [dict get $row fast] [dict get $row slow] [dict get $row ratio] [dict get $row fast_per_size] \
    [dict get $row effective_fast] [dict get $row effective_slow] [dict get $row effective_ratio]]
  if {[dict get $row kind] eq "wire"} {
    append line [format "  with driver %.2f / %.2f, %.3f, effective %.2f / %.2f, %.3f" [dict get $row with_driver_fast] \
      [dict get $row with_driver_slow] [dict get $row with_driver_ratio] [dict get $row with_driver_effective_fast] \
      [dict get $row with_driver_effective_slow] [dict get $row with_driver_effective_ratio]]
  }
  puts $line
}
close $csv

set lowest [lindex [lsort -real -command {apply {{a b} {expr {[dict get $a ratio] < [dict get $b ratio] ? -1 : 1}}}} $rows] 0]
puts "lowest slow-to-fast ratio: [dict get $lowest element] [dict get $lowest driver] [format %.3f [dict get $lowest ratio]]"
puts "PASS hold_delay: [llength $rows] elements measured, table in $out_dir/hold_delay.csv"
