source [file join [file dirname [info script]] .. flow lib common.tcl]

# WORST HOLD THROUGH EACH HOLD BUFFER
# Without SPEF, as the recovery stage reads it: own extraction, both modes and corners in one session.
# With SPEF, as the sign-off timer reads it: one mode and corner a session.
set database $::env(DATABASE)
set output $::env(OUTPUT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_db $database
set_layout_rules
if {$spef eq ""} {
  source $flow_dir/lib/mode_scenes.tcl
  set scenes [load_mode_scenes [file rootname $output].spef]
} else {
  set mode $::env(MODE)
  set corner [string tolower $::env(CORNER)]
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set scenes [list $corner]
  if {$mode eq "shift"} {
    set scene_names [list $corner shift_$corner]
  } else {
    set scene_names [list $corner $corner]
  }
}

set handle [open $output w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  foreach scene $scenes {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set label [expr {[info exists scene_names] ? [dict get $scene_names $scene] : $scene}]
    puts $handle [format "%s %s %.2f" $name $label [expr {[[lindex $paths 0] slack] * 1e12}]]
    incr count
  }
}
close $handle
if {$count == 0} {
  puts "no hold buffer with a timed path"
  exit 1
}
puts "$count slacks written to $output"
