# SHARED START OF THE SIMULATION CHECKS
# The including script sets check_name first.
proc fail {message} {
  global check_name
  puts "FAIL $message"
  puts "$check_name: FAIL"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# SIMULATOR
# The command comes from the tools include, with {files}, {top} and, for the bench, {plusargs} to fill in
if {![info exists env(SIM_COMMAND)] || [llength $env(SIM_COMMAND)] == 0} {
  fail "SIM_COMMAND is not set"
}
set simulator [lindex $env(SIM_COMMAND) 0]
if {[auto_execok $simulator] eq ""} {
  fail "simulator $simulator is not installed"
}
