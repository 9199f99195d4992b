# Makes a timing model optimistic at one port: the hold arcs of host_rx_valid ask 20 ps less than
# the block does. The model check must fail on the file that this leaves in place.
set file [lindex $argv 0]
set in [open $file]
set text [read $in]
close $in

set pin [string first {pin("host_rx_valid")} $text]
set hold [string first {timing_type : hold_rising;} $text $pin]
set ends [lmap mark {{timing() } {pin(}} { string first $mark $text $hold }]
set end [tcl::mathfunc::min {*}[lmap at $ends { expr {$at < 0 ? [string length $text] : $at} }]]
if {$pin < 0 || $hold < 0} {
    puts stderr "no hold arc of host_rx_valid in $file"
    exit 1
}

set arc [string range $text $hold [expr {$end - 1}]]
set tables [regexp -all -inline {values\([^)]*\)} $arc]
foreach table $tables {
    set shifted [subst -nobackslashes -novariables [regsub -all -- {-?\d+(\.\d+)?} $table {[format %.2f [expr {\0 - 20.0}]]}]]
    set arc [string map [list $table $shifted] $arc]
}
if {[llength $tables] == 0} {
    puts stderr "no table in the hold arc of host_rx_valid in $file"
    exit 1
}
set out [open $file w]
puts -nonewline $out [string replace $text $hold [expr {$end - 1}] $arc]
close $out
puts "shifted [llength $tables] hold tables of host_rx_valid by -20 ps in $file"
