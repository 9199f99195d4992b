source flow/settings.tcl
source flow/report.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/4_pdn.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
if {[llength $hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The scan flops are cut into 16 vertical strips of equal count, west to east, one chain each. A
# chain runs up the west half of its strip and down the east half, so that both ends lie near its
# pins on the south edge. SDFH has only QN, so each link inverts. No chain ends on the first stage
# of a synchronizer.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y $inst]
  }
}
set scan_flops [lsort -integer -index 0 $scan_flops]
set flop_count [llength $scan_flops]

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# A net that nothing reads goes, with the cells that drive it and, in turn, what only they read.
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

set chain_report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $scan_flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set chain_flops [concat \
    [lsort -integer -index 1 [lrange $strip 0 $middle-1]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]
  set chain_flops [lmap flop $chain_flops { lindex $flop 2 }]
  if {[regexp {_sync\.first\M} [[lindex $chain_flops end] getName]]} {
    set chain_flops [concat [lrange $chain_flops 0 end-2] [lindex $chain_flops end] [lindex $chain_flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties scan_out to 0: the port leaves its tie, which goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unread $tied
  $scan_out connect $previous
  puts $chain_report "chain $chain: [llength $chain_flops] flops, scan_in\[$chain\] to scan_out\[$chain\], inverting at each link"
  foreach flop $chain_flops {
    puts $chain_report "  [$flop getName]"
  }
}
close $chain_report
puts "scan: $flop_count flops in $scan_chain_count chains"

# SPARE CELLS
# The spare cells go in after the chains are stitched, so that no chain takes a spare flop. The
# core is cut into squares of the spare pitch, and each square with logic gets a cluster at the
# centroid of its logic cells, which legalization then spreads over the nearest free sites. Each
# spare cell has a tie cell of its own on all its inputs, the flop's clock, scan input and enable
# too, which a metal change can cut. Outputs stay open. A flop's clock is tied, so the tree
# builder never takes it as a sink. Repair would resize or remove the unloaded cells, so the spare
# cells, the tie cells and their nets are kept as they are.
set spare_record [open $build/reports/spares_placed.txt w]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
  if {![dict exists $bins $key]} {
    dict set bins $key {0 0 0}
  }
  lassign [dict get $bins $key] count x_sum y_sum
  dict set bins $key [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
}

set cluster 0
set kept {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $bins]]] {
  lassign [dict get $bins $key] count x_sum y_sum
  if {$count < $spare_bin_least} {
    continue
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  set tie_index 0
  foreach {master_name number} $spare_cluster {
    set master [[ord::get_db] findMaster $master_name]
    set kind [spare_kind $master_name]
    for {set index 0} {$index < $number} {incr index} {
      set spare [odb::dbInst_create $block $master ${spare_prefix}c${cluster}_${kind}_$index]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_cell] ${spare_prefix}c${cluster}_tie_$tie_index]
      set net [odb::dbNet_create $block ${spare_prefix}c${cluster}_tied_$tie_index]
      [$tie findITerm L] connect $net
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $net
        }
      }
      foreach inst [list $spare $tie] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend kept [$inst getName]
      }
      lappend kept [$net getName]
      incr tie_index
    }
  }
  incr cluster
}
set_dont_touch $kept
puts "spare cells: $cluster clusters at a pitch of $spare_pitch um"
set counts [spare_counts]
foreach master [lsort [dict keys $counts]] {
  puts $spare_record "$master [dict get $counts $master]"
}
close $spare_record
dict for {name value} [spare_figures] {
  puts "5_place $name $value"
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A reset input's path is only bounded, so timing repair later took out the buffer that stood
# alone on reg_rst_n, and its port met the synchronizer's cells. Each reset port gets a buffer that
# repair must keep.
foreach name $reset_ports {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
}

# The register port's inputs are short paths from a long clock tree, where the timing models' hold
# arcs stray furthest from the block's own timing. Where the outline asks for it, their port
# buffers stay as inserted, so that no resizing makes them slower.
if {$keep_register_port_buffers} {
  foreach port [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set_dont_touch [get_cells -of_objects $pin]
    }
  }
}
repair_design

# MEMORY CLOCK GATES
# A memory's clock pin lies at its outer end, in a channel under placement blockage, 42 or 84 um
# from the nearest row. Its clock gate stands at the foot of its column, in line with the pin,
# where the memories' tree reaches it, and drives the pin with nothing between them. The column's
# foot is the inner edge of the macros of its half that the pin's line crosses, past the macro halo;
# legalization then takes the nearest free site.
if {$memory_gate_place} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo [ord::microns_to_dbu $macro_halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set moved 0
  foreach inst $macros {
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set pin [$clock getBBox]
    set x [$pin xCenter]
    set south [expr {[$pin yCenter] < $middle}]
    set foot [expr {$south ? [$core yMin] : [$core yMax]}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo || ([$box yCenter] < $middle) != $south} {
        continue
      }
      set foot [expr {$south ? max($foot, [$box yMax]) : min($foot, [$box yMin])}]
    }
    set master [$gate getMaster]
    set y [expr {$south ? $foot + $halo : $foot - $halo - [$master getHeight]}]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "memory clock gates: $moved at the feet of their columns"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 > $build/reports/place_violations.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
