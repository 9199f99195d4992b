set corner $::env(MODEL_CORNER)
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set sdc [expr {[info exists ::env(MODEL_SDC)] ? $::env(MODEL_SDC) : "constraints/func.sdc"}]
set work [expr {[info exists ::env(MODEL_WORK_DIR)] ? $::env(MODEL_WORK_DIR) : "$handoff/check/model_$corner"}]
set side [expr {[info exists ::env(MODEL_SIDE)] ? $::env(MODEL_SIDE) : ""}]
set top lanyard_ntb
set netlist $handoff/$top.v
set spef $handoff/$top.spef
set model $handoff/${top}_$corner.lib

# Writes the figures that both sessions share: the reference arrival that the port budgets count
# from, and every port's worst slacks. The file stays open for the session's own figures.
proc write_table {file clocks} {
    set out [open $file w]

    # REFERENCE ARRIVALS
    # The constraints count each port budget from the clock arrival at one register. Without a
    # reference pin, as in a design whose registers are all inside a model, they count from the
    # clock edge at its source.
    foreach clock $clocks {
        set pins {}
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            lappend pins $::clock_arrival::chosen($key)
        }
        if {[llength $pins] > 1} {
            puts $out "error\treference\t$clock has [llength $pins] reference pins"
        } elseif {[llength $pins] == 1} {
            set pin [lindex $pins 0]
            puts $out [join [list reference $clock [get_full_name $pin] \
                                 [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
        } else {
            puts $out [join [list reference $clock - 0.0 0.0] \t]
        }
    }

    # PORTS
    # A port that no net joins, or that case analysis holds, has no arc. A port whose paths are all
    # bounded by set_max_delay -ignore_clock_latency is marked, since a model can't carry that bound:
    # its arcs hold the clock latency inside the block.
    set sources [lmap pin [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $pin }]
    set ports [[sta::top_instance] pin_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [get_full_name $port]
        set direction [sta::pin_direction $port]
        if {$name in $sources} {
            set kind clock
        } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0 || [sta::pin_sim_logic_value $port] in {0 1}} {
            set kind none
        } else {
            set through [expr {$direction eq "input" ? "-from" : "-to"}]
            set ends [find_timing_paths $through [get_ports $name] -path_delay max -group_path_count 1]
            set bounded [lmap end $ends { if {![$end is_path_delay]} continue; set end }]
            set kind [expr {[llength $ends] > 0 && [llength $bounded] == [llength $ends] ? "bounded" : "clocked"}]
        }
        set ::port_kinds($name) $kind
        set line [list port $name $direction $kind]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend line [expr {$kind eq "none" ? "INF" : [get_property $port $property]}]
        }
        puts $out [join $line \t]
    }
    $ports finish
    return $out
}

# READS THE FIGURES OF A SESSION
proc read_table {file} {
    set table [dict create]
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            reference { dict set table reference [lindex $fields 1] [lrange $fields 2 end] }
            port { dict set table port [lindex $fields 1] [lrange $fields 2 end] }
            clock {
                set key [lrange $fields 1 2]
                set sinks [expr {[dict exists $table clock {*}$key] ? [dict get $table clock {*}$key] : {}}]
                lappend sinks [lrange $fields 3 end]
                dict set table clock {*}$key $sinks
            }
            annotation { dict set table annotation [lrange $fields 1 end] }
            error { dict lappend table error [lindex $fields 2] }
            default { dict lappend table error "unread line: $line" }
        }
    }
    close $in
    return $table
}

proc read_libraries {corner} {
    source flow/settings.tcl
    foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
        read_liberty $lib
    }
    return $macro_masters
}

switch $side {
    flat {
        # FLAT BLOCK
        # The final netlist with its parasitics and the block's own constraints, as sign-off times it.
        set macro_masters [read_libraries $corner]
        read_verilog $netlist
        link_design $top
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $sdc
        set clocks [lmap clock [all_clocks] { get_name $clock }]
        set out [write_table $work/flat.tsv $clocks]

        # The driver of every net must carry the layout's parasitics, or the block is timed on
        # other wires than the model. A driver whose net has no load, such as an unused output of an
        # adder cell, has no wire to annotate.
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
            set bare {}
            foreach line [split $annotation \n] {
                set name [string map {\\ {}} [string trim $line]]
                if {![string match " *" $line]} {
                    continue
                }
                set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
                if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                    continue
                }
                lappend bare $name
            }
            puts $out [join [list annotation [llength $bare] [llength [get_nets *]] [lrange $bare 0 4]] \t]
        } else {
            puts $out "error\tannotation\tno count in the parasitics report"
        }

        # CLOCK ARRIVALS
        # Each register and macro clock pin counts for the one clock that reaches it. Arrivals are
        # taken from the clock edge at the source, with the driving cell of the constraints.
        set sinks [dict create]
        foreach clock $clocks {
            foreach pin [all_registers -clock $clock -clock_pins] {
                set reaching [get_property $pin clocks]
                if {[llength $reaching] != 1 || [get_name [lindex $reaching 0]] ne $clock} {
                    continue
                }
                set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "register"}]
                dict set sinks $pin [list $clock $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            }
        }

        # PORT REGISTERS
        # The registers that take every input port's data, and those that launch each output
        # port's worst path, by the edge of their ports. Clock, reset and other bounded ports are
        # left out.
        foreach group {host fab reg} {
            set registers {}
            set clocked [lmap name [array names ::port_kinds ${group}_*] { if {$::port_kinds($name) ne "clocked"} continue; set name }]
            set inputs [get_ports -quiet -filter "direction == input" $clocked]
            set outputs [get_ports -quiet -filter "direction == output" $clocked]
            foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                lappend registers [get_cells -of_objects [get_property $end endpoint]]
            }
            foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                lappend registers [get_cells -of_objects [get_property $end startpoint]]
            }
            foreach register [lsort -unique $registers] {
                set pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
                if {[llength $pin] != 1} {
                    continue
                }
                set clock [get_name [lindex [get_property $pin clocks] 0]]
                puts $out [join [list clock $clock port_$group [get_full_name $pin] \
                                     [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
            }
        }

        # NOMINAL CLOCK ARRIVALS
        # A model gives its insertion delays without derates, so the tree is timed once more without
        # them for the comparison.
        unset_timing_derate
        dict for {pin figures} $sinks {
            puts $out [join [list clock {*}[lrange $figures 0 1] [get_full_name $pin] {*}[lrange $figures 2 3] \
                                 [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
        }
        close $out
        exit 0
    }
    model {
        # MODEL IN A WRAPPER
        # The model stands alone in a wrapper with the block's ports, under the same constraints.
        read_libraries $corner
        read_liberty $model
        set in [open $netlist]
        set head {}
        while {[gets $in line] >= 0 && ![regexp {^\s*(wire|assign|endmodule)\M} $line]} {
            append head $line\n
        }
        close $in
        if {![regexp "module $top \\((\[^)\]*)\\);" $head -> names]} {
            puts "error: no module $top in $netlist"
            exit 1
        }
        set ports [lmap name [split $names ,] { string trim $name }]
        set wrapper [open $work/${top}_wrapper.v w]
        puts $wrapper "module ${top}_wrapper ([join $ports {, }]);"
        foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $head] {
            puts $wrapper " $direction $range $name;"
        }
        puts $wrapper " $top u_block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
        puts $wrapper endmodule
        close $wrapper
        read_verilog $work/${top}_wrapper.v
        link_design ${top}_wrapper
        set ::clock_tree_built 1
        read_sdc $sdc
        set clocks [lmap clock [all_clocks] { get_name $clock }]
        set out [write_table $work/model.tsv $clocks]

        # CLOCK LATENCY
        # The model's earliest and latest insertion delay from each clock port, behind the driving
        # cell of the constraints, without derates, as the model gives it.
        unset_timing_derate
        foreach clock $clocks {
            with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 4]
            set lines [split $text \n]
            set lines [lrange $lines [lsearch -exact $lines "rise -> rise"] end]
            set line [lindex $lines [lsearch -regexp $lines {^\s*\S+\s+\S+\s+latency\s*$}]]
            if {[scan $line "%f %f latency" early late] == 2} {
                puts $out [join [list clock $clock model u_block/$clock $early $late] \t]
            } else {
                puts $out "error\tclock\tno insertion delay of $clock in the model"
            }
        }
        close $out
        exit 0
    }
}

# SESSIONS
# The flat block and the model are timed in sessions of their own, side by side.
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

set missing [lmap file [list $netlist $spef $model $sdc] { if {[file isfile $file]} continue; set file }]
if {[llength $missing] > 0} {
    report_result 0 model_inputs "missing [join $missing {, }]"
    exit 1
}
file mkdir $work
file delete -force $work/flat.tsv $work/model.tsv
set threads [expr {[info exists ::env(MODEL_THREADS)] ? $::env(MODEL_THREADS) : 4}]
set program [info nameofexecutable]
set runs {}
foreach {name count} [list flat $threads model 1] {
    set ::env(MODEL_SIDE) $name
    set ::env(MODEL_WORK_DIR) $work
    dict set runs $name [open "|[list $program -no_init -no_splash -threads $count -exit [info script] >& $work/$name.log]" w]
}
foreach name {flat model} {
    set status [catch {close [dict get $runs $name]} message]
    report_result [expr {!$status && [file isfile $work/$name.tsv]}] model_session_$name \
        [expr {$status ? "failed, see $work/$name.log" : "timed in $work/$name.log"}]
}
if {$failures > 0} {
    exit 1
}
set flat [read_table $work/flat.tsv]
set block [read_table $work/model.tsv]
foreach {name table} [list flat $flat model $block] {
    if {[dict exists $table error]} {
        report_result 0 model_table_$name [join [dict get $table error] {; }]
    }
}
if {$failures > 0} {
    exit 1
}

# PARASITICS
lassign [dict get $flat annotation] bare nets names
report_result [expr {$bare == 0}] model_parasitics \
    "$bare of $nets nets of the flat block without parasitics[expr {$bare ? ": $names" : ""}]"

# PORT GROUPS
# Register port pins are timed against reg_clk, the others against clk. Ports whose paths are all
# bounded without clock latency are listed, not compared.
proc port_group {name direction} {
    set side [expr {$direction eq "input" ? "in" : "out"}]
    switch -glob -- $name {
        host_* { return "host $side" }
        fab_* { return "fabric $side" }
        reg_* { return "register $side" }
        scan_* - mbist_* { return "test $side" }
    }
    return "other $side"
}

# REFERENCE SHIFT
# Each session counts the port budgets from its own reference arrival: the flat block from a
# register near the mean arrival, the wrapper from the model's clock pin or the clock source. The
# model's slacks are moved by the difference, late for setup and early for hold, so that both face
# the same outside arrival.
set shifts [dict create]
dict for {clock figures} [dict get $flat reference] {
    if {![dict exists $block reference $clock]} {
        report_result 0 model_reference "no clock $clock in the wrapper"
        continue
    }
    lassign $figures flat_pin flat_late flat_early
    lassign [dict get $block reference $clock] model_pin model_late model_early
    dict set shifts $clock [list [expr {$flat_late - $model_late}] [expr {$flat_early - $model_early}]]
    puts [format "reference %s: flat %s at %.1f / %.1f ps, model %s at %.1f / %.1f ps (late / early)" \
              $clock $flat_pin $flat_late $flat_early $model_pin $model_late $model_early]
}

# ARCS
# A difference is the model's slack less the flat block's, so a positive one is optimistic.
# An optimistic model hides a miss at the chip's level, so its tolerance is the tighter one. A
# pessimistic arc costs margin only: one arc of a port stands for all its endpoints and both edges.
set optimistic_tolerance [expr {[info exists ::env(MODEL_TOLERANCE)] ? $::env(MODEL_TOLERANCE) : 6.0}]
set pessimistic_tolerance [expr {2.5 * $optimistic_tolerance}]
set differences [dict create]
set absent {}
set bounded {}
set compared 0
dict for {port figures} [dict get $flat port] {
    set flat_figures [lassign $figures direction kind]
    if {![dict exists $block port $port]} {
        lappend absent "$port (no model pin)"
        continue
    }
    set model_figures [lrange [dict get $block port $port] 2 end]
    set group [port_group $port $direction]
    if {$kind eq "clock"} {
        continue
    }
    if {$kind eq "bounded"} {
        lappend bounded "$port [join [lmap value $flat_figures { format %.0f $value }] /] flat, [join [lmap value $model_figures { format %.0f $value }] /] model"
        continue
    }
    set clock [expr {[string match "register *" $group] ? "reg_clk" : "clk"}]
    lassign [dict get $shifts $clock] late early
    set sign [expr {$direction eq "input" ? -1 : 1}]
    foreach check {setup setup hold hold} edge {rise fall rise fall} flat_slack $flat_figures model_slack $model_figures {
        set flat_open [expr {abs($flat_slack) > 1e20 || $flat_slack eq "INF" || $flat_slack eq "-INF"}]
        set model_open [expr {abs($model_slack) > 1e20 || $model_slack eq "INF" || $model_slack eq "-INF"}]
        if {$flat_open && $model_open} {
            continue
        }
        if {$flat_open != $model_open} {
            lappend absent "$port $check $edge ([expr {$flat_open ? "flat" : "model"}] has none)"
            continue
        }
        set shift [expr {$check eq "setup" ? $sign * $late : -$sign * $early}]
        dict lappend differences "$group\t$check" [list [expr {$model_slack + $shift - $flat_slack}] "$port $edge"]
        incr compared
    }
}
report_result [expr {[llength $absent] == 0 && $compared > 0}] model_arcs \
    "$compared port arcs compared, [llength $absent] only on one side[expr {[llength $absent] ? ": [lrange $absent 0 9]" : ""}]"
foreach line $bounded {
    puts "note: not compared, bounded without clock latency: $line"
}

# DIFFERENCES BY GROUP
set worst [dict create optimistic_setup {-1e9 -} optimistic_hold {-1e9 -} pessimistic_setup {1e9 -} pessimistic_hold {1e9 -}]
set rows {}
foreach key [lsort [dict keys $differences]] {
    lassign [split $key \t] group check
    set sorted [lsort -real -index 0 [dict get $differences $key]]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
    lappend rows [list $group $check [llength $sorted] [lindex $low 0] [lindex $low 1] $median [lindex $high 0] [lindex $high 1]]
    if {[lindex $high 0] > [lindex [dict get $worst optimistic_$check] 0]} {
        dict set worst optimistic_$check $high
    }
    if {[lindex $low 0] < [lindex [dict get $worst pessimistic_$check] 0]} {
        dict set worst pessimistic_$check $low
    }
}

# CLOCK LATENCY
# The model's earliest and latest insertion delay against the flat block's earliest and latest clock
# pin, macros included, both without derates.
set latency_rows {}
set latency_worst {0 -}
dict for {clock kinds} [dict get $flat clock] {
    set early {}
    set late {}
    foreach kind {register macro} {
        if {[dict exists $kinds $kind]} {
            lappend early {*}[lmap sink [dict get $kinds $kind] { lindex $sink 3 }]
            lappend late {*}[lmap sink [dict get $kinds $kind] { lindex $sink 4 }]
        }
    }
    if {![dict exists $block clock $clock model] || [llength $early] == 0} {
        report_result 0 model_latency "no insertion delay of $clock in the model or no clock pin of it in the block"
        continue
    }
    lassign [lindex [dict get $block clock $clock model] 0] pin model_early model_late
    foreach name {earliest latest} model_value [list $model_early $model_late] \
            flat_value [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] {
        set difference [expr {$model_value - $flat_value}]
        lappend latency_rows [list $clock $name $model_value $flat_value $difference]
        if {abs($difference) > abs([lindex $latency_worst 0])} {
            set latency_worst [list $difference "$clock $name"]
        }
    }
}

# RESULTS
puts [format "%-16s %-6s %6s %10s %10s %10s  %s / %s" group check arcs lowest median highest "lowest at" "highest at"]
foreach row $rows {
    lassign $row group check count low low_at median high high_at
    puts [format "%-16s %-6s %6d %10.1f %10.1f %10.1f  %s / %s" $group $check $count $low $median $high $low_at $high_at]
}
foreach row $latency_rows {
    puts [format "latency %-8s %-8s model %7.1f ps, flat %7.1f ps, difference %6.1f ps" {*}$row]
}
foreach check {setup hold} {
    lassign [dict get $worst optimistic_$check] optimistic optimistic_at
    lassign [dict get $worst pessimistic_$check] pessimistic pessimistic_at
    report_result [expr {$optimistic <= $optimistic_tolerance && $pessimistic >= -$pessimistic_tolerance}] model_$check \
        [format "most optimistic %+.1f ps at %s (at most %.1f), most pessimistic %+.1f ps at %s (at least %.1f)" \
             $optimistic $optimistic_at $optimistic_tolerance $pessimistic $pessimistic_at -$pessimistic_tolerance]
}
lassign $latency_worst difference at
report_result [expr {[llength $latency_rows] > 0 && abs($difference) <= $optimistic_tolerance}] model_latency \
    [format "largest difference %+.1f ps at %s (at most %.1f either way)" $difference $at $optimistic_tolerance]

# CLOCK FIGURES
# For the integration notes: clock arrival from the clock edge at each port, behind the driving cell
# and with the derates of the constraints, each pin's mean taken midway between early and late.
set arrival_rows {}
dict for {clock kinds} [dict get $flat clock] {
    dict for {kind sinks} $kinds {
        set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
        set late [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
        set middle [lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2} }]
        set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
        lappend arrival_rows $clock $kind [llength $sinks] $early $late $mean
        puts [format "arrival %-8s %-14s %6d pins: earliest %.1f ps, latest %.1f ps, mean %.1f ps, midway from %.1f to %.1f ps" \
                  $clock $kind [llength $sinks] $early $late $mean [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
    }
}

# NOTE TABLES
# The same figures as reStructuredText, for the run record.
set note [open $work/tables.rst w]
puts $note ".. Generated by scripts/check_model.tcl from [file tail $model] against the flat block under $sdc."
puts $note ""
puts $note ".. list-table:: Model slack less flat slack at $corner (ps), positive where the model is optimistic"
puts $note "   :header-rows: 1"
puts $note ""
foreach heading {ports check arcs "most pessimistic" median "most optimistic"} {
    puts $note "   [expr {$heading eq "ports" ? "*" : " "}] - $heading"
}
foreach row $rows {
    lassign $row group check count low low_at median high high_at
    puts $note "   * - $group"
    foreach value [list $check $count [format %+.1f $low] [format %+.1f $median] [format %+.1f $high]] {
        puts $note "     - $value"
    }
}
puts $note ""
puts $note ".. list-table:: Insertion delay at $corner without derates, behind the driving cell (ps)"
puts $note "   :header-rows: 1"
puts $note ""
foreach heading {clock pin model flat difference} {
    puts $note "   [expr {$heading eq "clock" ? "*" : " "}] - $heading"
}
foreach row $latency_rows {
    lassign $row clock name model_value flat_value difference
    puts $note "   * - ``$clock``"
    foreach value [list $name [format %.1f $model_value] [format %.1f $flat_value] [format %+.1f $difference]] {
        puts $note "     - $value"
    }
}
puts $note ""
puts $note ".. list-table:: Clock arrival at $corner with derates, behind the driving cell (ps)"
puts $note "   :header-rows: 1"
puts $note ""
foreach heading {clock pins count earliest latest mean} {
    puts $note "   [expr {$heading eq "clock" ? "*" : " "}] - $heading"
}
foreach {clock kind count early late mean} $arrival_rows {
    puts $note "   * - ``$clock``"
    foreach value [list [string map {_ " "} $kind] $count [format %.1f $early] [format %.1f $late] [format %.1f $mean]] {
        puts $note "     - $value"
    }
}
close $note

puts "model check $corner: $failures failed"
exit [expr {$failures > 0}]
