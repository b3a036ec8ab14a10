source [file join [file dirname [info script]] .. flow lib common.tcl]

# WORST SLACK AT THE ENDS OF THE NEW PATHS
# As the sign-off timer reads them: its parasitics, one mode and corner a session. A pin without a
# timed path in this mode is written as untimed.
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
read_db $::env(DATABASE)
set_layout_rules
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set ends {}
set handle [open $::env(ENDS)]
gets $handle
while {[gets $handle line] >= 0} {
  lappend ends [lindex [split $line \t] 0]
}
close $handle
if {[llength $ends] == 0} {
  puts "no new path ends in $::env(ENDS)"
  exit 1
}

set handle [open $::env(OUTPUT) w]
foreach pin $ends {
  set figures {}
  foreach delay {min max} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1]
    lappend figures [expr {[llength $paths] == 0 ? "untimed" : [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]}]
  }
  puts $handle [join [list $pin $mode [string toupper $corner] {*}$figures] \t]
}
close $handle
puts "[llength $ends] ends written to $::env(OUTPUT)"
