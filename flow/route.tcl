source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

read_timing_libraries
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_timing_constraints
define_timing_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use
if {[llength $hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The lower layers lose more of their capacity to pin access and the rails, so they are kept
# emptier, which shortens detailed routing. M8 and M9 belong to the chip's grid.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
write_summary 6_groute [dict create overflow 0 congested_edges [congested_edges $build/reports/route_congestion.rpt]]

# REPAIR ON GLOBAL ROUTES
# Cells that repair adds or moves are placed legally and their nets routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set before [logic_cells]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[logic_cells] - $before}]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
write_summary 6_groute_repaired [dict create overflow 0 congested_edges [congested_edges $build/reports/route_congestion.rpt] hold_cells $hold_cells]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/groute_paths.txt

# A placement that misses setup by this much on global routes is not worth routing in detail.
set setup [worst_scene_slack max]
if {$setup < $route_setup_floor} {
  puts [format "global route: setup %.1f ps at SS, below the floor of %.1f ps, so detailed routing is left out" $setup $route_setup_floor]
  exit 1
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing there, but it stays
# for a LEF that does.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

# FILL
# Decap cells carry metal of their own, which the router must see, so the fill goes in ahead of
# detailed routing, the widest cells first.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# REPORT
# The database and DEF are written ahead of the extraction, which drops the router's patches.
write_db $build/6_route.odb
write_def $build/6_route.def

set violations [router_violations $build/reports/route_drc.rpt]
set unrouted [unrouted_nets]
puts "routed: $violations router violations, [llength $unrouted] nets without wire"
set faults {}
if {$violations > 0} {
  lappend faults [list routing rules "$violations markers left by the router, in $build/reports/route_drc.rpt"]
}
foreach net [lrange $unrouted 0 19] {
  lappend faults [list routing opens "net $net has no wire"]
}
stop_on_faults $faults

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
set figures [clock_figures]
dict set figures router_violations $violations
dict set figures unrouted_nets [llength $unrouted]
dict set figures antenna_nets $antennas
write_summary 6_route [dict merge $figures [spare_figures]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/route_hold_paths.txt
memory_clock_report $build/reports/memory_clock_route.txt
