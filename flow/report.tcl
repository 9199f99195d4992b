# ARRIVALS
# The early or late arrival of a clock's rising edge at a pin, at one corner, in ps.
proc clock_arrival {pin corner side {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  expr {$side eq "early" ? $early : $late}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A pin held at a constant, by a tie cell or a logic constant, such as the clock pin of an unused
# spare flop.
proc tied_pin {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# The clock pins of the flops on clk, without the register port's flops, the macros, the clock
# gates and the unused spare flops. An unused spare flop's clock pin is tied, so it has no arrival,
# and the timer gives a figure above 1e29 that would swamp every mean and spread built from this
# list. The tied pin finds them, not the name: a spare flop that a metal-only change clocks is a
# register of the design.
proc flop_clock_pins {} {
  set register_port [dict create]
  foreach pin [get_fanout -from [get_ports reg_clk] -endpoints_only -flat] {
    dict set register_port [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]
        && ![dict exists $register_port [get_full_name $pin]]
        && ![tied_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The clock pins of the flops that take or drive a port of the given pattern.
proc port_flop_clock_pins {pattern} {
  set ends [concat \
    [get_fanout -from [get_ports -filter "direction == input" $pattern] -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output" $pattern] -startpoints_only -flat]]
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -of_objects $ends] -filter "name == CLK"] {
    dict set pins [get_full_name $pin] $pin
  }
  dict values $pins
}

# The input pins of the macros other than their clocks.
proc macro_data_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
    if {[get_name $pin] ni {clk rclk wclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Instances with logic: no macros, taps or fillers.
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match TAPCELL* [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc worst_slack {corner side args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# STAGE SUMMARY
# One line a figure, in ps and um2, in build/flow/reports/STAGE.txt and the log.
proc write_summary {stage figures} {
  global build
  foreach name [timing_scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} word {setup hold} {
      dict set figures ${word}_wns_$name [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      dict set figures ${word}_tns_$name [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  dict set figures cells [logic_cells]
  dict set figures cell_area [format %.0f $cell_area]
  dict set figures utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  set report [open $build/reports/$stage.txt w]
  dict for {name value} $figures {
    puts $report "$name $value"
    puts "$stage $name $value"
  }
  close $report
}

# Each macro clock pin with the clock pins of the flops that drive the macro's inputs.
proc macro_launches {} {
  set found {}
  foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set launch {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
      if {[get_name $pin] eq "CLK"} {
        lappend launch $pin
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $pin] in {clk rclk wclk}} {
        lappend found [list $pin $launch]
      }
    }
  }
  return $found
}

# The lead of each macro clock pin over the flops that drive the macro. At FF it is the mean early
# arrival at those flops less the late arrival at the clock pin, as the hold check takes them; at
# SS both are late.
proc macro_leads {macros corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  lmap macro $macros {
    lassign $macro clock_pin launch
    expr {[mean [lmap pin $launch { get_property $pin $property }]] - [clock_arrival $clock_pin $corner late]}
  }
}

# Clock arrivals at the flops, the spread at the port flops and the macros' lead, at both corners.
proc clock_figures {} {
  set figures {}
  set flops [flop_clock_pins]
  set port_flops [dict create]
  foreach side {west east} pattern {host_* fab_*} {
    dict set port_flops $side [port_flop_clock_pins $pattern]
  }
  set macros [macro_launches]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $flops { get_property $pin $property }]
    set centre [mean $arrivals]
    dict set figures latency_mean_$corner [format %.1f $centre]
    dict set figures skew_$corner [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach side {west east} {
      set offsets [lmap pin [dict get $port_flops $side] { expr {abs([get_property $pin $property] - $centre)} }]
      dict set figures port_spread_${side}_$corner [format %.1f [tcl::mathfunc::max {*}$offsets]]
    }
    set leads [macro_leads $macros $corner]
    dict set figures macro_lead_mean_$corner [format %.1f [mean $leads]]
    dict set figures macro_lead_least_$corner [format %.1f [tcl::mathfunc::min {*}$leads]]
    dict set figures macro_lead_most_$corner [format %.1f [tcl::mathfunc::max {*}$leads]]
  }
  dict set figures macro_hold_fast [format %.1f [worst_slack fast min -to [macro_data_pins]]]
  dict set figures macro_setup_slow [format %.1f [worst_slack slow max -to [macro_data_pins]]]
  return $figures
}

# FAULTS
# Markers left by the router, counted from its report.
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Signal nets that join two or more pins and have no wire.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Each fault is a sign-off check, an item and a text. One that a row of signoff/pending covers
# (NAME:CHECK or NAME:CHECK:ITEM, with * in the item) is reported and passed; any other stops
# the stage.
proc stop_on_faults {faults} {
  global top
  set rows {}
  if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    while {[gets $file line] >= 0} {
      if {[regexp {^(\S+)} $line -> key]} {
        lappend rows $key
      }
    }
    close $file
  }
  set stopping 0
  foreach fault $faults {
    lassign $fault check item text
    set excuse {}
    foreach key $rows {
      lassign [split $key :] name row_check row_item
      if {$name eq $top && $row_check eq $check && ($row_item eq "" || [string match $row_item $item])} {
        set excuse $key
      }
    }
    if {$excuse ne {}} {
      puts "PENDING $check:$item: $text (signoff/pending: $excuse)"
    } else {
      puts "FAULT $check:$item: $text"
      incr stopping
    }
  }
  if {$stopping > 0} {
    puts "$stopping faults stop the flow"
    exit 1
  }
}

# Gcell edges over the adjusted capacity, from the global router's congestion report. The route
# itself stops where the layers' full capacity is overrun.
proc congested_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr count $over
    }
  }
  close $file
  return $count
}

# MEMORY CLOCKS
# One line a macro clock pin: the cell that drives it (a clock gate, or a buffer of the macros'
# tree), its late arrival at FF and SS, the mean and the least lead at FF over the flops that drive
# the macro, as the hold check at FF takes them, the worst hold slack at FF into its inputs, and the
# worst setup slack at SS of its reads (paths through its outputs, in the functional and memory test
# modes) and into its inputs. Slacks are blank where no path is timed.
proc memory_clock_report {path} {
  set file [open $path w]
  puts $file [format "%-46s %-4s %-22s %7s %7s %7s %7s %7s %7s %7s" macro pin driver late_ff late_ss \
    lead_ff least_ff hold_ff read_ss input_ss]
  foreach macro [macro_launches] {
    lassign $macro clock_pin launch
    set cell [get_cells -of_objects $clock_pin]
    set driver none
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set driver [get_property [get_cells -of_objects $pin] ref_name]
    }
    set late_fast [clock_arrival $clock_pin fast late]
    set late_slow [clock_arrival $clock_pin slow late]
    set leads [lmap pin $launch { expr {[get_property $pin arrival_min_rise] - $late_fast} }]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $pin] ni {clk rclk wclk}} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set reads {}
    if {[get_name $clock_pin] ne "wclk"} {
      foreach mode {func bist} {
        set slack [worst_slack [timing_scene $mode slow] max -through $outputs]
        if {$slack ne ""} {
          lappend reads $slack
        }
      }
    }
    set read [expr {[llength $reads] ? [format %.1f [tcl::mathfunc::min {*}$reads]] : ""}]
    set hold [worst_slack fast min -to $inputs]
    set setup [worst_slack slow max -to $inputs]
    puts $file [format "%-46s %-4s %-22s %7.1f %7.1f %7.1f %7.1f %7s %7s %7s" [get_full_name $cell] \
      [get_name $clock_pin] $driver $late_fast $late_slow [mean $leads] [tcl::mathfunc::min {*}$leads] \
      [expr {$hold eq "" ? "" : [format %.1f $hold]}] $read [expr {$setup eq "" ? "" : [format %.1f $setup]}]]
  }
  close $file
}

# SPARE CELLS
# The short name of a spare cell's kind in instance names, such as nand2 for NAND2x1.
proc spare_kind {master} {
  if {[info exists ::spare_tie_cell] && $master eq $::spare_tie_cell} {
    return tie
  }
  regexp {^([A-Z0-9]+?)x} $master -> kind
  string tolower $kind
}

# Spare cells and their tie cells by master, found by the name prefix.
proc spare_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  return $counts
}

# The figures of a stage summary: spare cells without their tie cells, the tie cells, and each kind.
proc spare_figures {} {
  set counts [spare_counts]
  set masters [lsort [dict keys $counts]]
  if {[info exists ::spare_cluster]} {
    set masters [lsort -unique [concat $masters [dict keys $::spare_cluster]]]
  }
  set figures [dict create spare_cells 0 spare_tie_cells 0]
  foreach master $masters {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {[info exists ::spare_tie_cell] && $master eq $::spare_tie_cell} {
      dict set figures spare_tie_cells $count
    } else {
      dict incr figures spare_cells $count
      dict set figures spare_[spare_kind $master] $count
    }
  }
  return $figures
}
