source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

read_timing_libraries
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_timing_constraints
define_timing_scenes
read_spef $::env(LAYOUT_SPEF)

# FILL PATHS INTO THE CACHE MEMORY WRAPPERS
# The fill's condition, from each direction's fill_stale flop, reaches the wrapper registers ahead
# of the cache memories, which the macro slack check does not time. Worst setup at SS in func
# through the flop's output, and over every wrapper register of the direction's cache.
foreach direction {h2f f2h} {
  set flop [get_cells "u_${direction}.u_ptt.fill_stale\$_SDFF_PP0_"]
  set through [lindex [find_timing_paths -through [get_pins -of_objects $flop -filter "direction == output"] \
    -path_delay max -scenes slow -group_path_count 1] 0]
  set wrappers [get_cells -quiet "u_${direction}.u_cache.g_way*.u_*.macro_*"]
  set wrapper_pins [get_pins -of_objects $wrappers -filter "name == D"]
  set worst [lindex [find_timing_paths -to $wrapper_pins -path_delay max -scenes slow -group_path_count 1] 0]
  puts [format "fill paths %s: through fill_stale %.1f ps to %s, wrapper registers (%d) worst %.1f ps at %s" $direction \
    [sta::time_sta_ui [$through slack]] [get_full_name [$through endpoint]] [llength $wrappers] \
    [sta::time_sta_ui [$worst slack]] [get_full_name [$worst endpoint]]]
}
