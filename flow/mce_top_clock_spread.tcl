# registers below a clock net through buffers, inverters and gates, each with the gates passed
proc registers_and_gates {net {gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp $::env(REGISTER_MASTERS) [$master getName]]} {
      lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $gates]
      continue
    }
    # registers behind an inverter take the falling edge, which the means leave out
    if {[string match INV* [$master getName]]} continue
    set depth [expr {[string match ICG* [$master getName]] ? $gates + 1 : $gates}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_and_gates [$out getNet] $depth]
      }
    }
  }
  return $found
}

proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

# arrival spread of the registers under each tap, given as a dict of tap and its drivers, with the
# gated registers' mean against the free ones'
proc report_tap_spread {taps corners} {
  set block [ord::get_db_block]
  set widest 0.0
  set widest_tap ""
  dict for {tap drivers} $taps {
    set registers {}
    foreach name $drivers {
      lappend registers {*}[registers_and_gates [[[$block findInst $name] findITerm Y] getNet]]
    }
    if {![llength $registers]} continue
    set line [format "cts: spread %s, %d registers, %d gated:" $tap [llength $registers] [llength [lsearch -all -index 1 -not $registers 0]]]
    foreach corner $corners {
      set free {}
      set gated {}
      foreach entry $registers {
        lassign $entry pin gates
        set arrival [rising_arrival [get_pins $pin] $corner]
        if {$gates} {
          lappend gated $arrival
        } else {
          lappend free $arrival
        }
      }
      set all [concat $free $gated]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      if {$high - $low > $widest} {
        set widest [expr {$high - $low}]
        set widest_tap "$tap at $corner"
      }
      append line [format " %s %.1f to %.1f" $corner $low $high]
      if {[llength $free] && [llength $gated]} {
        set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
        append line [format " (gated %+.1f on free)" [expr {$gated_mean - $free_mean}]]
      }
    }
    puts $line
  }
  puts [format "cts: widest spread under one tap %.1f ps (%s)" $widest $widest_tap]
}

# registers on the paths of the ports named, against the mean arrival of the clock's registers
proc report_port_registers {clock patterns corners window} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set registers [file dirname [get_full_name $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    dict set registers [file dirname [get_full_name $pin]] 1
  }
  set clock_pins {}
  foreach register [dict keys $registers] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin ne ""} {
      lappend clock_pins $pin
    }
  }
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set worst 0.0
    set worst_pin ""
    set outside 0
    foreach pin $clock_pins {
      set offset [expr {[rising_arrival $pin $corner] - $mean}]
      if {abs($offset) > $window} {
        incr outside
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "cts: %d port registers at %s against the mean %.1f ps: worst %+.1f ps (%s), %d outside %.0f ps" \
      [llength $clock_pins] $corner $mean $worst $worst_pin $outside $window]
  }
}

# worst setup and hold slack of each scene
proc report_scenes {label scenes} {
  foreach scene $scenes {
    set line "$label: $scene"
    foreach {kind name} {max setup min hold} {
      with_output_to_variable text {report_checks -path_delay $kind -scene $scene -group_path_count 1 -digits 2}
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no $name path in scene $scene"
      }
      append line " $name $worst"
    }
    puts $line
  }
}
