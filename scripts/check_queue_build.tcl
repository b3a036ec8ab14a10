# Usage: tclsh scripts/check_queue_build.tcl QUEUES_PER_LINK MIN_CELLS BENCH_LOG_DIR NETLIST
# Passes only if every bench run in BENCH_LOG_DIR reports QUEUES_PER_LINK queues per link and the
# synthesized NETLIST holds more than MIN_CELLS cell instances, macros included.
lassign $argv queues min_cells log_dir netlist
if {[llength $argv] != 4 || ![string is integer -strict $queues] || ![string is integer -strict $min_cells]} {
  puts stderr "usage: check_queue_build.tcl QUEUES_PER_LINK MIN_CELLS BENCH_LOG_DIR NETLIST"
  exit 2
}
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# BENCH RUNS
set logs [lsort [glob -nocomplain -directory $log_dir run.*.log]]
if {[llength $logs] == 0} {
  fail "no bench run logs in $log_dir"
}
foreach log $logs {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set run [string range [file rootname [file tail $log]] 4 end]
  if {![regexp {, (\d+) queues per link} $text -> reported]} {
    fail "$run: no queue count reported"
  } elseif {$reported != $queues} {
    fail "$run: $reported queues per link, not $queues"
  } else {
    puts "$run: $reported queues per link"
  }
}

# NETLIST
if {![file exists $netlist]} {
  fail "no netlist at $netlist"
} else {
  set cells 0
  set macros 0
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+)\s+\S+\s*\(} $line -> master]} {
      incr cells
      if {[string match fake* $master]} {
        incr macros
      }
    }
  }
  close $handle
  if {$cells > $min_cells} {
    puts "netlist: $cells cells, $macros of them macros, more than $min_cells"
  } else {
    fail "netlist: $cells cells, $macros of them macros, not more than $min_cells"
  }
}

if {$failures > 0} {
  puts "queue build check: $failures failures"
  exit 1
}
puts "queue build check: PASS"
