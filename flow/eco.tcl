source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

read_timing_libraries
read_db $build/6_route.odb
set ::clock_tree_built 1
read_timing_constraints
define_timing_scenes
source $platform/setRC.tcl
set_dont_use $dont_use
if {[llength $hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED TIMING
read_spef $build/6_route.spef

set setup [worst_scene_slack max]
set hold [worst_scene_slack min]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, worst of every mode" $setup $hold]

# REPAIR
# Setup and hold misses left after routing are repaired on the extracted wires. The fill makes
# way, the changed cells are legalized, the fill goes back ahead of routing, as in the route stage, and the changed nets are routed again around the rest.
set changed 0
set violations 0
if {$setup < 0.0 || $hold < $eco_hold_margin} {
  set before [logic_cells]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  set changed [expr {[logic_cells] - $before}]
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_placement
  set violations [router_violations $build/reports/eco_drc.rpt]
}
puts "eco: $changed cells more than before"

# REPORT
# The database and DEF are written ahead of the extraction, which drops the router's patches.
write_db $build/6_eco.odb
write_def $build/6_eco.def

set unrouted [unrouted_nets]
puts "eco: $violations router violations, [llength $unrouted] nets without wire"
set faults {}
if {$violations > 0} {
  lappend faults [list routing rules "$violations markers left by the router, in $build/reports/eco_drc.rpt"]
}
foreach net [lrange $unrouted 0 19] {
  lappend faults [list routing opens "net $net has no wire"]
}
stop_on_faults $faults

if {$changed != 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_eco.spef
  read_spef $build/6_eco.spef
} else {
  file copy -force $build/6_route.spef $build/6_eco.spef
}
set figures [clock_figures]
dict set figures eco_cells $changed
dict set figures router_violations $violations
dict set figures unrouted_nets [llength $unrouted]
write_summary 6_eco [dict merge $figures [spare_figures]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/eco_hold_paths.txt
