# Usage: LAYOUT_DEF=final.def LAYOUT_SPEF=final.spef HOLD_MODE=func|bist|shift openroad -exit -no_init scripts/check_hold_margin.tcl

# The hold margin that the block keeps for integration, from the plan's timing budget, in ps.
set least_hold_ps 10.0

# LIBRARIES
# Fast corner only, in ps as the constraints are. The cell libraries come before the macros' views.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_FF_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# LAYOUT
# One mode a session, as the sign-off times them.
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
read_sdc constraints/$mode.sdc
read_spef $::env(LAYOUT_SPEF)

# HOLD
set paths [find_timing_paths -path_delay min -group_path_count 1]
set failed 0
if {[llength $paths] == 0} {
    puts "FAIL hold_paths: no hold check timed in $mode"
    incr failed
} else {
    lassign [lindex [lsort -real -index 0 [lmap path $paths {
        list [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }]] 0] slack endpoint
    if {$slack < $least_hold_ps} {
        puts [format "FAIL hold_margin: %s hold %.1f ps at FF, under %.0f ps, at %s" $mode $slack $least_hold_ps $endpoint]
        report_checks -path_delay min -format full_clock_expanded -digits 1
        incr failed
    } else {
        puts [format "PASS hold_margin: %s hold %.1f ps at FF, at least %.0f ps, at %s" $mode $slack $least_hold_ps $endpoint]
    }
}
puts "hold margin check: $failed failed"
exit [expr {$failed > 0}]
