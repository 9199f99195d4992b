source flow/settings.tcl
source flow/report.tcl

# The release's final layout, release 1.3's by default.
set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/final.odb"}]
read_db $layout
set block [ord::get_db_block]
set output $::env(SPARE_INVENTORY)

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc plain {name} {
  string map {\\ ""} $name
}

proc register {master} {
  regexp {^(SDFH|DFF)} $master
}

# USED SPARES
# A spare cell is used once a metal-only change connects its output. Its tie cell is used while it
# still ties an input of a used spare or of other logic; one that ties nothing is free again.
set used [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set used [$inst getName] [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ne $spare_tie_cell} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && (![string match $spare_prefix* [$load getName]] || [dict exists $used [$load getName]])} {
      dict set used [$inst getName] $net
    }
  }
}

# CLUSTERS
# Unused spare cells and tie cells by the cluster in their names, such as spare_c12_nand2_0. Used
# ones count as logic, and a used spare flop as a register. A cluster's centre is taken over all
# its cells, used or not, so that it stays where placement put it.
set clusters [dict create]
set kinds [dict create]
set spare_flops {}
set registers {}
set logic {}
set used_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp "^${spare_prefix}c(\\d+)_" $name -> cluster]} {
    set kind [spare_kind [$master getName]]
    dict set kinds $kind [$master getName]
    set free [expr {![dict exists $used $name]}]
    dict lappend clusters $cluster [list $kind [centre $inst] $free]
    if {$free && [register [$master getName]]} {
      lappend spare_flops [list $cluster [centre $inst]]
    }
    if {$free} {
      continue
    }
    if {$kind ne "tie"} {
      set net [dict get $used $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads "``[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]``"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "``[$bterm getName]``"
      }
      lappend used_rows [list "``$name``" c$cluster "``$kind``" "``[plain [$net getName]]``" \
        [expr {[llength $loads] ? [join [lsort $loads] {, }] : "none"}]]
    }
  }
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match TAPCELL* [$master getName]]} {
    lappend logic [list $name [centre $inst]]
    if {[register [$master getName]]} {
      lappend registers [list $name [centre $inst]]
    }
  }
}
if {![dict size $clusters] || ![llength $spare_flops]} {
  error "no spare cells or no unused spare flops named $spare_prefix* in $layout"
}

# Kinds in the order of the settings, then any other, then the tie cells
set order {}
foreach master [dict keys $spare_cluster] {
  lappend order [spare_kind $master]
}
foreach kind [lsort [dict keys $kinds]] {
  if {$kind ni $order && $kind ne "tie"} {
    lappend order $kind
  }
}
lappend order tie

# Each cluster's centre, the mean of its cells' centres
set centres [dict create]
set counts [dict create]
foreach cluster [lsort -integer [dict keys $clusters]] {
  set x 0.0
  set y 0.0
  set cells [dict get $clusters $cluster]
  foreach cell $cells {
    lassign $cell kind place free
    if {$free} {
      dict incr counts $cluster,$kind
    }
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  dict set centres $cluster [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# FREE-RUNNING LEAVES
# Buffers of the tree from the clk port that drive register clock pins, through buffers and
# inverters alone. A clock gate, the test clock mux or any other cell ends the search, so leaves
# behind them are not free-running. A leaf must give the clock's own phase.
set leaves {}
proc free_leaves {net inverted} {
  global leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?BUF} $master]} {
      set output_inverted $inverted
    } elseif {[regexp {^(CK)?INV} $master]} {
      set output_inverted [expr {!$inverted}]
    } else {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {!$output_inverted} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [register [[[$load getInst] getMaster] getName]]} {
          lappend leaves [list [$inst getName] [centre $inst]]
          break
        }
      }
    }
    free_leaves $output $output_inverted
  }
}
free_leaves [[$block findBTerm clk] getNet] 0
if {![llength $leaves]} {
  error "no free-running leaf of clk found"
}

# Each cluster's nearest leaf, from the nearest of its spare flops
set nearest_leaf [dict create]
foreach flop $spare_flops {
  lassign $flop cluster place
  foreach leaf $leaves {
    lassign $leaf name leaf_place
    set length [distance $place $leaf_place]
    if {![dict exists $nearest_leaf $cluster] || $length < [lindex [dict get $nearest_leaf $cluster] 1]} {
      dict set nearest_leaf $cluster [list $name $length]
    }
  }
}

# GREATEST DISTANCES
set register_worst {{} 0.0}
foreach register $registers {
  lassign $register name place
  set least {}
  foreach flop $spare_flops {
    set length [distance $place [lindex $flop 1]]
    if {$least eq {} || $length < $least} {
      set least $length
    }
  }
  if {$least > [lindex $register_worst 1]} {
    set register_worst [list $name $least]
  }
}
set logic_worst {{} 0.0}
foreach cell $logic {
  lassign $cell name place
  set least {}
  dict for {cluster centre} $centres {
    set length [distance $place $centre]
    if {$least eq {} || $length < $least} {
      set least $length
    }
  }
  if {$least > [lindex $logic_worst 1]} {
    set logic_worst [list $name $least]
  }
}
set leaf_worst {{} 0.0}
dict for {cluster leaf} $nearest_leaf {
  if {[lindex $leaf 1] > [lindex $leaf_worst 1]} {
    set leaf_worst [list c$cluster [lindex $leaf 1]]
  }
}

# TABLES
proc table {title header rows} {
  set lines [list "" ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach field $row {
      lappend lines [expr {$first ? "   * - $field" : "     - $field"}]
      set first 0
    }
  }
  return $lines
}

set spare_total 0
set tie_total 0
set rows {}
foreach kind $order {
  set total 0
  foreach cluster [dict keys $centres] {
    if {[dict exists $counts $cluster,$kind]} {
      incr total [dict get $counts $cluster,$kind]
    }
  }
  if {$kind eq "tie"} {
    set tie_total $total
  } else {
    incr spare_total $total
  }
  lappend rows [list "``$kind``" "``[dict get $kinds $kind]``" $total]
}

set lines [list \
  ".. Generated by scripts/spare_inventory.tcl from the final layout (make spare-inventory); do not edit." \
  "" \
  "The final layout holds $spare_total spare cells and $tie_total tie cells in [dict size $centres] clusters, one for\
each [format %.0f $spare_pitch] um square of the core with logic. Every input of a spare cell is tied low through\
its own tie cell, and every output is open. Distances are Manhattan, between cell centres, in um."]
set used_spares [llength $used_rows]
set used_ties [expr {[dict size $used] - $used_spares}]
if {$used_spares > 0} {
  lappend lines "" "Besides these, metal-only changes use $used_spares spare cells, listed in the last table with the\
net that each now drives and its loads, and $used_ties tie cells still tie inputs of used cells. A tie\
cell that ties nothing any more counts as unused. The other tables count only the unused cells, and\
each cluster's nearest clock leaf is taken from its unused spare flops."
}
lappend lines {*}[table "Spare cells by kind" {kind cell count} $rows]

set rows {}
dict for {cluster centre} $centres {
  set row [list c$cluster [format %.1f [lindex $centre 0]] [format %.1f [lindex $centre 1]]]
  foreach kind $order {
    lappend row [expr {[dict exists $counts $cluster,$kind] ? [dict get $counts $cluster,$kind] : 0}]
  }
  lappend rows $row
}
lappend lines {*}[table "Spare cells by cluster" [concat {cluster x y} $order] $rows]

set rows {}
dict for {cluster centre} $centres {
  if {[dict exists $nearest_leaf $cluster]} {
    lassign [dict get $nearest_leaf $cluster] leaf length
    lappend rows [list c$cluster "``$leaf``" [format %.1f $length]]
  } else {
    lappend rows [list c$cluster "no unused spare flop" ""]
  }
}
lappend lines {*}[table "Nearest free-running clock leaf of each cluster, from its nearest spare flop" {cluster leaf distance} $rows]

set rows [list \
  [list "register to its nearest spare flop" "``[plain [lindex $register_worst 0]]``" [format %.1f [lindex $register_worst 1]]] \
  [list "logic cell to the centre of its nearest cluster" "``[plain [lindex $logic_worst 0]]``" [format %.1f [lindex $logic_worst 1]]] \
  [list "cluster to its nearest free-running clock leaf" [lindex $leaf_worst 0] [format %.1f [lindex $leaf_worst 1]]]]
lappend lines {*}[table "Greatest distances" {measure farthest distance} $rows]

if {$used_spares > 0} {
  lappend lines {*}[table "Used spare cells" {cell cluster kind drives loads} [lsort -index 0 $used_rows]]
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts "spare inventory: $spare_total spare cells, $tie_total tie cells, [dict size $centres] clusters, $used_spares spare cells used, written to $output"
