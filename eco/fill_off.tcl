source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/6_eco.spef"}]
set build $eco_dir
file delete -force $eco_dir/reports
file mkdir $eco_dir/reports

read_timing_libraries
read_db $eco_start
set ::clock_tree_built 1
read_timing_constraints
define_timing_scenes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set record [open $eco_dir/reports/spares_used.txt w]
write_def $eco_dir/start.def

# The router keeps the released wires and takes up only the nets whose pins change below.
global_route -start_incremental

# NETLIST QUERIES
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net up through buffers and inverters to the core reset's mux, and gives the number of
# inversions on the way, or -1 if it comes from elsewhere.
proc reset_polarity {net} {
  set inversions 0
  for {set step 0} {$step < 40} {incr step} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return -1
    }
    set cell [$source getInst]
    if {[$cell getName] eq "u_core_reset.u_mux"} {
      return [expr {$inversions % 2}]
    }
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return -1
    }
    set net [[$cell findITerm A] getNet]
  }
  return -1
}

# Follows a clock net up to the clock port and says whether a clock gate lies on the way.
proc free_running {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# SPARES
# A spare is free while its output is open. Each step takes the nearest free spare of a kind to the
# centre of the cells that it connects, unties the inputs that it uses and leaves the others on
# its tie net.
set taken {}
set touched {}
set changed_pins 0

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc take_spare {kinds role places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0] / [llength $places]}]
    set y [expr {$y + [lindex $place 1] / [llength $places]}]
  }
  set target [list $x $y]
  set best NULL
  set best_distance 1e9
  foreach cell [$::block getInsts] {
    if {![regexp "^${::spare_prefix}c(\\d+)_(\[a-z0-9\]+)_\\d+\$" [$cell getName] -> cluster kind] || $kind ni $kinds} {
      continue
    }
    if {[$cell getName] in $::taken} {
      continue
    }
    set open 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    set d [distance [centre $cell] $target]
    if {$d < $best_distance} {
      set best $cell
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no free spare of kind $kinds for $role"
  }
  lappend ::taken [$best getName]
  $best setDoNotTouch 0
  puts $::record [format "%-22s %-22s %-24s %5.1f um from the centre (%.1f, %.1f) of its connections" \
    [$best getName] [[$best getMaster] getName] $role $best_distance $x $y]
  return $best
}

# Connects pin of a spare or a design cell to net, cutting it from its old net first.
proc attach {cell pin net} {
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  incr ::changed_pins
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# One gate: kind, role, output net name, and pin-net pairs. The gate stands nearest to the cells
# that drive its inputs and to the extra places given. A NAND2 may also be an OAI21 and a NOR2 an
# AOI21, with the first input on both A pins, which doubles the choice in each cluster.
set alternatives {nand2 {nand2 oai21} nor2 {nor2 aoi21}}

proc gate {kind role output connections {extra {}}} {
  set sources {}
  foreach {pin net} $connections {
    set source [driver $net]
    if {$source ne "NULL"} {
      lappend sources [centre [$source getInst]]
    }
  }
  set kinds [expr {[dict exists $::alternatives $kind] ? [dict get $::alternatives $kind] : [list $kind]}]
  set cell [take_spare $kinds $role [concat $sources $extra]]
  set master [[$cell getMaster] getName]
  foreach {pin net} $connections {
    if {$kind in {nand2 nor2} && ([string match AOI21* $master] || [string match OAI21* $master])} {
      set pins [dict get {A {A1 A2} B B} $pin]
    } else {
      set pins [list $pin]
    }
    foreach target $pins {
      attach $cell $target $net
    }
  }
  set net [new_net $output]
  attach $cell [expr {[string match SDFH* $master] ? "QN" : "Y"}] $net
  return $net
}

# RESET
# The core reset's tree from its mux down through buffers and inverters: each net with its
# polarity and the place of its driver.
proc reset_nets {} {
  set found {}
  set queue [list [list [[[inst u_core_reset.u_mux] findITerm Y] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    lappend found [list $net $polarity [centre [[driver $net] getInst]]]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
      }
    }
  }
  return $found
}

proc nearest_reset {place} {
  set best NULL
  set best_distance 1e9
  foreach item $::resets {
    lassign $item net polarity driver_place
    set d [distance $driver_place $place]
    if {$polarity == 0 && $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

set resets [reset_nets]

# REGISTER BLOCK SIGNALS
# Registers give QN only, so most are complements (suffix _n).
set register_place [centre [inst {u_regs.direction$_DFF_P_}]]
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net "u_regs.access_addr\[$bit\]\$_DFF_P_" QN]
}
set write_n [pin_net {u_regs.access_write$_DFF_P_} QN]
set error_n [pin_net {u_regs.error$_DFF_P_} QN]
set direction_n [pin_net {u_regs.direction$_DFF_P_} QN]
set wdata0_n [pin_net {u_regs.access_wdata[0]$_DFF_P_} QN]
set execute [pin_net u_regs.u_answer_gate.u_cell ENA]
set read0 [pin_net {u_regs.rdata[0]$_DFF_P_} D]

# CONTROL DECODE
# 0x013C or 0x023C: bits 15-10, 7, 6, 1 and 0 low, bits 5-2 high, and bits 9 and 8 unequal. The
# decode is registered like the select, so only a flop's output runs on to the write and read logic.
set pairs {{15 14} {13 12} {11 10} {7 6} {1 0}}
set index 0
foreach pair $pairs {
  lassign $pair a b
  set low_pair($index) [gate nand2 "decode_low_$index" eco_decode_low_$index [list A $address_n($a) B $address_n($b)]]
  incr index
}
set high_upper [gate nor2 decode_high_upper eco_decode_high_upper [list A $address_n(5) B $address_n(4)]]
set high_lower [gate nor2 decode_high_lower eco_decode_high_lower [list A $address_n(3) B $address_n(2)]]
set base_bits [gate xor2 decode_base eco_decode_base [list A $address_n(9) B $address_n(8)]]
set low_first [gate nor2 decode_low_first eco_decode_low_first [list A $low_pair(0) B $low_pair(1)]]
set low_second [gate nor2 decode_low_second eco_decode_low_second [list A $low_pair(2) B $low_pair(3)]]
set high_n [gate nand2 decode_high eco_decode_high_n [list A $high_upper B $high_lower]]
set low_third [gate nor2 decode_low_third eco_decode_low_third [list A $low_pair(4) B $high_n]]
set part_first_n [gate nand2 decode_part_first eco_decode_part_first_n [list A $low_first B $low_second]]
set part_second_n [gate nand2 decode_part_second eco_decode_part_second_n [list A $low_third B $base_bits]]
set ctrl_selected [gate nor2 ctrl_selected eco_ctrl_selected [list A $part_first_n B $part_second_n]]

set flops(select) [take_spare sdfh ctrl_select [list [centre [[driver $ctrl_selected] getInst]]]]
set ctrl_select_n [new_net eco_ctrl_select_n]
attach $flops(select) QN $ctrl_select_n
attach $flops(select) D $ctrl_selected
set ctrl_select [gate inv ctrl_select eco_ctrl_select [list A $ctrl_select_n]]

# ERROR ANSWER
# The control register's address errs in the decode, and its select clears the error.
set err_flop [inst {u_regs.err$_DFF_P_}]
set err_next [gate nor2 err_next eco_err_next [list A $error_n B $ctrl_select] [list [centre $err_flop]]]
attach $err_flop D $err_next

# WRITE ENABLES
set write_ctrl [gate nor2 write_ctrl eco_write_ctrl [list A $write_n B $ctrl_select_n]]
set write_enable [gate ao22 write_enable eco_write_enable [list A1 $execute A2 $write_ctrl]]
set write_enable_n [gate nand2 write_enable_n eco_write_enable_n [list A $execute B $write_ctrl]]
set load(h2f) [gate ao22 write_h2f eco_write_h2f [list A1 $write_enable A2 $direction_n]]
set load(f2h) [gate nor2 write_f2h eco_write_f2h [list A $write_enable_n B $direction_n]]

# FILL_OFF BITS
# Each bit's flop stands by the register block, so its load mux and reset are local, and its
# output runs on to the gate on its direction's fill condition.
set directions {h2f f2h}
foreach direction $directions {
  set flop [take_spare sdfh "fill_off_$direction" [list $register_place [centre [[driver $load($direction)] getInst]]]]
  set flop_place [centre $flop]
  set fill_off_n($direction) [new_net eco_fill_off_n_$direction]
  attach $flop QN $fill_off_n($direction)
  set load_n [gate inv "write_${direction}_n" eco_write_${direction}_n [list A $load($direction)] [list $flop_place]]
  set next_n [gate ao22 "fill_off_${direction}_mux" eco_fill_off_${direction}_next_n \
    [list A1 $load($direction) A2 $wdata0_n B1 $load_n B2 $fill_off_n($direction)] [list $flop_place]]
  set reset_net [nearest_reset $flop_place]
  set next [gate nor2 "fill_off_${direction}_reset" eco_fill_off_${direction}_next \
    [list A $reset_net B $next_n] [list $flop_place]]
  attach $flop D $next
  set flops($direction) $flop
  puts $record "reset of [$flop getName]: [$reset_net getName]"
}

# FILL CONDITION
# The stale flop's D is NOR2 of the reset and the stale term's complement. The term's complement
# is ANDed with the bit's complement ahead of that gate, so while the bit is set every fill drops
# as a stale one.
foreach direction $directions {
  set stale_flop [inst "u_${direction}.u_ptt.fill_stale\$_SDFF_PP0_"]
  set stale_gate [[driver [pin_net [$stale_flop getName] D]] getInst]
  set reset_pin ""
  foreach pin {A B} {
    if {[reset_polarity [[$stale_gate findITerm $pin] getNet]] == 0} {
      set reset_pin $pin
    }
  }
  if {$reset_pin eq "" || ![string match NOR2* [[$stale_gate getMaster] getName]]} {
    error "fill_stale of $direction: its D is not NOR2 of the reset and the stale term"
  }
  set term_pin [expr {$reset_pin eq "A" ? "B" : "A"}]
  set stale_term_n [[$stale_gate findITerm $term_pin] getNet]
  puts $record "fill_stale $direction: D from [$stale_gate getName], reset on $reset_pin, stale term complement [$stale_term_n getName] on $term_pin"
  set kept_n [gate ao22 "fill_drop_$direction" eco_fill_keep_$direction \
    [list A1 $stale_term_n A2 $fill_off_n($direction)] [list [centre $stale_flop]]]
  attach $stale_gate $term_pin $kept_n
}

# READ DATA
# Bit 0 of the read value ends in NOR2 of the other registers' terms and the zeroing of writes and
# errors. An OAI21 takes its place on the answer flop's D, with the control read term as its third
# input: ~((terms | zeroing) & ~term) keeps every other read and adds the control bit, which the
# zeroing would clear. The NOR2 keeps its inputs and drives nothing.
set read_flop [inst {u_regs.rdata[0]$_DFF_P_}]
set read_gate [[driver [pin_net [$read_flop getName] D]] getInst]
if {![string match NOR2* [[$read_gate getMaster] getName]]} {
  error "rdata\[0\]: its D is not driven by a NOR2"
}
set direction [gate inv direction eco_direction [list A $direction_n]]
set fill_off_selected [gate aoi22 read_fill_off eco_read_fill_off \
  [list A1 $direction A2 $fill_off_n(f2h) B1 $direction_n B2 $fill_off_n(h2f)] [list $register_place]]
set read_ctrl [gate ao22 read_ctrl eco_read_ctrl [list A1 $write_n A2 $ctrl_select]]
set read_term_n [gate nand2 read_term eco_read_term_n [list A $fill_off_selected B $read_ctrl]]
set read0_new [gate oai21 read_data0 eco_read_data0 \
  [list A1 [[$read_gate findITerm A] getNet] A2 [[$read_gate findITerm B] getNet] B $read_term_n] \
  [list [centre $read_flop] [centre $read_gate]]]
attach $read_flop D $read0_new
puts $record "rdata\[0\]: NOR2 [$read_gate getName] replaced on D"

# The gate's spare stands farther from the AND5 ahead of it and from the flop than the NOR2 did.
# The answer flop of bit 0 takes its clock through the nearest BUFx4, a later capture that gives
# the path its margin back. Its hold has room (the answer holds from EXECUTE until the request falls).
set read_clock [gate buf read_clock eco_read_clock [list A [pin_net [$read_flop getName] CLK]] [list [centre $read_flop]]]
attach $read_flop CLK $read_clock

# CLOCK AND SCAN OF THE NEW FLOPS
# Each flop takes the nearest leaf of the flops' tree with no clock gate above it. It joins the
# scan chain link nearest to it on that leaf: the link's SI net moves to the flop's SI, the
# flop's QN drives the link's far flop, and the flop's SE takes the far flop's scan_en branch.
proc leaf_nets {} {
  set leaves [dict create]
  foreach cell [$::block getInsts] {
    set name [$cell getName]
    if {[string match ${::spare_prefix}* $name] || ![string match SDFH* [[$cell getMaster] getName]]} {
      continue
    }
    set net [[$cell findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set source [driver $net]
    if {$source ne "NULL" && [free_running $net]} {
      dict set leaves [$net getName] [centre [$source getInst]]
    }
  }
  return $leaves
}

# The scan-in port that a chain flop's SI comes from, and the flop's place in the chain.
proc chain_of {flop} {
  set position 0
  set net [[$flop findITerm SI] getNet]
  for {set step 0} {$step < 5000} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $position]
    }
    set cell [[driver $net] getInst]
    if {[$cell findITerm SI] ne "NULL"} {
      incr position
      set net [[$cell findITerm SI] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  error "no scan-in port above [$flop getName]"
}

# Flops of every chain by its scan-in port, counted back from each scan-out port.
proc chain_lengths {} {
  set lengths [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set length 0
    set net [$bterm getNet]
    for {set step 0} {$step < 5000} {incr step} {
      if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [driver $net] eq "NULL")} {
        break
      }
      set cell [[driver $net] getInst]
      if {[$cell findITerm SI] ne "NULL"} {
        incr length
        set net [[$cell findITerm SI] getNet]
      } else {
        set net [[$cell findITerm A] getNet]
      }
    }
    foreach head [$net getBTerms] {
      if {[string match scan_in* [$head getName]]} {
        dict set lengths [$head getName] $length
      }
    }
  }
  return $lengths
}

set leaves [leaf_nets]
set chain_flops {}
foreach cell [$block getInsts] {
  if {[string match ${spare_prefix}* [$cell getName]] || [$cell findITerm SI] eq "NULL"} {
    continue
  }
  set clock [[$cell findITerm CLK] getNet]
  if {$clock ne "NULL" && [dict exists $leaves [$clock getName]]} {
    lappend chain_flops $cell
  }
}
set used_chains {}
foreach role {select h2f f2h} {
  set flop $flops($role)
  set place [centre $flop]
  set leaf ""
  set leaf_distance 1e9
  dict for {name driver_place} $leaves {
    set d [distance $driver_place $place]
    if {$d < $leaf_distance} {
      set leaf $name
      set leaf_distance $d
    }
  }
  set leaf_net [$block findNet $leaf]
  attach $flop CLK $leaf_net
  puts $record [format "clock of %s: %s, leaf driver %.1f um away" [$flop getName] $leaf $leaf_distance]

  # Nearest chain flop on a free-running leaf, in a chain that this change has not lengthened yet.
  set far NULL
  set far_distance 1e9
  foreach cell $chain_flops {
    set d [distance [centre $cell] $place]
    if {$d < $far_distance} {
      lassign [chain_of $cell] port position
      if {$port ni $used_chains} {
        set far $cell
        set far_distance $d
        set far_port $port
      }
    }
  }
  if {$far eq "NULL"} {
    error "no chain flop for [$flop getName]"
  }
  lappend used_chains $far_port
  set link [[$far findITerm SI] getNet]
  set near [[driver $link] getInst]
  attach $flop SI $link
  attach $far SI [[$flop findITerm QN] getNet]
  attach $flop SE [[$far findITerm SE] getNet]
  puts $record [format "scan of %s: chain from %s, between %s and %s (%.1f um)" \
    [$flop getName] $far_port [$near getName] [$far getName] $far_distance]
}
set lengths [chain_lengths]
puts $record "chain lengths: [lsort -integer [dict values $lengths]]"

close $record
puts "eco: [llength $taken] spares used, $changed_pins pins connected, [llength $touched] nets touched"

# ROUTING
# Only the touched nets lose their wires. Fill, cells and every other wire stay, and the router
# reroutes a neighbour only where it must make room.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

proc route_touched {round} {
  set names [open $::eco_dir/reports/nets_touched.txt a]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::touched] {
    puts $names "$round [$net getName]"
  }
  close $names
  foreach net $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::eco_dir/reports/route_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  set violations [router_violations $report]
  set unrouted [unrouted_nets]
  puts "eco: routing round $round, [llength $::touched] nets, $violations router violations, [llength $unrouted] nets without wire"
  set faults {}
  if {$violations > 0} {
    lappend faults [list routing rules "$violations markers left by the router, in $report"]
  }
  foreach net [lrange $unrouted 0 19] {
    lappend faults [list routing opens "net $net has no wire"]
  }
  stop_on_faults $faults
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::eco_dir/final.spef
  read_spef $::eco_dir/final.spef
}

# Every endpoint of the change: the new flops' D and SI, the changed D pins, and the SI pins that
# the new flops now drive.
proc change_endpoints {} {
  set endpoints {}
  foreach endpoint [list {u_h2f.u_ptt.fill_stale$_SDFF_PP0_/D} {u_f2h.u_ptt.fill_stale$_SDFF_PP0_/D} \
    {u_regs.rdata[0]$_DFF_P_/D} {u_regs.rdata[0]$_DFF_P_/SI}] {
    lappend endpoints $endpoint
  }
  foreach name $::taken {
    set cell [inst $name]
    foreach pin {D SI} {
      if {[$cell findITerm $pin] ne "NULL" && "$name/$pin" ni $endpoints} {
        lappend endpoints "$name/$pin"
      }
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set endpoint "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[[$load getMTerm] getName] in {D SI} && [string map {\\ ""} $endpoint] ni [lmap item $endpoints {string map {\\ ""} $item}]} {
          lappend endpoints $endpoint
        }
      }
    }
  }
  return $endpoints
}

proc endpoint_slack {endpoint side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set worst 1e9
  foreach mode $::timing_modes {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay $side -scenes [timing_scene $mode $corner] -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

route_touched 1

# HOLD
# A new endpoint under the ECO stage's hold margin at FF gets a hold buffer of the nearest cluster
# ahead of its pin, and the changed nets are routed again.
set short {}
foreach endpoint [change_endpoints] {
  set slack [endpoint_slack $endpoint min]
  if {$slack < $eco_hold_margin} {
    lappend short [list $endpoint $slack]
  }
}
if {[llength $short]} {
  set record [open $eco_dir/reports/spares_used.txt a]
  set touched {}
  global_route -start_incremental
  foreach item $short {
    lassign $item endpoint slack
    regexp {^(.*)/([A-Z0-9]+)$} $endpoint -> name pin
    set cell [inst $name]
    set net [[$cell findITerm $pin] getNet]
    set delayed [gate hb1 "hold_[string map {/ _} $endpoint]" eco_hold_[llength $taken] [list A $net] [list [centre $cell]]]
    attach $cell $pin $delayed
    puts $record [format "hold at FF on %s: %.1f ps before the hold buffer" $endpoint $slack]
  }
  close $record
  route_touched 2
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical $eco_dir/final.v

# TIMING OF THE CHANGE
set setup [worst_scene_slack max]
set hold [worst_scene_slack min]
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, worst of every mode" $setup $hold]
set paths [open $eco_dir/reports/eco_endpoints.txt w]
puts $paths [format "%-72s %10s %10s" endpoint "setup SS" "hold FF"]
foreach endpoint [change_endpoints] {
  puts $paths [format "%-72s %10.1f %10.1f" $endpoint [endpoint_slack $endpoint max] [endpoint_slack $endpoint min]]
}
close $paths
report_checks -path_delay max -scenes slow -through [get_nets eco_*] -group_path_count 10 -format full_clock_expanded -digits 1 > $eco_dir/reports/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -through [get_nets eco_*] -group_path_count 10 -format full_clock_expanded -digits 1 > $eco_dir/reports/eco_hold_paths.txt

# NEW FLOPS' CLOCKS
# Each used spare flop's clock arrival, its skew against the launch of its worst data path and
# against the capture of its worst fan-out path (positive: capture later), and its hold at FF.
set clocks [open $eco_dir/reports/eco_flop_clocks.txt w]
puts $clocks [format "%-20s %-22s %9s %9s %10s %11s %8s" flop leaf "late SS" "early FF" "skew data" "skew fanout" "hold FF"]
foreach role {select h2f f2h} {
  set name [$flops($role) getName]
  set clock_pin [get_pins $name/CLK]
  set late [clock_arrival $clock_pin slow late]
  set early [clock_arrival $clock_pin fast early]
  set launch [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max -scenes slow -group_path_count 1] 0]
  set launch_skew [expr {$late - [clock_arrival [$launch startpoint] slow late]}]
  set capture [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] 0]
  set capture_pin [get_pins [get_full_name [get_cells -of_objects [$capture endpoint]]]/CLK]
  set capture_skew [expr {[clock_arrival $capture_pin slow late] - $late}]
  puts $clocks [format "%-20s %-22s %9.1f %9.1f %10.1f %11.1f %8.1f" $name [[[$flops($role) findITerm CLK] getNet] getName] \
    $late $early $launch_skew $capture_skew [endpoint_slack $name/D min]]
}
close $clocks

dict set figures spares_used [llength $taken]
dict set figures nets_touched [llength [split [string trim [read [set touched_file [open $eco_dir/reports/nets_touched.txt]]]] "\n"]]
close $touched_file
write_summary fill_off [dict merge [clock_figures] $figures [spare_figures]]
