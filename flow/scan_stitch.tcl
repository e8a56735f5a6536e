source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set lockup [$db findMaster $::env(LOCKUP_LATCH_CELL)]
set chains $::env(SCAN_CHAINS)
set first_chain 0
if {$::env(SCAN_FIRST_CHAIN) ne ""} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# the cell that sets a net's value, looking through buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# buffers, inverters and tie cells whose outputs drive nothing
proc remove_dangling {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# a latch that holds the previous flop's data for half a cycle, clocked like that flop
proc add_lockup {block master name flop} {
  set latch [odb::dbInst_create $block $master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [output_net $block $flop]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# flops by clock domain, so that a chain changes branch as seldom as possible; the domains are
# read before any edit, since each edit would have the timer trace the clocks again
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [join [lsort [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]] +]
  dict lappend domains $domain [list {*}[$inst getLocation] $inst]
  dict set domain_of $inst $domain
}
set count 0
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flops in domain $domain"
  incr count [llength $flops]
}
if {$count < $chains} {
  error "scan: $count flops for $chains chains"
}

# within a domain, vertical strips from west to east, each up its west half and down its east
# half, so that chain ends come back to the south edge; the smaller domains go first, so that
# the chain that takes them in changes domain near the west edge and not across the die
set ordered {}
set sizes [lmap domain [dict keys $domains] { list [llength [dict get $domains $domain]] $domain }]
foreach entry [lsort -integer -index 0 $sizes] {
  set flops [dict get $domains [lindex $entry 1]]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set members [lrange $flops [expr {$strip * $total / $chains}] [expr {($strip + 1) * $total / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    lappend ordered {*}[lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    lappend ordered {*}[lsort -integer -decreasing -index 1 [lrange $members $half end]]
  }
}
set ordered [lmap entry $ordered { lindex $entry 2 }]

# chains from west to east (then south to north) take their ports in that order
set ports {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  lassign [[port_bterm $block "$::env(SCAN_IN_PORT)\[$chain\]"] getFirstPinLocation] placed x y
  lappend ports [list $x $y $chain]
}
set ports [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ports]] { lindex $entry 2 }]

# A synchronizer's first stage may feed nothing but its second stage, and a lockup latch's input
# is a load in every mode, so a first stage that would stand before one trades places with the
# nearest flop ahead of it in its domain's run. The project's synchronizers name it stage[0].
proc first_stage {inst} {
  regexp {_sync\.stage\[0\]} [string map {\\ {}} [$inst getName]]
}

proc keep_first_stages_off_lockups {members domain_of} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    set domain [dict get $domain_of $inst]
    if {![first_stage $inst]} continue
    if {$index < $last && [dict get $domain_of [lindex $members [expr {$index + 1}]]] eq $domain} continue
    set other [expr {$index - 1}]
    while {$other >= 0 && [dict get $domain_of [lindex $members $other]] eq $domain && [first_stage [lindex $members $other]]} {
      incr other -1
    }
    if {$other < 0 || [dict get $domain_of [lindex $members $other]] ne $domain} {
      error "scan: no flop of its domain to take the place of [$inst getName] ahead of a lockup latch"
    }
    set swap [lindex $members $other]
    set members [lreplace $members $other $other $inst]
    set members [lreplace $members $index $index $swap]
    puts "scan: [$inst getName] moved off the lockup latch behind it"
  }
  return $members
}

set crossings 0
set chain_list {}
foreach chain $ports position [lsort -integer [lmap chain $ports { expr {$chain - $first_chain} }]] {
  set members [lrange $ordered [expr {$position * $count / $chains}] [expr {($position + 1) * $count / $chains - 1}]]
  set members [keep_first_stages_off_lockups $members $domain_of]

  # a segment that the design already drives into the chain output goes first
  set output [port_bterm $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set out_net [$output getNet]
  set head [[port_bterm $block "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
  set source [source_cell $out_net]
  if {$source ne "" && ![string match TIE* [[$source getMaster] getName]]} {
    # that segment's last flop may sit on another branch: a lockup latch joins the two
    set head [add_lockup $block $lockup "scan_lockup_${chain}_0" $source]
    incr crossings
    # the segment's net keeps the port's name otherwise, which a written netlist then drives twice
    $out_net rename "scan_segment_$chain"
    puts "scan: chain $chain continues the segment of [$source getName]"
    set order [list "segment([$source getName])" "scan_lockup_${chain}_0"]
  } else {
    set order {}
    $output disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $out_net

  [[lindex $members 0] findITerm SI] connect $head
  lappend order [[lindex $members 0] getName]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set from [lindex $members [expr {$index - 1}]]
    set to [lindex $members $index]
    set net [output_net $block $from]
    if {[dict get $domain_of $from] ne [dict get $domain_of $to]} {
      set net [add_lockup $block $lockup "scan_lockup_${chain}_$index" $from]
      incr crossings
      lappend order "scan_lockup_${chain}_$index"
    }
    [$to findITerm SI] connect $net
    lappend order [$to getName]
  }

  # a lockup latch ends every chain, so the next level's first flop can take any branch
  set tail [lindex $members end]
  set net [add_lockup $block $lockup "scan_lockup_$chain" $tail]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "Q"} {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  odb::dbNet_destroy $net
  puts "scan: chain $chain has [llength $members] flops"
  lappend order "scan_lockup_$chain"
  lappend chain_list [list $chain [llength $members] $order]
}

# the chains in shift order, from scan_in to scan_out, for the tester
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain, flops stitched here, then every cell from scan_in to scan_out; segment() is logic the design already drives into the chain"
foreach entry [lsort -integer -index 0 $chain_list] {
  lassign $entry chain flops order
  puts $list_file "chain $chain $flops $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\]"
  foreach cell $order {
    puts $list_file "  $cell"
  }
}
close $list_file
puts "scan: $crossings lockup latches between clock domains"

remove_dangling $block
connect_supplies

save_stage 3_2_scan_stitch
