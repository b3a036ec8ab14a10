set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl

set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [kit_liberty [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Database of one stage, written as .odb and as DEF
proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$stage.odb
  write_def $build_dir/$stage/$stage.def
}

proc load_stage {stage} {
  global build_dir sdc_file
  read_db $build_dir/$stage/$stage.odb
  read_sdc $sdc_file
}

proc set_layout_rules {} {
  global platform_dir dont_use_cells signal_layer_bottom signal_layer_top clock_layer_bottom
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
}

# Centre lines of the vertical mesh straps of one net, in microns, kept off the reserved tracks
proc mesh_strap_centres {net} {
  global mesh_vertical_pitch mesh_vertical_offset
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set start [reserved_window_centre [expr {$x0 + $mesh_vertical_offset}]]
  if {$net eq "VSS"} {
    set start [expr {$start + $mesh_vertical_pitch / 2.0}]
  }
  set centres {}
  for {set x $start} {$x < $x1} {set x [expr {$x + $mesh_vertical_pitch}]} {
    lappend centres $x
  }
  return $centres
}

# The nearest x at or above x that lies halfway between two reserved tracks
proc reserved_window_centre {x} {
  lassign [reserved_track_grid] origin period
  set centre0 [expr {$origin + $period / 2.0}]
  set steps [expr {int(ceil(($x - $centre0) / $period - 1e-9))}]
  return [expr {$centre0 + $steps * $period}]
}

# First reserved track and the distance between reserved tracks, in microns
proc reserved_track_grid {} {
  global reserved_layer reserved_period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set xs [$grid getGridX]
  set origin [ord::dbu_to_microns [lindex $xs 0]]
  set pitch [expr {[ord::dbu_to_microns [lindex $xs 1]] - $origin}]
  return [list $origin [expr {$pitch * $reserved_period}]]
}

# Extracted parasitics for the timer, passed through a SPEF
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Markers in a detailed router's report; none when the report is missing
proc count_router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type*" $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# Timing reports of a routed stage, on extracted wires. Written after the database, because
# extraction drops the router's patches.
proc write_routed_reports {stage report_dir} {
  extract_for_timing $report_dir/$stage.spef
  report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup_ss.rpt
  report_checks -scenes ss -path_delay min -group_path_count 5 > $report_dir/hold_ss.rpt
  report_checks -scenes ff -path_delay min -group_path_count 5 > $report_dir/hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
}

# HOLD REPAIR
# Before routing, hold repair pads to the margin. With hold_repair_missed_only set (in a clock
# plan), it pads only the ends that miss the margin, by a procedure of the layout hooks, and keeps
# nothing in hand at ends that meet it.
proc repair_hold {margin} {
  global hold_repair_missed_only
  if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
    source $::env(LAYOUT_HOOKS)
    repair_hold_missed_only $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# STAGE SUMMARY
# One figure a line, for the run table: slack by corner, cell area and what the stage adds
proc write_summary {stage {figures {}}} {
  global build_dir timing_corners
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    dict set figures setup_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    dict set figures hold_wns_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    dict set figures hold_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set cell_area 0.0
  set cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
  set handle [open $build_dir/$stage/summary.txt w]
  dict for {name value} $figures {
    puts $handle "$name $value"
  }
  close $handle
  puts "summary of $stage:"
  dict for {name value} $figures {
    puts "  $name $value"
  }
}

# CLOCK ARRIVALS
# Arrival of a rising clock edge at a pin, midway between early and late, in ps; empty where
# the pin sees no rising edge of that clock
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The timer's names of the macro instances carry no escapes
proc is_macro_instance {name} {
  global macro_instance_names
  if {![info exists macro_instance_names]} {
    set macro_instance_names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_instance_names [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return [expr {$name in $macro_instance_names}]
}

# Clock pins of the macros: {instance pin latency}, from the clock plan
proc macro_clock_pins {} {
  global macro_clocks
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clocks $master]} {
      continue
    }
    lassign [dict get $macro_clocks $master] latency pins
    foreach pin $pins {
      lappend found [list $inst $pin $latency]
    }
  }
  return $found
}

# Insertion and skew of a clock at each corner, over flops and macro pins with the macros'
# internal latency counted; the macro lines go to clock_CORNER.txt of the stage
proc clock_figures {stage clock} {
  global build_dir timing_corners
  set figures {}
  set flop_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro_instance [get_full_name [$pin instance]]]} {
      lappend flop_pins [get_full_name $pin]
    }
  }
  foreach corner $timing_corners {
    set arrivals {}
    foreach pin $flop_pins {
      set time [clock_arrival $clock $pin $corner]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set flop_min [tcl::mathfunc::min {*}$arrivals]
    set flop_max [tcl::mathfunc::max {*}$arrivals]
    set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set all_min $flop_min
    set all_max $flop_max
    set handle [open $build_dir/$stage/clock_${clock}_$corner.txt w]
    puts $handle [format "%s flops: %d, arrival %.1f to %.1f ps, mean %.1f" $clock [llength $arrivals] $flop_min $flop_max $flop_mean]
    puts $handle [format "%-50s %-20s %8s %8s %8s %8s" macro master latency pin counted offset]
    foreach item [macro_clock_pins] {
      lassign $item inst pin_name latency
      set pin "[$inst getName]/$pin_name"
      set time [clock_arrival $clock [string map {\\ {}} $pin] $corner]
      if {$time eq ""} {
        continue
      }
      set counted [expr {$time + $latency}]
      set all_min [expr {min($all_min, $counted)}]
      set all_max [expr {max($all_max, $counted)}]
      puts $handle [format "%-50s %-20s %8.1f %8.1f %8.1f %8.1f" $pin [[$inst getMaster] getName] $latency $time $counted \
        [expr {$counted - $flop_mean}]]
    }
    close $handle
    dict set figures ${clock}_insertion_${corner}_ps [format %.1f $all_max]
    dict set figures ${clock}_skew_${corner}_ps [format %.1f [expr {$all_max - $all_min}]]
    dict set figures ${clock}_flop_skew_${corner}_ps [format %.1f [expr {$flop_max - $flop_min}]]
  }
  return $figures
}
