# FAILING ENDPOINTS BY CONE
# Every setup endpoint at the slow corner with less than LIMIT ps of slack, grouped by cone: the
# register or clock gate that it ends on, with bit and generate indices taken out, so that the 32
# bits of every event counter are one cone. Clock-gate enables are endpoints like any other. Each
# cone gets its endpoint count, WNS and TNS, and its worst path's start, logic depth and slack.
#   DATABASE    layout database (.odb)
#   PARASITICS  placement, none, extract or a SPEF file, as load_parasitics takes them
#   SDC_FILE    constraints of the functional mode
#   LIMIT       ps; ends under it are listed (0: the failing ends)
#   OUTPUT      report file; OUTPUT with .tsv in place of its extension gets one row an endpoint
source [file join [file dirname [info script]] .. flow lib common.tcl]

set limit $::env(LIMIT)
set output $::env(OUTPUT)
read_db $::env(DATABASE)
set_layout_rules
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics $::env(PARASITICS)
load_parasitics $parasitics [file rootname $output].spef
read_sdc $sdc_file

# ENDPOINTS
# One line an endpoint in the end format: the pin, required and arrival times, and the slack
with_output_to_variable text {
  report_checks -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -format end -digits 2
}
set ends {}
set unparsed 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?$} $line -> pin required arrival slack]} {
    lappend ends [list $pin $slack]
  } elseif {$line ne "" && ![regexp {^(Endpoint|-+|Group|Scene|Path Group|Path Type|No paths)} $line]} {
    if {[regexp {[0-9]} $line] && ![regexp {^[A-Za-z ]+:} $line]} {
      puts "unparsed: $line"
      incr unparsed
    }
  }
}
if {$unparsed > 0} {
  error "$unparsed lines of the endpoint report not read"
}

# CONES
# Instance and pin of an endpoint; a port has no instance
proc endpoint_parts {pin} {
  set name [string map {\\ {}} $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list {} $name]
  }
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# The endpoint's instance without the synthesis suffix, its bit indices and its generate indices
proc cone_of {pin} {
  lassign [endpoint_parts $pin] inst name
  if {$inst eq ""} {
    return "port $name"
  }
  regsub {\$_[A-Za-z0-9_]+_$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {[*]} inst
  return $inst
}

proc pin_class {pin} {
  lassign [endpoint_parts $pin] inst pin_name
  if {$inst eq ""} {
    return output
  }
  if {[is_macro_instance $inst]} {
    return macro
  }
  switch -- $pin_name {
    ENA { return "clock-gate enable" }
    SI { return "scan input" }
    default { return flop }
  }
}

set cones [dict create]
set rows [open [file rootname $output].tsv w]
puts $rows "endpoint\tclass\tcone\tslack_ps"
foreach end $ends {
  lassign $end pin slack
  set cone [cone_of $pin]
  set class [pin_class $pin]
  puts $rows "$pin\t$class\t$cone\t$slack"
  if {![dict exists $cones $cone]} {
    dict set cones $cone [dict create count 0 wns 1e9 tns 0.0 worst {} class $class]
  }
  dict with cones $cone {
    incr count
    if {$slack < $wns} {
      set wns $slack
      set worst $pin
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
}
close $rows

# WORST PATH OF EACH CONE
# Its start point and the number of cells between start and end
proc path_summary {pin} {
  with_output_to_variable text {report_checks -path_delay max -scenes ss -to [get_pins $pin] -format full -digits 1}
  set start "-"
  regexp {Startpoint: (\S+)} $text -> start
  set cells 0
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)/\S+ \((\S+)\)} $line -> inst cell]} {
      incr cells
    }
  }
  return [list $start [expr {$cells / 2}]]
}

set order [lsort -real -index 1 [lmap cone [dict keys $cones] { list $cone [dict get $cones $cone tns] }]]
set handle [open $output w]
puts $handle [format "setup endpoints at SS under %s ps: %d in %d cones; constraints %s, parasitics %s" \
  $limit [llength $ends] [dict size $cones] $sdc_file $parasitics]
set total_tns 0.0
set worst_all 1e9
foreach end $ends {
  set slack [lindex $end 1]
  if {$slack < 0} {
    set total_tns [expr {$total_tns + $slack}]
  }
  set worst_all [expr {min($worst_all, $slack)}]
}
if {[llength $ends] > 0} {
  puts $handle [format "WNS %.1f ps, TNS %.1f ps" $worst_all $total_tns]
}
puts $handle [format "%-64s %-18s %5s %8s %10s  %s" cone class ends WNS TNS "worst path: start, cells"]
foreach item $order {
  set cone [lindex $item 0]
  dict with cones $cone {
    lassign [path_summary $worst] start depth
    puts $handle [format "%-64s %-18s %5d %8.1f %10.1f  %s, %d" $cone $class $count $wns $tns \
      [string map {\\ {}} $start] $depth]
  }
}
close $handle
puts "written $output"
