if {$argc < 4} {
  puts stderr "usage: check_bench.tcl DESIGN_JSON RTL_DIR CHECK_FILE OUT_DIR MODEL..."
  exit 2
}
set argv [lassign $argv design_file rtl_dir check_file out_dir]
set models $argv
set started [clock milliseconds]

set check_name "bench checks"
source [file join [file dirname [file normalize [info script]]] sim_check.tcl]

if {[auto_execok timeout] eq ""} {
  fail "timeout is not installed"
}
set jobs 4
if {[info exists env(BENCH_JOBS)]} {
  set jobs $env(BENCH_JOBS)
}

# DESIGN DESCRIPTION
if {[catch {package require json}]} {
  fail "the Tcl json package is not installed"
}
if {[catch {json::json2dict [read_file $design_file]} design]} {
  fail "cannot parse $design_file: $design"
}
foreach key {files bench clocks} {
  if {![dict exists $design $key]} {
    fail "$design_file has no $key"
  }
}
set bench [dict get $design bench]
foreach key {top files inc plusargs seconds} {
  if {![dict exists $bench $key]} {
    fail "$design_file has no bench $key"
  }
}
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set seconds [dict get $bench seconds]

# Every listed run, or those named in BENCH_RUNS
set runs [dict get $bench plusargs]
if {[info exists env(BENCH_RUNS)] && [llength $env(BENCH_RUNS)] > 0} {
  foreach wanted $env(BENCH_RUNS) {
    if {[lsearch -exact $runs $wanted] < 0} {
      fail "run $wanted is not listed in $design_file"
    }
  }
  set runs $env(BENCH_RUNS)
}
if {[llength $runs] == 0} {
  fail "no runs listed in $design_file"
}

# FILE LIST
# Models first, then the RTL from RTL_DIR under the names that the design lists, the bench and the bound checks
file mkdir $out_dir
set file_list $out_dir/files.f
set paths {}
foreach path $models {
  lappend paths $path
}
foreach path [dict get $design files] {
  lappend paths [file join $rtl_dir [file tail $path]]
}
foreach path [dict get $bench files] {
  lappend paths $path
}
lappend paths $check_file
set handle [open $file_list w]
foreach path $paths {
  if {![file readable $path]} {
    close $handle
    fail "cannot read $path"
  }
  puts $handle [file normalize $path]
}
foreach path [dict get $bench inc] {
  puts $handle "+incdir+[file normalize $path]"
}
# The design's defines, such as the queue count of a derivative
if {[dict exists $design defines]} {
  dict for {name value} [dict get $design defines] {
    puts $handle "+define+$name=$value"
  }
}
close $handle

# RUNS
# At most $jobs side by side, each under the bench's own time limit
set check_messages {{bank choice:} {release buffer of bank} {slot claims:} {refresh source:}}
set waiting $runs
set running 0
set finished 0
set failed 0

proc log_name {plusargs} {
  return [string map {+ {} { } ,} $plusargs]
}

proc start_run {} {
  global waiting running env file_list bench period_ns seconds out_dir runs_of started_at log_of
  set plusargs [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  set extra ""
  if {[info exists env(BENCH_PLUSARGS)]} {
    set extra " $env(BENCH_PLUSARGS)"
  }
  set command [string map [list {{files}} $file_list {{top}} [dict get $bench top] \
    {{plusargs}} "$plusargs +period_ns=$period_ns$extra"] $env(SIM_COMMAND)]
  set channel [open |[list timeout -k 10 $seconds {*}$command 2>@1] r]
  set log_of($channel) [open $out_dir/[log_name $plusargs].log w]
  set runs_of($channel) $plusargs
  set started_at($channel) [clock milliseconds]
  incr running
  fconfigure $channel -blocking 0
  fileevent $channel readable [list end_run $channel]
}

proc end_run {channel} {
  global running finished failed runs_of started_at out_dir check_messages seconds log_of
  puts -nonewline $log_of($channel) [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log_of($channel)
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
    }
  }
  set plusargs $runs_of($channel)
  set elapsed [expr {([clock milliseconds] - $started_at($channel)) / 1000.0}]
  set log $out_dir/[log_name $plusargs].log
  set text ""
  if {[file readable $log]} {
    set text [read_file $log]
  }

  # A run passes on a clean exit with BENCH PASS and no message of the bound checks
  set reasons {}
  if {$status == 124 || $status == 137} {
    lappend reasons "timed out after $seconds s"
  } elseif {$status != 0} {
    lappend reasons "exit $status"
  }
  if {![regexp -line {^BENCH PASS$} $text]} {
    lappend reasons "no BENCH PASS"
  }
  set found {}
  foreach message $check_messages {
    set lines [regexp -all -inline -line "$message.*\$" $text]
    if {[llength $lines] > 0} {
      lappend reasons "$message [llength $lines] times"
      lappend found [lindex $lines 0]
    }
  }
  set bench_failure [regexp -inline -line {BENCH FAIL.*$} $text]
  if {[llength $reasons] == 0} {
    puts [format "run %s: PASS, %.1f s" $plusargs $elapsed]
  } else {
    incr failed
    puts [format "run %s: FAIL, %s, %.1f s, log %s" $plusargs [join $reasons {, }] $elapsed $log]
    foreach line $found {
      puts "  $line"
    }
    if {[llength $bench_failure] > 0} {
      puts "  [lindex $bench_failure 0]"
    }
    if {$found eq {} && $bench_failure eq {}} {
      puts "  last line: [lindex [split [string trimright $text] \n] end]"
    }
  }
  incr running -1
  incr finished
}

while {[llength $waiting] > 0 || $running > 0} {
  while {[llength $waiting] > 0 && $running < $jobs} {
    start_run
  }
  vwait finished
}

# RESULT
set total [llength $runs]
puts [format "bench checks: %d of %d runs passed, %.1f s, files %s" [expr {$total - $failed}] $total \
  [expr {([clock milliseconds] - $started) / 1000.0}] $file_list]
if {$failed > 0} {
  puts "bench checks: FAIL"
  exit 1
}
puts "bench checks: PASS"
