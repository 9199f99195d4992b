# Usage: LAYOUT_DEF=placed.def openroad -exit -no_init scripts/check_scan.tcl

set chain_count 16
set balance_percent 10.0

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

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# FLOPS
# Unused spare flops are on no chain, with SI, SE and the clock tied, so their tied clock leaves
# them out. A spare flop that a metal-only change clocks is a scan flop like any other.
proc tied_clock {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set plain_flops {}
set asynchronous_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" && [tied_clock $inst]} {
        incr spare_flops
    } elseif {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[string match DFFASR* $master]} {
        incr asynchronous_flops
    } elseif {[string match DFF* $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan inputs and output ports that a net reaches through buffers and inverters.
proc reached {start} {
    set flops {}
    set ports {}
    set waiting [list $start]
    while {[llength $waiting] > 0} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend waiting [output_net $inst]
            }
        }
    }
    return [list $flops $ports]
}

# CHAINS
set lengths {}
set broken {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    while 1 {
        # A flop may also drive functional output ports; only the scan outputs end a chain.
        lassign [reached $net] flops ports
        set scan_outs [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $flops] == 0 && $scan_outs eq [list "scan_out\[$chain\]"]} {
            lappend lengths $length
            break
        }
        if {[llength $flops] != 1 || [llength $scan_outs] > 0} {
            lappend broken "chain $chain ends after $length flops at [llength $flops] scan inputs and ports {$scan_outs}"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $chained [$flop getName]]} {
            lappend broken "chain $chain reaches [$flop getName] a second time"
            break
        }
        dict set chained [$flop getName] $chain
        incr length
        set net [output_net $flop]
    }
}
report_result [expr {[llength $broken] == 0}] scan_chains \
    "[llength $lengths] of $chain_count chains run from scan_in to scan_out: [lrange $broken 0 3]"

if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    report_result [expr {[llength $lengths] == $chain_count && $spread <= $balance_percent}] scan_balance \
        [format "lengths %d to %d flops, %.1f%% apart, limit %.0f%%" $shortest $longest $spread $balance_percent]
} else {
    report_result 0 scan_balance "no chain could be traced"
}

set unchained {}
foreach inst $scan_flops {
    if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
report_result [expr {[llength $unchained] == 0 && [llength $plain_flops] == 0}] scan_coverage \
    "[dict size $chained] of [llength $scan_flops] scan flops chained, [llength $unchained] left out: [lrange $unchained 0 3];\
     [llength $plain_flops] flops without scan: [lrange $plain_flops 0 3]; $asynchronous_flops reset synchronizer flops stay out"

puts "unused spare flops left out: $spare_flops"
puts "scan check: $failures failed"
if {$failures > 0} {
    exit 1
}
