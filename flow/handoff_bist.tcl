set faults {}

# Cells whose names match a pattern in which brackets stand for themselves.
proc cells_named {pattern} {
  get_cells [string map {[ \\[ ] \\]} $pattern]
}

# The data pins of the registers that the cells' outputs reach. Scan links are left out.
proc fanout_ends {cells} {
  set ends {}
  foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only -flat] {
    if {[get_name $pin] eq "D"} {
      lappend ends $pin
    }
  }
  return $ends
}

# The bits of the register port's read data register that the pins reach.
proc read_data_bits {pins} {
  set bits {}
  foreach pin $pins {
    if {[regexp {^u_regs\.rdata\[(\d+)\]\S*/D$} [get_full_name $pin] -> bit]} {
      lappend bits $bit
    }
  }
  return $bits
}

# CONTROLLERS
# Each controller is named by the bit of MBIST_START that reaches it.
set controllers [dict create]
foreach cell [cells_named {u_regs.mbist_start[*}] {
  regexp {\[(\d+)\]} [get_full_name $cell] -> index
  set prefixes {}
  foreach pin [fanout_ends $cell] {
    if {[regexp {^(u_(?:h2f|f2h)\.u_\w+_bist)\.} [get_full_name $pin] -> prefix]} {
      lappend prefixes $prefix
    }
  }
  set prefixes [lsort -unique $prefixes]
  if {[llength $prefixes] != 1} {
    lappend faults "MBIST_START bit $index reaches the controllers {$prefixes}"
    continue
  }
  set prefix [lindex $prefixes 0]
  set ends {}
  foreach pin [fanout_ends [cells_named $prefix.*]] {
    lappend ends [get_full_name [get_cells -of_objects $pin]]
  }
  set done [cells_named $prefix.done*]
  dict set controllers $index [dict create \
    name $prefix \
    ends [lsort -unique $ends] \
    done_bits [read_data_bits [fanout_ends $done]] \
    words [expr {2 ** [llength [cells_named $prefix.address*]]}]]
}
if {[dict size $controllers] != 8} {
  lappend faults "[dict size $controllers] memory test controllers are reached from MBIST_START, not 8"
}

# MACROS
# Macro n of direction d is bit 23d + n of the done and fail registers, and its group g is run by
# controller 4d + g (Lanyard-NTB interface, Memory test numbering): the window macros are 0 to 3
# (win), the tags of ways 0 to 3 are 4 to 7 and their data 8 to 11 (way_lo), the tags of ways 4 to
# 7 are 12 to 15 and their data 16 to 19 (way_hi), and the stall queue is 20 to 22 (queue).
set directions {h2f f2h}
set groups {win way_lo way_hi queue}
set macros {}
set tested [dict create]
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set def_orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set controller_regions [dict create]
set controller_boxes [dict create]

proc microns {value} {
  global units
  format %.3f [expr {double($value) / $units}]
}

foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  set name [get_full_name $cell]
  if {![regexp {^u_(h2f|f2h)\.(\S+)\.u_macro$} $name -> direction wrapper]} {
    lappend faults "$name is in no direction's memory wrapper"
    continue
  }
  if {[regexp {^u_window\.g_macro\[(\d)\]\.u_table$} $wrapper -> index]} {
    set number $index
    set group 0
  } elseif {[regexp {^u_cache\.g_way\[(\d)\]\.u_(tag|data)$} $wrapper -> way part]} {
    set number [expr {4 + 8 * ($way / 4) + 4 * ($part eq "data") + $way % 4}]
    set group [expr {1 + $way / 4}]
  } elseif {[regexp {^u_queue\.g_macro\[(\d)\]\.u_regfile$} $wrapper -> index]} {
    set number [expr {20 + $index}]
    set group 3
  } else {
    lappend faults "$name has no number in the memory test registers"
    continue
  }
  set bit [expr {23 * [lsearch $directions $direction] + $number}]
  set controller [expr {4 * [lsearch $directions $direction] + $group}]

  # The controller that tests the macro is the one whose outputs reach the registers at its pins.
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ni {clk rclk wclk}} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_name $pin] eq "CLK"} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set found {}
  dict for {index entry} $controllers {
    foreach driver $drivers {
      if {[lsearch -exact -sorted [dict get $entry ends] $driver] >= 0} {
        lappend found $index
        break
      }
    }
  }
  if {$found ne [list $controller]} {
    lappend faults "$name is tested by controllers {$found}, not by $controller"
    continue
  }
  dict incr tested $controller

  # Its fail flop and its controller's done flop reach its bits of the read data.
  set word_bit [expr {$bit % 32}]
  set fail [cells_named u_$direction.$wrapper.bist_fail*]
  set fail_bits [read_data_bits [fanout_ends $fail]]
  if {[llength $fail] != 1 || $word_bit ni $fail_bits || 8 + $controller ni $fail_bits} {
    lappend faults "$name: its fail flop reaches the read data bits {$fail_bits}, not $word_bit and [expr {8 + $controller}]"
  }
  set done_bits [dict get $controllers $controller done_bits]
  if {$word_bit ni $done_bits || $controller ni $done_bits} {
    lappend faults "$name: its controller's done flop reaches the read data bits {$done_bits}, not $word_bit and $controller"
  }

  # PLACEMENT
  # The location is the lower left corner of the placed macro, as the DEF gives it. A macro whose
  # centre lies in the top quarter of the die is in the north row, in the bottom quarter in the
  # south row, and otherwise in the middle band, on its east or west side.
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {$centre_y >= [$die yMax] - $height / 4.0} {
    set region north_row
  } elseif {$centre_y <= [$die yMin] + $height / 4.0} {
    set region south_row
  } elseif {[$box xMin] + [$box xMax] >= [$die xMin] + [$die xMax]} {
    set region middle_band_east
  } else {
    set region middle_band_west
  }
  dict lappend controller_regions $controller $region
  dict lappend controller_boxes $controller [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set half [expr {$bit < 32 ? "LO" : "HI"}]
  lappend macros [list $bit $name [get_property $cell ref_name] $direction [lindex $groups $group] $controller \
    $region [microns [$box xMin]] [microns [$box yMin]] [dict get $def_orientations [$inst getOrient]] \
    MBIST_DONE_$half\[$word_bit\] MBIST_FAIL_$half\[$word_bit\] [get_full_name $fail]]
}
if {[llength $macros] != 46} {
  lappend faults "[llength $macros] macros are numbered, not 46"
}
dict for {controller regions} $controller_regions {
  if {[llength [lsort -unique $regions]] != 1} {
    lappend faults "controller $controller tests macros in the regions {[lsort -unique $regions]}"
  }
}

if {[llength $faults] > 0} {
  puts [join $faults \n]
  exit 1
}

# DESCRIPTION
# The registers, their bits and the sequence are those of the interface (Lanyard-NTB interface,
# Global registers and Memory test numbering). Each controller has its own register accesses: the
# write that starts it, the poll of its done bit, and the reads of its macros' done and fail bits
# with the values of a passing test.
set file [open $output w]
puts $file "design $top"
puts $file "macros [llength $macros]"
puts $file "controllers [dict size $controllers]"
puts $file "clock clk"
puts $file "mode_port mbist_mode 1"
puts $file "summary_port mbist_done 1 all controllers done"
puts $file "summary_port mbist_fail 1 a macro failed"
puts $file "register MBIST_START 0x0300 WO 7:0 start"
puts $file "register MBIST_STATUS 0x0304 RO 7:0 done 15:8 fail"
puts $file "register MBIST_DONE_LO 0x0308 RO 31:0 done"
puts $file "register MBIST_DONE_HI 0x030C RO 13:0 done"
puts $file "register MBIST_FAIL_LO 0x0310 RO 31:0 fail"
puts $file "register MBIST_FAIL_HI 0x0314 RO 13:0 fail"
puts $file "step 1 pin rst_n 0"
puts $file "step 2 pin mbist_mode 1"
puts $file "step 3 pin rst_n 1"
puts $file "step 4 write MBIST_START with the start bits of the controllers to run"
puts $file "step 5 poll MBIST_STATUS until their done bits are 1, or wait for mbist_done at 1 when all run"
puts $file "step 6 read MBIST_DONE_LO MBIST_DONE_HI MBIST_FAIL_LO MBIST_FAIL_HI while mbist_mode is 1"
puts $file "step 7 pin rst_n 0"
puts $file "step 8 pin mbist_mode 0"
puts $file "step 9 pin rst_n 1, which scrubs the tables that the test overwrote"

proc word {value} {
  format 0x%08X $value
}

foreach index [lsort -integer [dict keys $controllers]] {
  set direction [lindex $directions [expr {$index / 4}]]
  set group [lindex $groups [expr {$index % 4}]]
  set name [dict get $controllers $index name]
  set words [dict get $controllers $index words]
  set boxes [dict get $controller_boxes $index]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  puts $file "controller $index $direction $group $name [dict get $tested $index] $words\
    [lindex [dict get $controller_regions $index] 0] [microns $x0] [microns $y0] [microns $x1] [microns $y1]\
    MBIST_START\[$index\] MBIST_STATUS\[$index\] MBIST_STATUS\[[expr {$index + 8}]\]"

  set low 0
  set high 0
  foreach macro $macros {
    if {[lindex $macro 5] == $index} {
      set bit [lindex $macro 0]
      if {$bit < 32} {
        set low [expr {$low | (1 << $bit)}]
      } else {
        set high [expr {$high | (1 << ($bit - 32))}]
      }
    }
  }
  set start [expr {1 << $index}]
  set fail [expr {1 << ($index + 8)}]
  puts $file "access $index 1 write MBIST_START 0x0300 [word $start]"
  puts $file "access $index 2 poll MBIST_STATUS 0x0304 [word $start] [word $start]"
  puts $file "access $index 3 read MBIST_STATUS 0x0304 [word $fail] [word 0]"
  puts $file "access $index 4 read MBIST_DONE_LO 0x0308 [word $low] [word $low]"
  puts $file "access $index 5 read MBIST_DONE_HI 0x030C [word $high] [word $high]"
  puts $file "access $index 6 read MBIST_FAIL_LO 0x0310 [word $low] [word 0]"
  puts $file "access $index 7 read MBIST_FAIL_HI 0x0314 [word $high] [word 0]"
}
foreach macro [lsort -integer -index 0 $macros] {
  puts $file "macro [join $macro]"
}
close $file
