source $::env(FLOW_DIR)/load.tcl
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE_PORT)"
}

# every flop becomes its scan twin: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavour]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins"
foreach line $kept {
  puts "scan: not swapped $line"
}

# inferred clock gates come with a tied test enable, so flops behind them would not shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  if {$net eq "NULL"} {
    set tied 1
  } else {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates take scan enable as test enable"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

save_stage 2_2_scan
