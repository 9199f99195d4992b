lassign $argv netlist_file include_file
source flow/settings.tcl

set channel [open $netlist_file]
set text [read $channel]
close $channel

# SCAN FLOPS
# Each scan flop's held bit is the complement of its QN net, read from the top of the netlist.
# Spare flops are on no chain and their QN is open, so their prefix leaves them out.
set output [open $include_file w]
puts $output "function automatic void read_flops(ref logic held \[string\]);"
set count 0
set spare_count 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> name pins]} {
    continue
  }
  set name [string trimleft $name "\\"]
  if {[string match $spare_prefix* $name]} {
    incr spare_count
    continue
  }
  if {![regexp {\.QN\(\s*(\\\S+|[\w\[\]]+)\s*\)} $pins -> net]} {
    puts "scan flop $name has no QN net"
    exit 1
  }
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  puts $output "  held\[\"$name\"\] = !u_dut.$net;"
  incr count
}
puts $output "endfunction"
close $output

puts "$count scan flops in $netlist_file"
puts "spare flops left out: $spare_count"
if {$count == 0} {
  exit 1
}
