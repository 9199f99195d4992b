source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

read_timing_libraries
read_db $build/6_eco.odb
set ::clock_tree_built 1
read_timing_constraints
define_timing_scenes
read_spef $build/6_eco.spef

set block [ord::get_db_block]

# FINAL VIEWS
# The netlist leaves out the cells without logic: taps and fillers.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# MACROS
# Every macro stands inside the core, on the manufacturing grid, upright or mirrored but never
# turned, fixed, and clear of the others.
set faults {}
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults [list macros $name "$name lies outside the core"]
  }
  if {$x % $grid || $y % $grid} {
    lappend faults [list macros $name "$name is off the manufacturing grid"]
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults [list macros $name "$name is turned [$inst getOrient]"]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [list macros $name "$name is not fixed ([$inst getPlacementStatus])"]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend faults [list macros $name "$name overlaps [$other getName]"]
    }
  }
}

# SUPPLIES
# Every supply pin is on the net of its kind, and both grids hang together.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$loose < 20} {
        lappend faults [list grid [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"]
      }
      incr loose
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults [list grid $net "$net: $message"]
  }
}

# ROUTING
foreach net [lrange [unrouted_nets] 0 19] {
  lappend faults [list routing opens "net $net has no wire"]
}

# FILL
# Decap cells and fillers by kind, with the share of the empty sites that the decap cells take.
set fill [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr fill [$master getName]
  }
}
set fill_report [open $build/reports/fill.txt w]
set decap_cells 0
set decap_area 0.0
set fill_area 0.0
foreach name [lsort [dict keys $fill]] {
  set master [[ord::get_db] findMaster $name]
  set count [dict get $fill $name]
  set area [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set fill_area [expr {$fill_area + $area}]
  if {[string match DECAP* $name]} {
    incr decap_cells $count
    set decap_area [expr {$decap_area + $area}]
  }
  puts $fill_report [format "%-24s %7d %10.1f um2" $name $count $area]
}
set decap_share [expr {$fill_area > 0 ? 100.0 * $decap_area / $fill_area : 0.0}]
puts $fill_report [format "decap cells %d, %.1f um2, %.1f%% of the %.1f um2 of filled sites" $decap_cells $decap_area $decap_share $fill_area]
close $fill_report

# SPARE CELLS
# Every spare cell and tie cell that placement put in is still there, kind by kind.
set record $build/reports/spares_placed.txt
set placed [dict create]
if {[file exists $record]} {
  set file [open $record]
  while {[gets $file line] >= 0} {
    lassign $line master count
    dict set placed $master $count
  }
  close $file
} else {
  lappend faults [list spares record "no record of the spare cells that placement put in ($record)"]
}
set counts [spare_counts]
foreach master [lsort -unique [concat [dict keys $placed] [dict keys $counts]]] {
  set before [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
  set now [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$now != $before} {
    lappend faults [list spares $master "$now spare cells $master, of $before put in at placement"]
  }
}

# SLACK
set figures [clock_figures]
dict set figures loose_supply_pins $loose
dict set figures decap_cells $decap_cells
dict set figures decap_area [format %.0f $decap_area]
dict set figures fill_area [format %.0f $fill_area]
write_summary final [dict merge $figures [spare_figures]]
foreach mode $timing_modes {
  foreach corner {slow fast} side {max min} word {setup hold} {
    set scene [timing_scene $mode $corner]
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    if {$slack < 0.0} {
      lappend faults [list slack $word/flow/$scene [format "%s slack %.1f ps in %s at %s" $word $slack $mode $corner]]
    }
  }
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/final_hold_paths.txt
memory_clock_report $build/reports/memory_clock_final.txt
report_checks -path_delay min -scenes [timing_scene shift fast] -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/final_shift_hold_paths.txt
report_design_area

stop_on_faults $faults
