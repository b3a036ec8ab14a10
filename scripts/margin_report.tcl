source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$design/clock.tcl

set report_dir $::env(REPORT_DIR)
set mode [file rootname [file tail $sdc_file]]
file mkdir $report_dir

# FINAL DATABASE
# The constraints are read again after extraction, so that the port budgets count from the mean clock
# arrival on the routed wires. Both corners share the session, as in the target checks, so the budgets
# count from the register nearest the mean at both corners at once. Sign-off picks one for each corner,
# and its port paths can differ from these by several ps.
# PARASITICS=placement times a placed database before the tree, and none a synthesized one.
load_stage $::env(LAYOUT_STAGE)
set_layout_rules
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
load_parasitics $parasitics $report_dir/final.spef
read_sdc $sdc_file
puts "mode $mode, constraints $sdc_file"

# START AND END SETS
# Macros are registers to the timer; they are told apart by their master
set flops {}
set flop_names {}
set macro_types {}
set macro_names {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  if {[is_macro_instance $name]} {
    set master [get_property $cell ref_name]
    dict lappend macro_types $master $cell
    dict set macro_names $name $master
  } else {
    lappend flops $cell
    dict set flop_names $name 1
  }
}
set data_pins {}
set scan_pins {}
foreach pin [get_pins -of_objects $flops -filter "direction == input"] {
  switch [get_property $pin name] {
    CLK - SE {}
    SI { lappend scan_pins $pin }
    default { lappend data_pins $pin }
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_kinds {}
foreach port $inputs {
  dict set port_kinds [get_full_name $port] input
}
foreach port $outputs {
  dict set port_kinds [get_full_name $port] output
}
puts [format "flops %d (data pins %d, scan inputs %d), macros %d in %d types, inputs %d, outputs %d" \
  [llength $flops] [llength $data_pins] [llength $scan_pins] [dict size $macro_names] [dict size $macro_types] \
  [llength $inputs] [llength $outputs]]
# A synthesized netlist has its chains stitched only after placement
foreach {label set} [list flops $flops "flop data pins" $data_pins "scan inputs" $scan_pins macros $macro_names \
  inputs $inputs outputs $outputs] {
  if {[llength $set] == 0 && !($label eq "scan inputs" && $parasitics eq "none")} {
    puts "no margin report: no $label"
    exit 1
  }
}

set starts [list flop $flops input $inputs]
set ends [list flop $data_pins]
if {[llength $scan_pins] > 0} {
  lappend ends "flop scan input" $scan_pins
}
dict for {master cells} $macro_types {
  lappend starts $master $cells
  lappend ends $master $cells
}
lappend ends output $outputs

# Kind of a path's first or last pin: a port, a macro type, a flop or a flop's scan input
proc pin_kind {pin} {
  global port_kinds macro_names
  set name [get_full_name $pin]
  if {[dict exists $port_kinds $name]} {
    return [dict get $port_kinds $name]
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $macro_names $instance]} {
    return [dict get $macro_names $instance]
  }
  if {[string match */SI $name]} {
    return "flop scan input"
  }
  return flop
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Figures of one path: its ends, slack, the launch clock at the start's clock pin, the arrival
# where data leaves the start, the data delay and its cells, the capture clock, the check's own
# time, the pessimism given back and the delay of hold buffers on the path
proc path_figures {path_end scene} {
  global port_kinds
  set points [$path_end points]
  set start [$path_end startpoint]
  set pins [[$path_end path] pins]
  set launch ""
  set at [lsearch -exact $pins $start]
  if {$at >= 0 && $at + 1 < [llength $pins]} {
    set clock_pin [lindex $pins [expr {$at + 1}]]
    if {[get_property $clock_pin direction] eq "input" && [get_full_name [get_cells -quiet -of_objects $clock_pin]] \
      eq [get_full_name [get_cells -quiet -of_objects $start]]} {
      set arrival [clock_pin_arrival $clock_pin $scene [$path_end min_max]]
      if {$arrival ne ""} {
        set launch [ps $arrival]
      }
    }
  }
  set arrivals [lmap point $points { $point arrival }]
  set cells 0
  set hold_delay 0.0
  set index 0
  foreach point $points {
    set pin [$point pin]
    if {$index > 0 && [get_property $pin direction] eq "output" && ![dict exists $port_kinds [get_full_name $pin]]} {
      incr cells
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]] && $index >= 2} {
        set hold_delay [expr {$hold_delay + [lindex $arrivals $index] - [lindex $arrivals $index-2]}]
      }
    }
    incr index
  }
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  return [dict create start [get_full_name $start] end [get_full_name [$path_end endpoint]] \
    slack [ps [$path_end slack]] launch $launch start_arrival [ps $first] data [ps [expr {$last - $first}]] \
    cells $cells capture [ps [$path_end target_clk_arrival]] check [ps [$path_end margin]] \
    crpr [ps [$path_end check_crpr]] hold_buffers [ps $hold_delay]]
}

# Early or late arrival of the clock's rising edge at a register clock pin, in seconds
proc clock_pin_arrival {pin scene side} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($side eq "min" ? $early : $late) * 1e-12}]
}

# Tables of plain columns, each as wide as its longest entry
source [file join [file dirname [info script]] text_table.tcl]
proc write_table {path header rows} {
  set handle [open $path w]
  puts $handle [join [table_lines $header $rows] "\n"]
  close $handle
}

# PATHS BY CLASS
# Setup at SS and hold at FF and SS, the worst endpoints of each class of start and end
set checks {{setup ss max} {hold ff min} {hold ss min}}
set class_rows {}
set untimed_classes {}
set worst_rows {}
foreach check $checks {
  lassign $check kind corner delay
  file delete $report_dir/${mode}_${kind}_$corner.rpt
}
foreach {start_kind start_set} $starts {
  foreach {end_kind end_set} $ends {
    set class "$start_kind to $end_kind"
    set row [list $class]
    set timed 0
    foreach check $checks {
      lassign $check kind corner delay
      set paths [find_timing_paths -from $start_set -to $end_set -path_delay $delay -scenes $corner \
        -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend row -
        continue
      }
      set timed 1
      set figures [path_figures [lindex $paths 0] $corner]
      lappend row [dict get $figures slack]
      lappend worst_rows [list $class "$kind [string toupper $corner]" {*}[dict values $figures]]
      with_output_to_variable text [list report_checks -from $start_set -to $end_set -path_delay $delay \
        -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1]
      set handle [open $report_dir/${mode}_${kind}_$corner.rpt a]
      puts $handle "CLASS $class, $kind at [string toupper $corner]"
      puts $handle $text
      close $handle
    }
    if {$timed} {
      lappend class_rows $row
      puts "class $row"
    } else {
      lappend untimed_classes $class
    }
  }
}
write_table $report_dir/${mode}_classes.txt {class "setup SS" "hold FF" "hold SS"} $class_rows
set handle [open $report_dir/${mode}_classes.txt a]
puts $handle "\nno timed path: [join $untimed_classes {; }]"
close $handle
write_table $report_dir/${mode}_worst.txt {class check start end slack "launch clock" "start arrival" data cells \
  "capture clock" "check time" crpr "hold-buffer delay"} $worst_rows

# HOLD BUFFERS
# Each buffer named hold* by the repair is traced forward to the registers and ports it feeds, and
# classed by the worst hold path through it at FF. Slack without the hold buffers takes their delay,
# with the wire into each, off that path's slack, so it is an estimate that ignores load changes.
if {$mode ne "func"} {
  puts "margin report of $mode written to $report_dir"
  exit 0
}

proc fanout_kinds {pin} {
  global flop_names macro_names port_kinds
  set kinds {}
  set visited {}
  set front [list $pin]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[dict get $port_kinds [get_full_name $port]] eq "output"} {
          dict set kinds output 1
        }
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $visited $name]} {
          continue
        }
        if {[dict exists $flop_names $name]} {
          dict set kinds [expr {[get_property $load name] eq "SI" ? "flop scan input" : "flop"}] 1
        } elseif {[dict exists $macro_names $name]} {
          dict set kinds [dict get $macro_names $name] 1
        } else {
          dict set visited $name 1
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return [lsort [dict keys $kinds]]
}

set buffer_rows {}
set by_feeds {}
set by_class {}
foreach cell [get_cells hold*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set feeds [join [fanout_kinds $output] ", "]
  set row [list [get_full_name $cell] [get_property $cell ref_name] $feeds]
  set class "no timed path"
  set verdict untimed
  foreach corner {ff ss} {
    set paths [find_timing_paths -through $output -path_delay min -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend row - - -
      continue
    }
    set path_end [lindex $paths 0]
    set figures [path_figures $path_end $corner]
    if {$corner eq "ff"} {
      set class "[pin_kind [$path_end startpoint]] to [pin_kind [$path_end endpoint]]"
    }
    set without [expr {[dict get $figures slack] - [dict get $figures hold_buffers]}]
    if {$without < 0} {
      set verdict needed
    } elseif {$verdict eq "untimed"} {
      set verdict "margin only"
    }
    lappend row [dict get $figures slack] [format %.1f $without] [dict get $figures end]
  }
  lappend row $class $verdict
  lappend buffer_rows $row
  dict incr by_feeds $feeds
  dict incr by_class "$class|$verdict"
}
write_table $report_dir/hold_buffers.txt {buffer master feeds "FF slack" "FF without" "FF end" "SS slack" \
  "SS without" "SS end" class verdict} $buffer_rows

set rows {}
dict for {feeds count} $by_feeds {
  lappend rows [list $feeds $count]
}
lappend rows [list all [llength $buffer_rows]]
write_table $report_dir/hold_buffer_feeds.txt {"registers and ports fed" "hold buffers"} $rows

set rows {}
foreach class [lsort -unique [lmap key [dict keys $by_class] { lindex [split $key |] 0 }]] {
  set counts {}
  foreach verdict {needed "margin only" untimed} {
    set key "$class|$verdict"
    lappend counts [expr {[dict exists $by_class $key] ? [dict get $by_class $key] : 0}]
  }
  lappend rows [list $class [tcl::mathop::+ {*}$counts] {*}$counts]
}
lappend rows [list all [llength $buffer_rows] "" "" ""]
write_table $report_dir/hold_buffer_classes.txt {class "hold buffers" "needed for hold" "margin only" untimed} $rows
puts "hold buffers: [llength $buffer_rows]"
foreach row $rows {
  puts "  $row"
}
puts "margin report of $mode written to $report_dir"
