if {$argc < 2} {
  puts stderr "usage: check_four_state.tcl OUT_DIR SOURCE..."
  exit 2
}
set argv [lassign $argv out_dir]
set sources $argv
set script_dir [file dirname [file normalize [info script]]]
set started [clock milliseconds]

set check_name "four-state check"
source [file join [file dirname [file normalize [info script]]] sim_check.tcl]

# FILE LIST
file mkdir $out_dir
set file_list $out_dir/files.f
set handle [open $file_list w]
foreach path [concat $sources [list $script_dir/four_state_tb.sv]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  puts $handle [file normalize $path]
}
close $handle

# SIMULATION
set command [string map [list {{files}} $file_list {{top}} four_state_tb] $env(SIM_COMMAND)]
set log $out_dir/four_state.log
set status [catch {exec {*}$command > $log 2>@1} message]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# RESULT
if {![file readable $log]} {
  fail "no log from the simulation"
}
set handle [open $log r]
set text [read $handle]
close $handle
foreach line [split $text \n] {
  if {[regexp {^(unknown:|register 0x|four-state:)} $line]} {
    puts $line
  }
}
puts [format "simulation: %.1f s, log %s" $seconds $log]
if {$status != 0} {
  fail "simulation exited with an error: [lindex [split $message \n] 0]"
}
if {![regexp -line {^four-state: \d+ init cycles, (\d+) of (\d+) descriptors out, (\d+) core samples, (\d+) register samples, (\d+) unknown, (\d+) register errors$} \
    $text -> dequeued accepted core_samples register_samples unknown register_errors]} {
  fail "no summary line in $log"
}
if {$core_samples == 0 || $register_samples == 0} {
  fail "outputs were never sampled"
}
if {![regexp -line {^four-state check: PASS$} $text]} {
  fail "no pass line in $log"
}
puts "four-state check: PASS"
