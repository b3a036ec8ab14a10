if {$argc < 5} {
  puts stderr "usage: check_scan.tcl NETLIST CHAINS CELL_MODELS OUT_DIR MACRO_MODEL..."
  exit 2
}
set argv [lassign $argv netlist chain_file cell_models out_dir]
set macro_models $argv
set script_dir [file dirname [file normalize [info script]]]
set started [clock milliseconds]

set check_name "scan check"
source [file join [file dirname [file normalize [info script]]] sim_check.tcl]

# CHAIN LIST
set chain_count 0
set chain -1
foreach line [split [read_file $chain_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) \S+ \S+ (\S+) (\d+)$} $line -> chain clock count]} {
    if {$chain != $chain_count} {
      fail "chain $chain listed out of order"
    }
    set listed($chain) $count
    set members($chain) {}
    incr chain_count
    continue
  }
  if {$chain < 0} {
    fail "chain list starts without a chain line: $line"
  }
  lappend members($chain) [string map {\\ {}} [string trim $line]]
}
if {$chain_count != 8} {
  fail "$chain_count chains listed, 8 expected"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $members($chain)] != $listed($chain)} {
    fail "chain $chain lists [llength $members($chain)] flops under a count of $listed($chain)"
  }
}

# SCAN FLOPS OF THE NETLIST
set scan_flops [dict create]
foreach line [split [read_file $netlist] \n] {
  if {[regexp {^\s*(SDF\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
    dict set scan_flops $name 0
  }
}
if {[dict size $scan_flops] == 0} {
  fail "no scan flops in $netlist"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name $members($chain) {
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain lists $name, which is no scan flop of the netlist"
    }
    if {[dict get $scan_flops $name] != 0} {
      fail "$name is listed twice"
    }
    dict set scan_flops $name 1
  }
}
set unchained [dict keys [dict filter $scan_flops value 0]]
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
}
puts "chain list: $chain_count chains, [dict size $scan_flops] scan flops, all in the netlist"

# CHAIN PACKAGE AND PROBE
file mkdir $out_dir
set lengths {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths $listed($chain)
  set longest [expr {max($longest, $listed($chain))}]
}
set handle [open $out_dir/scan_chains.sv w]
puts $handle "package scan_chain_pkg;"
puts $handle "  localparam int CHAIN_COUNT = $chain_count;"
puts $handle "  localparam int MAX_LENGTH = $longest;"
puts $handle "  localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $handle "endpackage"
puts $handle ""
puts $handle "module scan_chain_probe;"
puts $handle "  task automatic sample();"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach name $members($chain) {
    puts $handle "    scan_shift_tb.chain_state\[$chain\]\[$position\] = scan_shift_tb.dut.\\$name .QN;"
    incr position
  }
}
puts $handle "  endtask"
puts $handle "endmodule"
close $handle

# SIMULATION
set file_list $out_dir/files.f
set handle [open $file_list w]
foreach path [concat [list $cell_models] $macro_models [list $netlist $out_dir/scan_chains.sv $script_dir/scan_shift_tb.sv]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  puts $handle [file normalize $path]
}
close $handle

set command [string map [list {{files}} $file_list {{top}} scan_shift_tb] $env(SIM_COMMAND)]
set log $out_dir/scan_shift.log
set status [catch {exec {*}$command > $log 2>@1} message]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# RESULT
set text [read_file $log]
set reported 0
foreach line [split $text \n] {
  if {[regexp {^chain (\d+): length (\d+), measured (-?\d+) and (-?\d+), (\d+) shifts, (\d+) output mismatches, (\d+) snapshots, (\d+) flop mismatches$} \
      $line -> chain length one zero shifts output_errors snapshots flop_errors]} {
    puts $line
    incr reported
  } elseif {[regexp {^(output|flop) mismatch: chain (\d+) position (\d+)} $line -> kind chain position]} {
    puts "$line ([lindex $members($chain) $position])"
  } elseif {[regexp {^output mismatch} $line]} {
    puts $line
  }
}
puts [format "simulation: %.1f s, log %s" $seconds $log]
if {$status != 0} {
  fail "simulation exited with an error: [lindex [split $message \n] 0]"
}
if {$reported != $chain_count} {
  fail "$reported of $chain_count chain results found in $log"
}
if {![regexp -line {^scan shift: PASS$} $text]} {
  fail "no pass line in $log"
}
puts "scan check: PASS"
