# cell, flop and threshold counts of a gate netlist: tclsh netlist_stats.tcl NETLIST MODULE
lassign $argv netlist module
set file [open $netlist]
set text [read $file]
close $file

set start [string first "module $module" $text]
if {$start < 0} {
  puts stderr "no module $module in $netlist"
  exit 1
}
set body [string range $text $start [string first "endmodule" $text $start]]

set cells 0
set flops 0
set latches 0
set gates 0
array set flavour {R 0 L 0 SL 0}
set macros {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(\s*$} $body] {
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag]} {
    incr flavour($tag)
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {^(DHL|DLL)} $master]} { incr latches }
    if {[regexp {^ICG} $master]} { incr gates }
  } else {
    dict incr macros $master
  }
}
if {$cells == 0} {
  puts stderr "no cells found in $module"
  exit 1
}
set standard [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
puts "cells $cells"
puts "standard_cells $standard"
puts "flops $flops"
puts "latches $latches"
puts "clock_gates $gates"
foreach tag {R L SL} {
  puts [format "vt_%s %d %.1f%%" $tag $flavour($tag) [expr {100.0 * $flavour($tag) / max($standard, 1)}]]
}
dict for {master count} $macros {
  puts "macro $master $count"
}
