# DRR PATH
# The worst setup path at the slow corner into the deficit counts, and into the clock-gate enables
# of the queue state, which the schedulers' pick and deficit update drive. On a placed database, or
# with UNREPAIRED=1 on a global placement of the scan database without timing repair.
#   DATABASE  stage database (.odb); with UNREPAIRED=1 the scan stage's
#   OUTPUT    report file
source [file join [file dirname [info script]] .. flow lib common.tcl]

read_db $::env(DATABASE)
read_sdc $sdc_file
set_layout_rules
if {[info exists ::env(UNREPAIRED)] && $::env(UNREPAIRED)} {
  # as the place stage, up to its repair
  buffer_ports -inputs -outputs
  global_placement -timing_driven -density $place_density
}
estimate_parasitics -placement

set ends [get_pins -quiet -hierarchical *deficit_count*/D]
set gates [get_pins -quiet -hierarchical *u_queue_state*gate*/ENA]
if {[llength $ends] == 0} {
  error "no deficit count registers found"
}
set handle [open $::env(OUTPUT) w]
puts $handle "deficit count ends: [llength $ends], clock-gate enables: [llength $gates]"
foreach {what pins} [list "deficit counts" $ends "queue clock-gate enables" $gates] {
  if {[llength $pins] == 0} {
    continue
  }
  with_output_to_variable text {report_checks -path_delay max -to $pins -scenes ss -format full -digits 1}
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in the report of $what"
  }
  puts $handle [format "%s: worst slack %.1f ps" $what $slack]
  puts $handle $text
}
close $handle
puts "written $::env(OUTPUT)"
