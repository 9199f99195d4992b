source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

read_timing_libraries
read_db $build/5_place.odb
read_timing_constraints
define_timing_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The macros get a tree of their own, built after the flops' tree, so their clock pins leave clk
# until then. A regfile port is clocked through its own clock gate, which joins the macros' tree
# in its place.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# FLOP TREE
# clk enters at the centre of the south edge and runs to the middle of its flops, near the die
# centre, where the tree starts. Branches behind clock gates are balanced against the rest.
# Left to pick its cells, the tree builder took them from the SLVT and LVT libraries on release
# 1.1's layout and from the RVT library on release 1.2's, whose tree came out two levels deeper and
# about 100 ps later, so both trees take their cells from the library that the settings name.
set_cts_config -library $clock_tree_library
clock_tree_synthesis
set clock_port_net [[$block findBTerm clk] getNet]
set flop_root [lindex [$clock_port_net getITerms] 0]

# REGISTER PORT FLOPS
# The register port's flops take reg_clk through the test clock mux, and clk only in scan mode.
proc scan_flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    } elseif {[regexp {^(CK)?(BUF|INV)|^(ICG|AO22)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_flops_behind [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

set register_port [dict create]
foreach flop [scan_flops_behind [[$block findBTerm reg_clk] getNet]] {
  dict set register_port $flop 1
}

# SCAN ORDER
# The chains were stitched at placement, before the tree. Each chain now takes its flops leaf by
# leaf of the tree, in the order in which it first reached each leaf, so that most links join
# flops under one leaf buffer, whose clocks differ little, and need no hold cells. A chain still
# ends on no first stage of a synchronizer.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

set leaf_changes_before 0
set leaf_changes_after 0
set old_links {}
set chain_report [open $build/reports/scan_order.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set head [$first getNet]
  set flops {}
  for {set input $first} {$input ne {}} {set input [next_scan_input [[[$input getInst] findITerm QN] getNet]]} {
    lappend flops [$input getInst]
  }

  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  # The register port's flops go first, so that no chain ends on one: scan_out is timed against
  # clk, and a register port flop there would make a crossing in the functional modes.
  set register_flops {}
  set core_flops {}
  foreach flop [concat {*}[dict values $leaves]] {
    if {[dict exists $register_port $flop]} {
      lappend register_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  set order [concat $register_flops $core_flops]
  if {[regexp {_sync\.first\M} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # The buffers between the last flop and scan_out follow the new last flop. Only buffers that
  # serve scan_out alone may move: repair can share a buffer between the scan output and the
  # flop's functional loads, which must stay on the old flop.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {[[$net getFirstOutput] getInst] ne [lindex $flops end]} {
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$sinks > 1} {
      break
    }
    set tail [[[$net getFirstOutput] getInst] findITerm A]
    set net [$tail getNet]
  }

  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    lappend old_links [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  foreach list [list $flops $order] counter {leaf_changes_before leaf_changes_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list $index-1] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  puts $chain_report "chain $chain: [llength $order] flops on [dict size $leaves] leaves"
}
close $chain_report
puts "scan order: links between leaves $leaf_changes_before before, $leaf_changes_after after"

# Buffers that drove a link of the old order and now drive nothing go.
foreach net [lsort -unique $old_links] {
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# SCAN LINKS BETWEEN THE TREES
# In scan mode the register port's flops take clk through the test clock mux, so a chain link
# between one of them and a core flop crosses from one tree to the other. Each of these links gets
# a delay cell that covers the skew between the two trees before hold repair sees the link in the
# shift scenes. The tester drives scan_in at the core's mean arrival, so a chain that starts at a
# register port flop counts as such a link too, with two delay cells, since the hold check there
# bears the derate of the register tree behind the mux.
set crossing_links 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous {}
  for {set input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]} {$input ne {}} {set input [next_scan_input [[$flop findITerm QN] getNet]]} {
    set flop [$input getInst]
    set crossing [dict exists $register_port $flop]
    if {$previous ne {}} {
      set crossing [expr {$crossing != [dict exists $register_port $previous]}]
    }
    if {$crossing} {
      for {set cells [expr {$previous eq {} ? 2 : 1}]} {$cells > 0} {incr cells -1} {
        set cell [insert_buffer -buffer_cell $scan_link_delay_cell -load_pins [get_pins [$flop getName]/SI] -buffer_name scan_link -net_name scan_link]
        set_dont_touch $cell
      }
      incr crossing_links
    }
    set previous $flop
  }
}
puts "scan links between the register port's flops and the core flops: $crossing_links, each with a delay cell"

# MACRO TREE
# The macros' tree starts beside the flops' tree at the clock port, so that it can reach the clock
# pins at the far ends of the macro columns, up to 84 um from the nearest row, ahead of the flops.
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_root]
lassign [[$flop_root getInst] getLocation] x y
$macro_root setLocation $x $y
$macro_root setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $clock_port_net
[$macro_root findITerm Y] connect $macro_net
foreach iterm $macro_clock_pins {
  $iterm connect $macro_net
}
clock_tree_synthesis -clk_nets macro_clock
estimate_parasitics -placement

# MACRO LEAD
# Each macro's lead is the mean early arrival at FF of the flops that drive its inputs, less the
# late arrival at its clock pin, as the hold check at FF takes them. The settings say whether the
# mean or the least of the macros' leads is set (macro_lead_measure). It is judged on global routes,
# since the long clock wires to the macros go to upper layers that the estimate from placement
# does not foresee. Delay cells go ahead of the flops' tree, or of the macros' tree, until that
# lead is the set one. At the root they are common to every pair of flops, so only paths to and
# from the macros and the ports see them.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set macros [macro_launches]
set delay_cells 0
while {1} {
  global_route
  estimate_parasitics -global_routing
  set leads [macro_leads $macros fast]
  set lead [mean $leads]
  set least [tcl::mathfunc::min {*}$leads]
  puts [format "macro clock lead at FF: %.1f ps on average, %.1f ps the least" $lead $least]
  set judged [expr {$macro_lead_measure eq "least" ? $least : $lead}]
  if {abs($judged - $macro_clock_lead) <= $macro_clock_tolerance || $delay_cells >= $clock_delay_most} {
    break
  }
  if {$judged < $macro_clock_lead} {
    set delayed $flop_root
  } else {
    set delayed [$macro_root findITerm A]
  }
  set load [get_pins [[$delayed getInst] getName]/[[$delayed getMTerm] getName]]
  insert_buffer -buffer_cell $clock_delay_cell -load_pins $load -buffer_name clock_delay -net_name clock_delay
  incr delay_cells
}
puts "clock delay cells: $delay_cells"

# TEST CLOCK MUX
# In scan mode the register port's flops take clk through the test clock mux and the tree behind
# it. The mux's clk input is moved to the buffer of the flops' tree that brings those flops to the
# mean arrival of the other flops at FF, so that the chains shift between the two trees without
# hold misses.
proc tree_taps {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?BUF} $master]} {
      set output_inverted $inverted
    } elseif {[regexp {^(CK)?INV} $master]} {
      set output_inverted [expr {!$inverted}]
    } else {
      continue
    }
    if {!$output_inverted} {
      lappend found $inst
    }
    lappend found {*}[tree_taps [[$inst findITerm Y] getNet] $output_inverted]
  }
  return $found
}

set taps [dict create]
foreach tap [tree_taps [$flop_root getNet] 0] {
  dict set taps $tap [get_property [get_pins [$tap getName]/Y] arrival_min_rise]
}

set net [[$block findBTerm reg_clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set mux [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(CK)?(BUF|INV)} [[$mux getMaster] getName]]} {
    break
  }
  set net [[$mux findITerm Y] getNet]
}
set mux_input {}
foreach iterm [$mux getITerms] {
  set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
  if {$driver ne "NULL" && [dict exists $taps [$driver getInst]]} {
    set mux_input $iterm
  }
}
if {$mux_input eq {}} {
  error "the test clock mux [$mux getName] takes clk from no buffer of the tree"
}
set mux_output [get_pins [$mux getName]/[[[$mux getFirstOutput] getMTerm] getName]]
set register_flops [get_fanout -from $mux_output -endpoints_only -flat]
set core_mean [mean [lmap pin [flop_clock_pins] { get_property $pin arrival_min_rise }]]
lassign [$mux getLocation] mux_x mux_y

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
for {set round 0} {$round < 4} {incr round} {
  set tap [[[$mux_input getNet] getFirstOutput] getInst]
  set register_mean [mean [lmap pin $register_flops { clock_arrival $pin [timing_scene shift fast] early }]]
  set offset [expr {$register_mean - $core_mean}]
  puts [format "test clock mux: register port flops %.1f ps from the mean at FF, on %s" $offset [$tap getName]]
  if {abs($offset) <= $macro_clock_tolerance} {
    break
  }
  set wanted [expr {[dict get $taps $tap] - $offset}]
  set best {}
  dict for {candidate arrival} $taps {
    lassign [$candidate getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
    set miss [expr {abs($arrival - $wanted)}]
    if {$distance <= $tap_reach && ($best eq {} || $miss < [lindex $best 0])} {
      set best [list $miss $candidate]
    }
  }
  if {$best eq {} || [lindex $best 1] eq $tap} {
    break
  }
  $mux_input disconnect
  $mux_input connect [[[lindex $best 1] findITerm Y] getNet]
  global_route
  estimate_parasitics -global_routing
}

# TIMING REPAIR
# The constraints are read again now that the tree stands, so that the port delays count from
# the mean arrival at the flops. The hold buffers are freed only now: freed before the trees, they
# let the tree builder drive a leaf with a delay cell.
if {[llength $hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
set ::clock_tree_built 1
read_timing_constraints
global_connect
estimate_parasitics -placement
repair_timing -setup
set before [logic_cells]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[logic_cells] - $before}]
puts "hold repair: $hold_cells cells added"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set figures [clock_figures]
dict set figures macro_lead_route_estimate_fast [format %.1f $lead]
dict set figures macro_lead_route_estimate_least_fast [format %.1f $least]
dict set figures clock_delay_cells $delay_cells
dict set figures hold_cells $hold_cells
write_summary 5_cts [dict merge $figures [spare_figures]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
memory_clock_report $build/reports/memory_clock_cts.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/cts_hold_paths.txt
report_design_area

write_db $build/5_cts.odb
write_def $build/5_cts.def
