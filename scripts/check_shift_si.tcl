set failures 0

proc report_result {passed rule text} {
    global failures
    if {$passed} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

# INPUTS
# Hold is judged only with the routed clock tree and its parasitics, so the parasitics are required too.
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set missing {}
foreach variable {LAYOUT_DEF LAYOUT_SPEF} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        lappend missing $variable
    }
}
if {![file isfile $sdc]} {
    lappend missing $sdc
}
if {[llength $missing] > 0} {
    report_result 0 si_inputs "missing [join $missing {, }]"
    exit 1
}

# LIBRARIES
# Fast corner, in ps as the constraints are. The cell libraries come before the macros' views.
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
set_thread_count 4
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(LAYOUT_SPEF)

# SCAN FLOPS
# Unused spare flops are on no chain, with SI and the clock tied, so their clock pin, constant or
# on a tie cell's net, leaves them out. A spare flop that a metal-only change clocks is checked.
set scan_flops {}
set spare_flops 0
foreach cell [get_cells -quiet -filter "ref_name =~ SDFH* || ref_name =~ SDFL*"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set tied [expr {[sta::pin_sim_logic_value $clock_pin] in {0 1}}]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set tied 1
        }
    }
    if {$tied} {
        incr spare_flops
    } else {
        lappend scan_flops $cell
    }
}
puts "unused spare flops left out: $spare_flops"
set flop_count [llength $scan_flops]
if {$flop_count == 0} {
    report_result 0 si_hold_checked "no scan flops in $::env(LAYOUT_DEF)"
    exit 1
}
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]

# PARASITICS
# Parasitics of another layout are read with warnings alone, so the driver of every net that ends
# at a scan input must be annotated. The report escapes the brackets of bus bits.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
}
set scan_nets [get_nets -of_objects $scan_inputs]
set drivers [concat [get_pins -quiet -of_objects $scan_nets -filter "direction == output"] \
                 [get_ports -quiet -of_objects $scan_nets -filter "direction == input"]]
set bare {}
foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare [get_full_name $driver]
    }
}
set text "[expr {[llength $drivers] - [llength $bare]}] of [llength $drivers] drivers of scan input nets annotated"
if {[llength $bare] > 0} {
    append text ", without parasitics: [lrange $bare 0 4]"
}
report_result [expr {[llength $drivers] > 0 && [llength $bare] == 0}] si_parasitics $text

# HOLD AT EACH SCAN INPUT
# A scan input without a hold check has no finite hold slack. Its cause is named from the flop's
# clock, then from the scan input itself. A clock gate whose SE is held at 1 passes only the falling
# edge in the timer, so the rising-edge flops behind it neither launch nor capture.
set checked 0
set worst {}
set unchecked {}
set causes [dict create]
foreach pin $scan_inputs {
    set slack [get_property $pin slack_min]
    if {$slack < 1e29} {
        incr checked
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
        continue
    }
    set flop [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set active_edge [expr {[string match SDFL* [get_property $flop ref_name]] ? "fall" : "rise"}]
    if {[llength [get_property $clock_pin clocks]] == 0} {
        set cause unclocked
    } elseif {[get_property $clock_pin arrival_max_$active_edge] < -1e29} {
        set cause "no clock edge"
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set cause constant
    } elseif {[get_property $pin arrival_min_rise] > 1e29 && [get_property $pin arrival_min_fall] > 1e29} {
        set cause "no launch"
    } else {
        set cause "check disabled"
    }
    dict incr causes $cause
    lappend unchecked "[get_full_name $pin] ($cause)"
}

set text "$checked of $flop_count scan flops have a hold check at SI in shift at FF"
if {[llength $unchecked] > 0} {
    set counts {}
    dict for {cause count} $causes {
        lappend counts "$count $cause"
    }
    append text "; [llength $unchecked] without one ([join $counts {, }]): [lrange $unchecked 0 4]"
}
report_result [expr {$checked == $flop_count}] si_hold_checked $text

if {$worst eq {}} {
    report_result 0 si_hold_slack "no scan input has a hold check"
} else {
    lassign $worst slack pin
    report_result [expr {$slack >= 0}] si_hold_slack [format "worst SI hold slack %.1f ps at %s" $slack [get_full_name $pin]]
    if {$slack < 0} {
        report_checks -to $pin -path_delay min -format full -digits 1
    }
}

puts "shift scan input check: $failures failed"
exit [expr {$failures > 0}]
