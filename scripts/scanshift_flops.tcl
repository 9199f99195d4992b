lassign $argv netlist_file include_file

set channel [open $netlist_file]
set text [read $channel]
close $channel
set statements [split $text ";"]

# TIED NETS
# The nets of the tie cells' outputs.
set tied [dict create]
foreach statement $statements {
  if {[regexp {^\s*TIE(HI|LO)\w+\s+\S+\s*\(\s*\.[HL]\(\s*(\\\S+|[\w\[\]$]+)\s*\)\s*\)\s*$} $statement -> level net]} {
    dict set tied [string trimleft $net "\\"] 1
  }
}

# SCAN FLOPS
# Each scan flop's held bit is the complement of its QN net, read from the top of the netlist.
# Unused spare flops are on no chain and their QN is open, so their clock, on a tie cell's net or
# a constant, leaves them out. A spare flop that a metal-only change clocks is read like any other.
set output [open $include_file w]
puts $output "function automatic void read_flops(ref logic held \[string\]);"
set count 0
set spare_count 0
foreach statement $statements {
  if {![regexp {^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> name pins]} {
    continue
  }
  set name [string trimleft $name "\\"]
  if {[regexp {\.CLK\(\s*(\\\S+|[\w\[\]$]+|[01]?'b[01])\s*\)} $pins -> clock]
      && ([regexp {'b} $clock] || [dict exists $tied [string trimleft $clock "\\"]])} {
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
puts "unused spare flops left out: $spare_count"
if {$count == 0} {
  exit 1
}
