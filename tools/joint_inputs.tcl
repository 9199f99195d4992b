# JOINT INPUTS PROBE
# How laypnr's reading of gate inputs that carry one signal (set_joint_inputs) moves the block's
# timing, on the release's final layout with its extracted wires and the functional constraints,
# at one corner (JOINT_CORNER, SS or FF). It counts the gates with two or more inputs on one net,
# prints the hold delay calculation of the gate behind host_ats_tx_ready, and the worst hold from
# that port at each edge, with the inputs read as switching together (1, the default) and one by one
# (0, as the timing models are written), and the block's worst setup and hold in func under each
# reading. `make joint-inputs` runs it at both corners; its output is kept in joint_inputs.txt
# beside this file.
source flow/settings.tcl
set corner $::env(JOINT_CORNER)
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# GATES WITH INPUTS ON ONE NET
# A net that a tie cell drives never switches, so it is left out.
set gates 0
foreach inst [get_cells *] {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    lappend nets [get_full_name $net]
  }
  if {[llength $nets] > [llength [lsort -unique $nets]]} {
    incr gates
  }
}
puts "joint $corner: $gates cells with two or more inputs on one switching net"

# THE GATE BEHIND host_ats_tx_ready
# The port's buffered and inverted copy drives inputs A2 and A3 of one OA331.
set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins _147875_/A2]] -filter "direction == input"]]
puts "joint $corner: loads of the net at _147875_/A2: [lsort [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins _147875_/A2]] -filter "direction == input"] { get_full_name $pin }]]"

foreach joint {1 0} {
  set_joint_inputs $joint
  with_output_to_variable text { report_dcalc -from _147875_/A2 -to _147875_/Y -min -digits 2 }
  # One line for each of the gate's arcs from A2, one for each Liberty condition: the tables'
  # delay, then what switching together takes off it.
  set arcs {}
  foreach line [split $text \n] {
    if {[regexp {^(A2 . -> Y .)} $line -> arc]} {
      lappend arcs $arc
    } elseif {[regexp {^Delay = (\S+)} $line -> delay]} {
      lset arcs end "[lindex $arcs end] $delay"
    } elseif {[regexp {switch together: delay (\S+),} $line -> joined]} {
      lset arcs end "[lindex $arcs end] $joined"
    }
  }
  puts "joint $corner $joint: _147875_ arcs from A2, table delay and what switching together adds (ps): [join $arcs {; }]"
  set worst {}
  foreach check {max min} {
    with_output_to_variable text [list report_worst_slack -$check -digits 2]
    if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)} $text -> slack]} {
      puts "joint $corner $joint: no worst slack in: $text"
      exit 1
    }
    lappend worst $slack
  }
  puts "joint $corner $joint: worst setup [lindex $worst 0] ps, worst hold [lindex $worst 1] ps"
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports host_ats_tx_ready] -path_delay min -group_path_count 1]
    if {[llength $ends] != 1} {
      puts "joint $corner $joint: no hold path from host_ats_tx_ready $edge"
      exit 1
    }
    set end [lindex $ends 0]
    puts [format "joint %s %s: hold from host_ats_tx_ready %s to %s: %.2f ps" $corner $joint $edge \
              [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
}
