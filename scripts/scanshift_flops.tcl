lassign $argv netlist_file include_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

# SCAN FLOPS
# Each scan flop's held bit is the complement of its QN net, read from the top of the netlist.
set output [open $include_file w]
puts $output "function automatic void read_flops(ref logic held \[string\]);"
set count 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> name pins]} {
    continue
  }
  set name [string trimleft $name "\\"]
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
if {$count == 0} {
  exit 1
}
