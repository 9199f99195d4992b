set block [ord::get_db_block]

# Names as the netlist writes them, without the escapes of the database.
proc netlist_name {name} {
  string map {\\ {}} $name
}

# The SI pins, SE pins or scan_out ports that a net reaches through buffers and inverters, each
# with the number of inversions on the way, modulo 2.
proc scan_ends {net pin_name inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next_inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      lappend found [list pin $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] && [$inst getFirstOutput] ne "NULL"} {
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_ends $next $pin_name $next_inverted]
      }
    }
  }
  return $found
}

# A flop whose clock pin is on a tie cell's net: an unused spare flop.
proc tied_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# CHAINS
# Each chain runs from its scan_in port, through the SI pin of each flop, to its scan_out port.
# SDFH has only QN, so every flop passes its bit on inverted, and an inverter on a link inverts
# again. Unused spare flops are on no chain, with SI, SE and the clock tied, so their tied clock
# leaves them out. A spare flop that a metal-only change clocks must be on a chain.
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[tied_clock $inst]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] {}
  }
}
puts "unused spare flops left out: $spare_flops"

set chains {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set flops {}
  while 1 {
    set ends [scan_ends $net SI $inverted]
    if {[llength $ends] != 1} {
      puts "chain $chain: the link after [llength $flops] flops reaches [llength $ends] scan inputs or ports"
      exit 1
    }
    lassign [lindex $ends 0] kind end inverted
    if {$kind eq "port"} {
      if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain ends at $end"
        exit 1
      }
      break
    }
    set flop [$end getInst]
    if {[dict exists $chained [$flop getName]]} {
      puts "chain $chain reaches [$flop getName] a second time"
      exit 1
    }
    dict set chained [$flop getName] $chain
    lappend flops [list [netlist_name [$flop getName]] $inverted]
    set net [[$flop findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  lappend chains [list $chain $flops $inverted]
  puts "chain $chain: [llength $flops] flops"
}

set unchained {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  puts "[llength $unchained] scan flops are on no chain: [lrange $unchained 0 3]"
  exit 1
}

# SCAN ENABLE
# scan_en must reach the SE pin of every scan flop with one polarity, which gives its active value.
set enable_polarity [dict create]
set enabled_flops 0
foreach end [scan_ends [[$block findBTerm scan_en] getNet] SE 0] {
  lassign $end kind iterm inverted
  if {$kind eq "pin"} {
    dict set enable_polarity $inverted 1
    incr enabled_flops [dict exists $scan_flops [[$iterm getInst] getName]]
  }
}
if {[dict size $enable_polarity] != 1 || $enabled_flops != [dict size $scan_flops]} {
  puts "scan_en reaches $enabled_flops of [dict size $scan_flops] scan flops, with polarities [dict keys $enable_polarity]"
  exit 1
}
set enable_active [expr {1 - [lindex [dict keys $enable_polarity] 0]}]

# DESCRIPTION
# scan_mode is 1 in every scan test, as the shift constraints hold it: the register port's flops
# then take clk, and the reset synchronizers are bypassed. Each flop gets two inversions: from
# scan_in to the bit it holds, for loading, and from that bit to scan_out, for unloading.
set file [open $output w]
puts $file "design $top"
puts $file "chains $scan_chain_count"
puts $file "flops [dict size $scan_flops]"
puts $file "clock clk"
puts $file "scan_enable scan_en $enable_active"
puts $file "scan_mode scan_mode 1"
foreach entry $chains {
  lassign $entry chain flops inverted
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] $inverted"
  set position 0
  foreach flop $flops {
    lassign $flop name flop_inverted
    puts $file "flop $chain [incr position] $name $flop_inverted [expr {$flop_inverted ^ $inverted}]"
  }
}
close $file
