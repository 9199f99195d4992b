set mode $::env(SDC_MODE)
set corner [expr {[info exists ::env(SDC_CORNER)] ? $::env(SDC_CORNER) : "SS"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set top lanyard_ntb
set netlist $handoff/$top.v
set spef $handoff/$top.spef
set sdc $handoff/${top}_$mode.sdc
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

# Shows the first lines of a report.
proc first_lines {text count} {
    set lines [lmap line [split [string trim $text] \n] { string trim $line }]
    set shown [join [lrange $lines 0 [expr {$count - 1}]] {; }]
    if {[llength $lines] > $count} {
        append shown "; and [expr {[llength $lines] - $count}] lines more"
    }
    return $shown
}

# INPUTS
set missing [lmap file [list $netlist $spef $sdc] { if {[file isfile $file]} continue; set file }]
if {[llength $missing] > 0} {
    report_result 0 sdc_inputs "missing [join $missing {, }]"
    exit 1
}

# LIBRARIES AND VIEWS
# The handed-off netlist and parasitics, with one corner's libraries, as a chip's timing reads them.
source flow/settings.tcl
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# READING
# Every message that reading prints is a fault here: an object that is not found, a pattern that
# matches nothing, or a command that fails.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
report_result [expr {!$status}] sdc_read [expr {$status ? "read_sdc $sdc stopped: $message" : "$sdc read"}]
report_result [expr {[string trim $messages] eq ""}] sdc_objects \
    [expr {[string trim $messages] eq "" ? "no message while reading" : [first_lines $messages 5]}]
if {$status} {
    puts "handed-off constraints $mode at $corner: $failures failed"
    exit 1
}

# CONSTRAINED
# Every register has a clock, and no loop or generated clock is left open. Ports without a delay are
# not counted: the constraints bound the resets, the memory test status and, in shift, the
# functional pins by set_max_delay alone.
set clocks [all_clocks]
report_result [expr {[llength $clocks] > 0}] sdc_clocks "clocks [lmap clock $clocks { get_name $clock }]"
with_output_to_variable setup { check_setup -verbose -loops -generated_clocks }

# A register clock pin held constant, by a tie cell (the unused spare flops) or a logic constant,
# has no clock and needs none, so it is counted apart. An unconnected clock pin is not constant and
# fails, and a spare flop that a metal-only change clocks is timed like any other register.
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set constant_pins {}
set unclocked_pins {}
set listed 0
foreach line [split $unclocked \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        incr listed $count
        continue
    }
    if {![string match " *" $line]} {
        lappend unclocked_pins "unread line: [string trim $line]"
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant_pins $name
    } else {
        lappend unclocked_pins $name
    }
}
if {$listed != [llength $constant_pins] + [llength $unclocked_pins]} {
    lappend unclocked_pins "check_setup counts $listed unclocked pins"
}
if {[llength $unclocked_pins] > 0} {
    set open_text "register clock pins neither clocked nor constant: [llength $unclocked_pins]"
    set setup "$open_text, [lrange $unclocked_pins 0 4]\n$setup"
}
set setup_text [expr {[string trim $setup] eq "" ? "check_setup finds nothing" : [first_lines $setup 8]}]
if {[llength $constant_pins] > 0} {
    append setup_text "; constant register clock pins left out: [llength $constant_pins], [lrange $constant_pins 0 2]"
}
report_result [expr {[string trim $setup] eq ""}] sdc_setup $setup_text

# Every endpoint has a setup bound. check_setup also lists the endpoints that a set_max_delay from
# a port bounds without a clocked start, so only those without any finite slack count.
with_output_to_variable listed { check_setup -verbose -unconstrained_endpoints }
set open {}
foreach line [lrange [split [string trim $listed] \n] 1 end] {
    set name [string trim $line]
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $object] != 1} {
        lappend open "$name (not found)"
        continue
    }
    set bounded [lmap edge {rise fall} {
        set slack [get_property $object slack_max_$edge]
        if {$slack in {INF -INF} || abs($slack) > 1e20} continue
        set slack
    }]
    if {[llength $bounded] == 0} {
        lappend open $name
    }
}
report_result [expr {[llength $open] == 0}] sdc_endpoints \
    "[llength $open] endpoints without a setup bound[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"

puts "handed-off constraints $mode at $corner: $failures failed"
exit [expr {$failures > 0}]
