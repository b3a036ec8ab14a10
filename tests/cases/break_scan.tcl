if {$argc != 4 || [lindex $argv 3] ni {open swap}} {
  puts stderr "usage: break_scan.tcl NETLIST CHAINS OUTPUT open|swap"
  exit 2
}
lassign $argv netlist chain_file output fault

# Three neighbours in the middle of chain 3
set handle [open $chain_file r]
set chain -1
set members {}
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == 3} {
    lappend members [string map {\\ {}} [string trim $line]]
  }
}
close $handle
set middle [expr {[llength $members] / 2}]
lassign [lrange $members $middle [expr {$middle + 2}]] first second third
if {$third eq ""} {
  puts stderr "chain 3 is too short in $chain_file"
  exit 1
}

set handle [open $netlist r]
set lines [split [read $handle] \n]
close $handle

# Line of an instance's scan input and the net on it
proc scan_input {lines name} {
  set start 0
  foreach line $lines {
    if {[string first " \\$name " $line] >= 0} {
      break
    }
    incr start
  }
  if {$start == [llength $lines]} {
    error "instance $name not found"
  }
  for {set index $start} {$index < $start + 12} {incr index} {
    if {[regexp {\.SI\(([^)]*)\)} [lindex $lines $index] -> net]} {
      return [list $index $net]
    }
  }
  error "no scan input on $name"
}

lassign [scan_input $lines $first] first_line first_net
lassign [scan_input $lines $second] second_line second_net
lassign [scan_input $lines $third] third_line third_net

# An open leaves the scan input floating. A swap turns first, second into second, first.
if {$fault eq "open"} {
  lset lines $second_line [string map [list ".SI($second_net)" ".SI()"] [lindex $lines $second_line]]
  puts "scan input of $second left open"
} else {
  lset lines $second_line [string map [list ".SI($second_net)" ".SI($first_net)"] [lindex $lines $second_line]]
  lset lines $first_line [string map [list ".SI($first_net)" ".SI($third_net)"] [lindex $lines $first_line]]
  lset lines $third_line [string map [list ".SI($third_net)" ".SI($second_net)"] [lindex $lines $third_line]]
  puts "$first and $second swapped in chain 3"
}

set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
