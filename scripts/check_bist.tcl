lassign $argv description_file layout_def
set interface_file doc/interface.rst
set bench_file tb/ntb_test_bist.svh
set bench_package tb/ntb_tb_pkg.sv
set macro_count 46
set controller_count 8
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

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

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc word {value} {
  format 0x%08X $value
}

proc listed {items {count 2}} {
  if {[llength $items] == 0} {
    return none
  }
  return [join [lrange $items 0 [expr {$count - 1}]] ", "][expr {[llength $items] > $count ? " ..." : ""}]
}

proc microns {value} {
  format %.3f [expr {$value / 1000.0}]
}

# A region from the placed box, by the rule of the description: the top quarter of the die is the
# north row, the bottom quarter the south row, the rest the middle band, split at the die's centre.
proc region_of {x0 y0 x1 y1 die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set height [expr {$die_y1 - $die_y0}]
  if {$centre_y >= $die_y1 - $height / 4.0} {
    return north_row
  } elseif {$centre_y <= $die_y0 + $height / 4.0} {
    return south_row
  } elseif {$x0 + $x1 >= $die_x0 + $die_x1} {
    return middle_band_east
  }
  return middle_band_west
}

# DESCRIPTION
set unread {}
set registers [dict create]
set steps {}
set controllers [dict create]
set accesses [dict create]
set macros [dict create]
set header [dict create]
foreach line [split [read_text $description_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split [regsub -all {\s+} [string trim $line] " "]]
  set record [lindex $fields 0]
  switch -- $record {
    design - macros - controllers - clock - mode_port - summary_port {
      dict set header $record [lrange $fields 1 end]
    }
    register {
      lassign $fields - name address access
      dict set registers $name [dict create address [expr {$address}] access $access fields [lrange $fields 4 end]]
    }
    step {
      lappend steps [lrange $fields 1 end]
    }
    controller {
      if {[llength $fields] != 15} {
        lappend unread $line
        continue
      }
      lassign $fields - index direction group prefix count words region x0 y0 x1 y1 start done fail
      dict set controllers $index [dict create direction $direction group $group prefix $prefix count $count \
        words $words region $region box [list $x0 $y0 $x1 $y1] start $start done $done fail $fail]
    }
    access {
      lassign $fields - index number operation name address
      dict set accesses $index $number [list $operation $name [expr {$address}] {*}[lmap value [lrange $fields 6 end] {expr {$value}}]]
    }
    macro {
      if {[llength $fields] != 14} {
        lappend unread $line
        continue
      }
      lassign $fields - bit instance master direction group controller region x y orientation done fail flop
      dict set macros $instance [dict create bit $bit master $master direction $direction group $group \
        controller $controller region $region x $x y $y orientation $orientation done $done fail $fail flop $flop]
    }
    default {
      lappend unread $line
    }
  }
}

# LAYOUT
# The placed macros and the die from the DEF, and each macro's size from its own view.
set die {}
set placed [dict create]
set channel [open $layout_def]
set statement ""
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp {^COMPONENTS\s} $line]} {
    set in_components 1
    continue
  }
  if {!$in_components} {
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  append statement " " $line
  if {![string match "*;" [string trim $line]]} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)\s+(fake\w+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} \
      $statement -> name master x y orientation]} {
    dict set placed [string map {\\ {}} $name] [list $master $x $y $orientation]
  }
  set statement ""
}
close $channel

set sizes [dict create]
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  if {[regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read_text $lef_dir/$master.lef] -> width height]} {
    dict set sizes $master [list [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
  }
}

# INTERFACE
# The rows of the list table under a heading, without its header row: each row's cells, with
# continuation lines joined.
proc table_rows {text heading} {
  set start [string first "\n$heading\n" $text]
  if {$start < 0} {
    return {}
  }
  set rows {}
  set row {}
  set started 0
  foreach line [lrange [split [string range $text [expr {$start + 1}] end] \n] 2 end] {
    if {[regexp {^\S} $line] && $started} {
      break
    }
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      if {[llength $row] > 0} {
        lappend rows $row
      }
      set row [list $cell]
      set started 1
    } elseif {[regexp {^     - (.*)$} $line -> cell]} {
      lappend row $cell
    } elseif {[regexp {^       (\S.*)$} $line -> more] && [llength $row] > 0} {
      lset row end "[lindex $row end] $more"
    }
  }
  if {[llength $row] > 0} {
    lappend rows $row
  }
  return [lrange $rows 1 end]
}

set interface [read_text $interface_file]
set interface_registers [dict create]
foreach row [table_rows $interface "Global registers"] {
  lassign $row address name access meaning
  set name [string map {`` {}} $name]
  if {![string match MBIST_* $name]} {
    continue
  }
  set ranges [lmap {- high low} [regexp -all -inline {\[(\d+):(\d+)\]} $meaning] {string cat $high : $low}]
  if {[llength $ranges] == 0} {
    set ranges {31:0}
  }
  dict set interface_registers $name [dict create address [expr {$address}] access $access ranges $ranges]
}

# Macro n of direction d is bit stride*d + n; the numbering table gives each range of n its macros
# and the controller stride*d + g of its group. The hierarchy names are those of the RTL.
set bit_stride 0
set directions {}
if {[regexp {Macro n of direction d \(0 (\w+), 1 (\w+)\) is bit ``(\d+)\*d \+ n``} $interface -> first second bit_stride]} {
  set directions [list $first $second]
}
set kinds {
  "window table" {u_%s.u_window.g_macro[%d].u_table.u_macro}
  "tag of ways" {u_%s.u_cache.g_way[%d].u_tag.u_macro}
  "data of ways" {u_%s.u_cache.g_way[%d].u_data.u_macro}
  "stall queue" {u_%s.u_queue.g_macro[%d].u_regfile.u_macro}
}
set numbered [dict create]
set numbering_rows 0
foreach row [table_rows $interface "Memory test numbering"] {
  lassign $row numbers macro controller
  if {![regexp {^(\d+) to (\d+)$} $numbers -> first_number last_number]
      || ![regexp {^(.*) (\d+) to (\d+) \((\d+)x(\d+)( two-port)?\)$} $macro -> kind first_index last_index words bits two_port]
      || ![regexp {^``(\d+)\*d \+ (\d+)`` \((\w+)\)$} $controller -> controller_stride group_index group]
      || ![dict exists $kinds $kind]} {
    lappend unread "interface: $row"
    continue
  }
  incr numbering_rows
  set master [expr {$two_port ne "" ? "fakeregfile_${words}x$bits" : "fakeram_${words}x$bits"}]
  foreach direction $directions {
    set d [lsearch $directions $direction]
    for {set n $first_number} {$n <= $last_number} {incr n} {
      set instance [format [dict get $kinds $kind] $direction [expr {$first_index + $n - $first_number}]]
      dict set numbered $instance [dict create bit [expr {$bit_stride * $d + $n}] master $master direction $direction \
        group $group controller [expr {$controller_stride * $d + $group_index}]]
    }
  }
}

report_result [expr {[llength $unread] == 0 && [llength $die] == 4 && [dict size $placed] > 0
                     && [dict size $sizes] == 3 && [dict size $interface_registers] == 6 && $numbering_rows > 0
                     && [llength $directions] == 2}] read \
  "[dict size $macros] macros and [dict size $controllers] controllers described, [dict size $placed] macros\
   placed in the DEF, [dict size $interface_registers] memory test registers and $numbering_rows numbering rows in\
   the interface; not understood: [listed $unread 3]"

# MACROS
set described [lsort [dict keys $macros]]
set layout_macros [lsort [dict keys $placed]]
set only_described {}
set only_placed {}
foreach name $described {
  if {![dict exists $placed $name]} {
    lappend only_described $name
  }
}
foreach name $layout_macros {
  if {![dict exists $macros $name]} {
    lappend only_placed $name
  }
}
set wrong_masters {}
foreach name $described {
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [dict get $macros $name master]} {
    lappend wrong_masters "$name [dict get $macros $name master] against [lindex [dict get $placed $name] 0]"
  }
}
report_result [expr {[llength $described] == $macro_count && [llength $layout_macros] == $macro_count
                     && [llength $only_described] == 0 && [llength $only_placed] == 0 && [llength $wrong_masters] == 0
                     && [dict get $header macros] == $macro_count}] macros \
  "[llength $described] described, [llength $layout_macros] in the DEF; only described: [listed $only_described 3];\
   only placed: [listed $only_placed 3]; other master: [listed $wrong_masters 3]"

# PLACEMENT
set misplaced {}
set boxes [dict create]
foreach name $described {
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master x y orientation
  lassign [dict get $sizes $master] width height
  if {$orientation in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  dict lappend boxes [dict get $macros $name controller] $box
  set region [region_of {*}$box $die]
  set macro [dict get $macros $name]
  if {[dict get $macro x] ne [microns $x] || [dict get $macro y] ne [microns $y]
      || [dict get $macro orientation] ne $orientation || [dict get $macro region] ne $region} {
    lappend misplaced "$name described at [dict get $macro x] [dict get $macro y] [dict get $macro orientation]\
      [dict get $macro region], placed at [microns $x] [microns $y] $orientation $region"
  }
}
set wrong_regions {}
dict for {index controller} $controllers {
  set region_boxes [expr {[dict exists $boxes $index] ? [dict get $boxes $index] : {}}]
  if {[llength $region_boxes] == 0} {
    lappend wrong_regions "controller $index has no placed macro"
    continue
  }
  set box [list [microns [tcl::mathfunc::min {*}[lmap b $region_boxes {lindex $b 0}]]] \
                [microns [tcl::mathfunc::min {*}[lmap b $region_boxes {lindex $b 1}]]] \
                [microns [tcl::mathfunc::max {*}[lmap b $region_boxes {lindex $b 2}]]] \
                [microns [tcl::mathfunc::max {*}[lmap b $region_boxes {lindex $b 3}]]]]
  set regions [lsort -unique [lmap b $region_boxes {region_of {*}$b $die}]]
  if {$box ne [dict get $controller box] || $regions ne [list [dict get $controller region]]} {
    lappend wrong_regions "controller $index described in [dict get $controller region] {[dict get $controller box]},\
      its macros in {$regions} {$box}"
  }
}
report_result [expr {[llength $misplaced] == 0 && [llength $wrong_regions] == 0 && [dict size $controllers] > 0}] placement \
  "[llength $misplaced] macros differ from the DEF in place, orientation or region: [listed $misplaced 2];\
   [llength $wrong_regions] controllers differ from their macros' region and extent: [listed $wrong_regions 2]"

# CONTROLLERS AND BITS
set wrong_bits {}
set group_members [dict create]
foreach name $described {
  set macro [dict get $macros $name]
  if {![dict exists $numbered $name]} {
    lappend wrong_bits "$name has no number in the interface"
    continue
  }
  set expected [dict get $numbered $name]
  set bit [dict get $expected bit]
  set half [expr {$bit < 32 ? "LO" : "HI"}]
  set word_bit [expr {$bit % 32}]
  foreach key {bit master direction group controller} {
    if {[dict get $macro $key] ne [dict get $expected $key]} {
      lappend wrong_bits "$name $key [dict get $macro $key], interface [dict get $expected $key]"
    }
  }
  if {[dict get $macro done] ne "MBIST_DONE_$half\[$word_bit\]" || [dict get $macro fail] ne "MBIST_FAIL_$half\[$word_bit\]"} {
    lappend wrong_bits "$name status bits [dict get $macro done] [dict get $macro fail], interface bit $bit"
  }
  dict lappend group_members [dict get $expected controller] $name
}
set wrong_controllers {}
for {set index 0} {$index < $controller_count} {incr index} {
  if {![dict exists $controllers $index]} {
    lappend wrong_controllers "controller $index is not described"
    continue
  }
  set controller [dict get $controllers $index]
  set members [expr {[dict exists $group_members $index] ? [llength [dict get $group_members $index]] : 0}]
  set direction [lindex $directions [expr {$index / 4}]]
  if {[dict get $controller direction] ne $direction || [dict get $controller count] != $members
      || [dict get $controller start] ne "MBIST_START\[$index\]" || [dict get $controller done] ne "MBIST_STATUS\[$index\]"
      || [dict get $controller fail] ne "MBIST_STATUS\[[expr {$index + 8}]\]"} {
    lappend wrong_controllers "controller $index: [dict get $controller direction] [dict get $controller count] macros\
      [dict get $controller start] [dict get $controller done] [dict get $controller fail], interface $direction $members macros"
  }
  foreach name [expr {[dict exists $group_members $index] ? [dict get $group_members $index] : {}}] {
    if {[dict get $macros $name group] ne [dict get $controller group]} {
      lappend wrong_controllers "controller $index is [dict get $controller group], its macro $name [dict get $macros $name group]"
    }
  }
}
report_result [expr {[llength $wrong_bits] == 0 && [llength $wrong_controllers] == 0
                     && [dict size $controllers] == $controller_count && [dict get $header controllers] == $controller_count}] bit_map \
  "[llength $wrong_bits] macro bits differ from the interface's numbering: [listed $wrong_bits 3];\
   [llength $wrong_controllers] controllers differ: [listed $wrong_controllers 3]"

# REGISTERS
set wrong_registers {}
dict for {name entry} $interface_registers {
  if {![dict exists $registers $name]} {
    lappend wrong_registers "$name is not described"
    continue
  }
  set register [dict get $registers $name]
  set ranges [lmap {range meaning} [dict get $register fields] {set range}]
  if {[dict get $register address] != [dict get $entry address] || [dict get $register access] ne [dict get $entry access]
      || $ranges ne [dict get $entry ranges]} {
    lappend wrong_registers "$name described [word [dict get $register address]] [dict get $register access] {$ranges},\
      interface [word [dict get $entry address]] [dict get $entry access] {[dict get $entry ranges]}"
  }
}
foreach name [dict keys $registers] {
  if {![dict exists $interface_registers $name]} {
    lappend wrong_registers "$name is not in the interface"
  }
}
report_result [expr {[llength $wrong_registers] == 0 && [dict size $registers] > 0}] registers \
  "[dict size $registers] registers described; [llength $wrong_registers] differ from the interface: [listed $wrong_registers 3]"

# ACCESSES
# Each controller's accesses, as the interface's bits give them: start bit n, done bit n and fail
# bit n + 8 of MBIST_STATUS, and its macros' bits of the done and fail words.
proc address_of {name} {
  global interface_registers
  if {[dict exists $interface_registers $name]} {
    return [dict get $interface_registers $name address]
  }
  return -1
}
proc access_text {access} {
  lassign $access operation name address
  return "$operation $name [format 0x%04X $address] [lmap value [lrange $access 3 end] {word $value}]"
}

set wrong_accesses {}
for {set index 0} {$index < $controller_count} {incr index} {
  set low 0
  set high 0
  foreach name [expr {[dict exists $group_members $index] ? [dict get $group_members $index] : {}}] {
    set bit [dict get $numbered $name bit]
    if {$bit < 32} {
      set low [expr {$low | (1 << $bit)}]
    } else {
      set high [expr {$high | (1 << ($bit - 32))}]
    }
  }
  set start [expr {1 << $index}]
  set fail [expr {1 << ($index + 8)}]
  set expected [list \
    1 [list write MBIST_START [address_of MBIST_START] $start] \
    2 [list poll MBIST_STATUS [address_of MBIST_STATUS] $start $start] \
    3 [list read MBIST_STATUS [address_of MBIST_STATUS] $fail 0] \
    4 [list read MBIST_DONE_LO [address_of MBIST_DONE_LO] $low $low] \
    5 [list read MBIST_DONE_HI [address_of MBIST_DONE_HI] $high $high] \
    6 [list read MBIST_FAIL_LO [address_of MBIST_FAIL_LO] $low 0] \
    7 [list read MBIST_FAIL_HI [address_of MBIST_FAIL_HI] $high 0]]
  set described_accesses [expr {[dict exists $accesses $index] ? [dict get $accesses $index] : {}}]
  if {[lsort -integer [dict keys $described_accesses]] ne [dict keys $expected]} {
    lappend wrong_accesses "controller $index has accesses {[dict keys $described_accesses]}"
    continue
  }
  dict for {number access} $expected {
    if {[dict get $described_accesses $number] ne $access} {
      lappend wrong_accesses "controller $index access $number: [access_text [dict get $described_accesses $number]],\
        interface [access_text $access]"
    }
  }
}
report_result [expr {[llength $wrong_accesses] == 0}] accesses \
  "[dict size $accesses] controllers' register accesses; [llength $wrong_accesses] differ from the interface:\
   [listed $wrong_accesses 1]"

# SEQUENCE
# The steps of the description against the test sequence of the interface, in the same words.
set operations {}
foreach step $steps {
  lassign $step number operation first second
  switch -- $operation {
    pin {
      lappend operations "pin [lindex $step 2] [string trimright [lindex $step 3] ,]"
    }
    write - poll {
      lappend operations "$operation [lindex $step 2]"
    }
    read {
      lappend operations read
    }
    default {
      lappend operations "step $number unknown"
    }
  }
}
set interface_operations {}
if {[regexp {The test sequence is: ([^.]*)\.} [string map {\n " "} $interface] -> sentence]} {
  foreach part [split [string map {", then " ", "} $sentence] ,] {
    set part [string trim $part]
    if {[regexp {^``(\w+)`` (low|high|0|1)$} $part -> pin value]} {
      lappend interface_operations "pin $pin [string map {low 0 high 1} $value]"
    } elseif {[regexp {^write ``(\w+)``$} $part -> name]} {
      lappend interface_operations "write $name"
    } elseif {[regexp {poll ``(\w+)``$} $part -> name]} {
      lappend interface_operations "poll $name"
    } elseif {[regexp {^read the results} $part]} {
      lappend interface_operations read
    } else {
      lappend interface_operations "unread: $part"
    }
  }
}
report_result [expr {$operations eq $interface_operations && [llength $operations] == 9}] interface_sequence \
  "description {[join $operations {, }]}; interface {[join $interface_operations {, }]}"

# BENCH
# The bench's memory test run, statement by statement, against a model made from the description:
# a start sets its controllers running, a poll or the wait for mbist_done makes them done, a core
# reset clears them, and every read of a memory test register must give what the description's
# accesses predict for a passing test. Each statement that names a memory test register, the mode
# or mbist_done and mbist_fail must be understood.
set bench [read_text $bench_file]
set bench_package_text [read_text $bench_package]
set wrong_addresses {}
dict for {name register} $registers {
  if {![regexp "REG_$name\\s*=\\s*16'h(\[0-9A-Fa-f_\]+)" $bench_package_text -> value]
      || [expr 0x[string map {_ {}} $value]] != [dict get $register address]} {
    lappend wrong_addresses "$name"
  }
}

# The words of each controller, as its described accesses give them.
set masks [dict create]
dict for {index controller_accesses} $accesses {
  set start [expr {[dict exists $controller_accesses 1] ? [lindex [dict get $controller_accesses 1] 3] : 0}]
  set low [expr {[dict exists $controller_accesses 4] ? [lindex [dict get $controller_accesses 4] 3] : 0}]
  set high [expr {[dict exists $controller_accesses 5] ? [lindex [dict get $controller_accesses 5] 3] : 0}]
  dict set masks $index [dict create start $start low $low high $high]
}

proc literal {text} {
  if {[regexp {^\d*'[hH]([0-9A-Fa-f_]+)$} $text -> digits]} {
    return [expr 0x[string map {_ {}} $digits]]
  }
  if {[regexp {^\d*'[bB]([01_]+)$} $text -> digits]} {
    return [expr 0b[string map {_ {}} $digits]]
  }
  if {[regexp {^\d+$} $text]} {
    return $text
  }
  error "no literal: $text"
}

proc task_body {text name} {
  if {[regexp "task automatic $name\\(\[^)\]*\\);(.*?)endtask" $text -> body]} {
    return $body
  }
  return ""
}

proc statements {body} {
  regsub -all {//[^\n]*} $body "" body
  regsub -all {"(\\.|[^"\\])*"} $body {""} body
  lmap statement [split $body ";"] {regsub -all {\s+} [string trim $statement] " "}
}

set problems {}
set reset_pins {}
foreach statement [statements [task_body $bench reset_into_mode]] {
  if {[regexp {^(?:.*\s)?(rst_n|mbist_mode) = (\S+)$} $statement -> pin value]} {
    lappend reset_pins "pin $pin $value"
  }
}
if {$reset_pins ne {{pin rst_n 1'b0} {pin mbist_mode test_mode} {pin rst_n 1'b1}}} {
  lappend problems "reset_into_mode drives {$reset_pins}"
}
set poll_body [join [statements [task_body $bench wait_controllers]]]
if {![regexp {reg_read\(REG_MBIST_STATUS, status\)} $poll_body] || ![regexp {\(status\[7:0\] & controllers\) != controllers} $poll_body]} {
  lappend problems "wait_controllers does not poll the done bits of MBIST_STATUS"
}

proc predicted {name} {
  global done_controllers masks registers
  set value 0
  foreach index $done_controllers {
    set mask [dict get $masks $index]
    switch -- $name {
      MBIST_STATUS { set value [expr {$value | [dict get $mask start]}] }
      MBIST_DONE_LO { set value [expr {$value | [dict get $mask low]}] }
      MBIST_DONE_HI { set value [expr {$value | [dict get $mask high]}] }
    }
  }
  return $value
}

proc controllers_of {value} {
  global masks
  set found {}
  set rest $value
  dict for {index mask} $masks {
    if {$value & [dict get $mask start]} {
      lappend found $index
      set rest [expr {$rest & ~[dict get $mask start]}]
    }
  }
  return [list $found $rest]
}

set mode 0
set running {}
set done_controllers {}
set seen_steps {}
set checked 0
foreach statement [statements [task_body $bench test_bist]] {
  set names [regexp -all -inline {REG_MBIST_\w+|reset_into_mode|wait_controllers|mbist_done|mbist_fail|mbist_mode} $statement]
  if {[llength $names] == 0} {
    continue
  }
  if {[regexp {^reset_into_mode\((\S+)\)$} $statement -> value]} {
    set mode [literal $value]
    set running {}
    set done_controllers {}
    lappend seen_steps "pin rst_n 0" "pin mbist_mode $mode" "pin rst_n 1"
  } elseif {[regexp {^reg_expect_error\(1'b1, REG_MBIST_START, (\S+)\)$} $statement -> value]} {
    if {$mode} {
      lappend problems "a start is refused with mbist_mode at 1"
    }
  } elseif {[regexp {^(?:reg_write\(|\S+ = queue_access\(1'b1, )REG_MBIST_START, (\S+)\)$} $statement -> value]} {
    lassign [controllers_of [literal $value]] started rest
    if {!$mode || $rest != 0 || [llength $started] == 0} {
      lappend problems "start [word [literal $value]] with mbist_mode $mode names no controllers of the description"
    }
    set running [lsort -unique -integer [concat $running $started]]
    set still_done {}
    foreach index $done_controllers {
      if {$index ni $started} {
        lappend still_done $index
      }
    }
    set done_controllers $still_done
    lappend seen_steps "write MBIST_START"
  } elseif {[regexp {^wait_controllers\((\S+), \S+\)$} $statement -> value]} {
    set expected 0
    foreach index $running {
      set expected [expr {$expected | [dict get $masks $index start]}]
    }
    if {[literal $value] != $expected} {
      lappend problems "a poll waits for [word [literal $value]], the description's done bits of the running controllers are [word $expected]"
    }
    set done_controllers [lsort -unique -integer [concat $done_controllers $running]]
    set running {}
    lappend seen_steps "poll MBIST_STATUS"
  } elseif {[regexp {^while \(mbist_done !== 1'b1\)} $statement]} {
    if {[llength $running] + [llength $done_controllers] != $controller_count} {
      lappend problems "mbist_done is awaited with controllers {$running} running and {$done_controllers} done"
    }
    set done_controllers [lsort -unique -integer [concat $done_controllers $running]]
    set running {}
    lappend seen_steps "poll MBIST_STATUS"
  } elseif {[regexp {^reg_expect\(REG_(MBIST_\w+), (\S+), (\S+)\)$} $statement -> name value mask]} {
    set value [literal $value]
    set mask [literal $mask]
    set expected [predicted $name]
    incr checked
    if {($value & $mask) != ($expected & $mask)} {
      lappend problems "the bench expects $name [word $value] under [word $mask], the description gives [word $expected]\
        with controllers {$done_controllers} done"
    }
    if {$mode && $name ne "MBIST_STATUS"} {
      lappend seen_steps read
    }
  } elseif {[regexp {^check\(mbist_done === 1'b([01]) && mbist_fail === 1'b([01]),} $statement -> summary_done summary_fail]} {
    if {$summary_done != ([llength $done_controllers] == $controller_count) || $summary_fail} {
      lappend problems "the bench expects mbist_done $summary_done and mbist_fail $summary_fail with controllers {$done_controllers} done"
    }
    incr checked
  } elseif {[regexp {^check\(mbist_fail === 1'b0,} $statement]} {
    incr checked
  } else {
    lappend problems "not understood: $statement"
  }
}

# The steps that the bench took, in order, must hold the description's nine steps in order.
set position 0
foreach operation $seen_steps {
  if {$position < [llength $operations] && $operation eq [lindex $operations $position]} {
    incr position
  }
}
if {$position != [llength $operations] || [llength $operations] == 0} {
  lappend problems "the bench takes the description's steps only up to step $position: {[join $seen_steps {, }]}"
}
report_result [expr {[llength $wrong_addresses] == 0}] bench_addresses \
  "the bench's addresses of the memory test registers; differing: [listed $wrong_addresses 4]"
report_result [expr {[llength $problems] == 0 && $checked > 0}] bench_sequence \
  "$checked expected values of the bench's memory test run checked against the description; [llength $problems] differ:\
   [listed $problems 3]"

puts "bist check: $failures failed"
if {$failures > 0} {
  exit 1
}
