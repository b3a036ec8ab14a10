source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

proc check_equivalence {file_list run_dir removed_ports threads wall_seconds} {
  set design $::env(RTL_TOP)

  # eqcheck refuses a path through a symbolic link and inputs in its own folder. Tcl's
  # normalize resolves every link but the last part, which the make rule creates.
  set run_dir [file normalize $run_dir]
  if {![file isdirectory $run_dir] || [file type $run_dir] ne "directory"} {
    error "$run_dir is not a plain folder"
  }
  set input_dir $run_dir/in
  if {![file exists $input_dir/net.v]} {
    error "no netlist at $input_dir/net.v"
  }

  # REFERENCE
  set libraries [kit_liberty SS]
  set library_flags {}
  foreach library $libraries {
    lappend library_flags --lib $library
  }
  set port_flags {}
  foreach port $removed_ports {
    lappend port_flags --remove-port $port
  }
  set handle [open $file_list]
  set sources [split [string trim [read $handle]] "\n"]
  close $handle
  set define_flags {}
  foreach define $::env(RTL_DEFINES) {
    lappend define_flags -D $define
  }
  exec gatesyn ref --top $design {*}$define_flags {*}$library_flags {*}$port_flags --threads $threads \
    --findings $input_dir/ref.findings -o $input_dir/ref.v {*}$sources >@ stdout 2>@ stderr

  # JOB
  # Two asynchronous clocks, so the guard against pulses on clocks and crossings is off
  set job [open $run_dir/job.yaml w]
  puts $job "input_paths:"
  puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
  puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
  puts $job "verilog_design1_top: '$design'"
  puts $job "verilog_design2_top: '$design'"
  puts $job "liberty_files: [quoted $libraries]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock: [quoted {clk reg_clk}]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "threads: $threads"
  puts $job "budget_wall_s: $wall_seconds"
  puts $job "report_json: report.json"
  puts $job "log_file: eqcheck.log"
  close $job

  # CHECK
  cd $run_dir
  file delete eqcheck.out report.json
  set status 0
  if {[catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "eqcheck did not run: $message"
    }
    set status [lindex $code 2]
  }
  set verdict ""
  set handle [open eqcheck.out]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*Verdict:*" $line]} {
      set verdict [string range $line [string first Verdict: $line] end]
    }
  }
  close $handle
  if {$verdict eq ""} {
    error "eqcheck gave exit $status and no verdict"
  }
  puts $verdict
  puts "equivalence: exit $status in $run_dir"
  return $status
}

# Only exit 0 is a proof, and 2 (no answer) can hide a real difference. A fault of this
# script ends as 5, so that it never passes for a proven difference (1).
if {[catch {check_equivalence {*}$argv} status]} {
  puts "equivalence: $status"
  exit 5
}
exit $status
