source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/lib/mode_scenes.tcl
source $flow_dir/$design/clock.tcl

# SETTINGS
# The routed margin is the post-route repair's 2 ps plus the 2 ps by which this session read hold
# through a hold buffer better than the sign-off timer did on the released layout (paths under
# 25 ps). Removals are judged before the changed nets are routed, with 1 ps more for those wires.
# The 10 ps hold uncertainty stays in the SDC.
set recovery_routed_margin 4.0 ;# ps, on wires extracted after routing
set recovery_hold_margin 5.0 ;# ps, on the merged wires of a removal
set recovery_rounds 10
set recovery_dir $build_dir/recovery
file mkdir $recovery_dir

# START DATABASE
# The released layout, timed in both modes at SS and FF
read_db $build_dir/final/final.odb
set_layout_rules
set scenes [load_mode_scenes $recovery_dir/start.spef]

# Trials that can be taken back, from the layout tool's hooks
source $::env(LAYOUT_HOOKS)

# The router keeps track of the nets that the removals touch
global_route -start_incremental

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_hold_buffer {name} {
  return [string match hold* $name]
}

# TIMING THROUGH A HOLD BUFFER
# Worst hold path through the buffer's output for each scene and edge, as {slack delay hold_buffers}:
# the delay is that of the buffer and of the wire into it, which its removal takes off the path.
proc through_figures {buffer} {
  global scenes
  set output [get_pins $buffer/Y]
  set found {}
  foreach scene $scenes {
    foreach edge {-rise_through -fall_through} {
      set paths [find_timing_paths $edge $output -path_delay min -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path_end [lindex $paths 0]
      set points [$path_end points]
      set names [lmap point $points { get_full_name [$point pin] }]
      set at [lsearch -exact $names $buffer/Y]
      if {$at < 2} {
        continue
      }
      set delay [expr {[[lindex $points $at] arrival] - [[lindex $points $at-2] arrival]}]
      set buffers {}
      foreach name $names {
        if {[string match hold*/Y $name] && $name ne "$buffer/Y"} {
          lappend buffers [string range $name 0 end-2]
        }
      }
      lappend found [list [ps [$path_end slack]] [ps $delay] $buffers]
    }
  }
  return $found
}

# Worst hold slack over the scenes of every path into or through the given pins, in ps
proc worst_slack_at {pins} {
  global scenes registers
  set worst ""
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
      set option -to
    } elseif {[dict exists $registers [get_full_name [get_cells -of_objects $object]]]} {
      set option -to
    } else {
      set option -through
    }
    foreach scene $scenes {
      set paths [find_timing_paths $option $object -path_delay min -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
      foreach path_end $paths {
        set slack [ps [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# Endpoints below the margin in any scene, with their worst slack in ps
proc endpoints_below {margin} {
  global scenes
  set below {}
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach path_end $paths {
      set name [get_full_name [$path_end endpoint]]
      set slack [ps [$path_end slack]]
      if {![dict exists $below $name] || $slack < [dict get $below $name]} {
        dict set below $name $slack
      }
    }
  }
  return $below
}

# Flops and macros, whose input pins end paths
set registers {}
foreach cell [all_registers -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}

# What a buffer connects: the pin or port that drives its input, and its loads
proc buffer_connections {buffer} {
  set input_net [get_nets -of_objects [get_pins $buffer/A]]
  set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -of_objects $input_net -filter "direction == input"]
  }
  set driver [get_full_name $driver]
  set output_net [get_nets -of_objects [get_pins $buffer/Y]]
  set loads [lmap pin [get_pins -of_objects $output_net -filter "direction == input"] { get_full_name $pin }]
  foreach port [get_ports -quiet -of_objects $output_net -filter "direction == output"] {
    lappend loads [get_full_name $port]
  }
  return [list $driver $loads]
}

# The net that a pin or port name is on, in the database; NULL once its instance has gone
proc db_net_of {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    return [[$block findBTerm $name] getNet]
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 $split-1]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm [string range $name $split+1 end]] getNet]
}

# No endpoint that kept the margin at the start may lose it, and none under it may get worse
proc check_endpoints {start_below margin label} {
  set faults 0
  dict for {name slack} [endpoints_below $margin] {
    if {![dict exists $start_below $name]} {
      puts [format "FAIL %s: %s at %.1f ps, under the margin" $label $name $slack]
      incr faults
    } elseif {$slack < [dict get $start_below $name] - 0.05} {
      puts [format "FAIL %s: %s at %.1f ps, from %.1f" $label $name $slack [dict get $start_below $name]]
      incr faults
    }
  }
  return $faults
}

# REMOVAL ROUNDS
# Each round judges every hold buffer left and tries at once one buffer of each path, taken out in
# a trial that is undone after timing. Those whose paths keep the margin are then taken out for
# good. Two buffers in series can each look unneeded alone, so the second is judged in a later
# round, after the first has gone.
set start_below [endpoints_below $recovery_hold_margin]
set start_routed_below [endpoints_below $recovery_routed_margin]
puts [format "endpoints under %.1f ps at the start: %d, under %.1f ps: %d" $recovery_hold_margin \
  [dict size $start_below] $recovery_routed_margin [dict size $start_routed_below]]
set removed {}
set removed_loads {}
set kept {}

# The pins that a removed buffer's loads stand for, once buffers among them have gone too; gone
# gives the loads of each removed buffer
proc live_loads {loads gone} {
  set live {}
  foreach load $loads {
    set instance [string range $load 0 [expr {[string last / $load] - 1}]]
    if {$instance ne "" && [dict exists $gone $instance]} {
      lappend live {*}[live_loads [dict get $gone $instance] $gone]
    } else {
      lappend live $load
    }
  }
  return $live
}

# Removes the buffers, each with {master x y driver loads slack estimate}, and returns the worst hold
# slack of each one's former loads, or refused where the buffer is still there. The removal refuses
# a buffer that drives a kept port buffer.
proc remove_and_time {batch} {
  global removed_loads
  remove_buffers [dict keys $batch]
  set gone $removed_loads
  dict for {name item} $batch {
    dict set gone $name [lindex $item 4]
  }
  set after {}
  dict for {name item} $batch {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      dict set after $name refused
    } else {
      dict set after $name [worst_slack_at [live_loads [lindex $item 4] $gone]]
    }
  }
  return $after
}

# A path that is no longer timed counts as a miss
proc misses {slack} {
  global recovery_hold_margin
  return [expr {$slack eq "" || $slack < $recovery_hold_margin}]
}

for {set round 1} {$round <= $recovery_rounds} {incr round} {
  set judged {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name] || [dict exists $kept $name]} {
      continue
    }
    set figures [through_figures $name]
    if {[llength $figures] == 0} {
      dict set kept $name [list "no timed path" - - -]
      continue
    }
    set estimate ""
    set on_path {}
    foreach item $figures {
      lassign $item slack delay buffers
      set without [expr {$slack - $delay}]
      if {$estimate eq "" || $without < $estimate} {
        set estimate $without
      }
      lappend on_path {*}$buffers
    }
    set slack [lindex [lsort -real -index 0 $figures] 0 0]
    if {[misses $slack]} {
      dict set kept $name [list "under the margin" [format %.1f $slack] [format %.1f $estimate] -]
      continue
    }
    lappend judged [list $name $estimate [lsort -unique $on_path] $slack]
  }

  # One buffer to a path: a buffer waits for a later round when a chosen one lies on its worst
  # paths, or it lies on a chosen one's
  set batch {}
  set blocked {}
  foreach item [lsort -real -decreasing -index 1 [lsort -index 0 $judged]] {
    lassign $item name estimate on_path slack
    if {[dict exists $blocked $name]} {
      continue
    }
    set clash 0
    foreach other $on_path {
      if {[dict exists $batch $other]} {
        set clash 1
      }
    }
    if {$clash} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    lassign [buffer_connections $name] driver loads
    dict set batch $name [list [[$inst getMaster] getName] $x $y $driver $loads $slack $estimate]
    foreach other $on_path {
      dict set blocked $other 1
    }
  }
  puts [format "round %d: %d hold buffers judged, %d tried" $round [llength $judged] [dict size $batch]]
  if {[dict size $batch] == 0} {
    break
  }

  # Trial of the whole batch
  trial_begin
  set after [remove_and_time $batch]
  trial_undo
  set passed {}
  dict for {name item} $batch {
    set slack [dict get $after $name]
    if {$slack eq "refused"} {
      dict set kept $name [list "refused by the removal" [format %.1f [lindex $item 5]] \
        [format %.1f [lindex $item 6]] -]
    } elseif {[misses $slack]} {
      dict set kept $name [list needed [format %.1f [lindex $item 5]] [format %.1f [lindex $item 6]] \
        [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
    } else {
      dict set passed $name $item
    }
  }

  # The buffers that passed, taken out for good once they pass together and no other endpoint
  # has lost the margin
  while {[dict size $passed] > 0} {
    trial_begin
    set after [remove_and_time $passed]
    set failed {}
    dict for {name slack} $after {
      if {$slack eq "refused" || [misses $slack]} {
        lappend failed $name
      }
    }
    if {[llength $failed] == 0 && [check_endpoints $start_below $recovery_hold_margin "round $round"] == 0} {
      trial_keep
      break
    }
    trial_undo
    if {[llength $failed] == 0} {
      puts "round $round: the batch together takes an endpoint under the margin"
      exit 1
    }
    foreach name $failed {
      set item [dict get $passed $name]
      dict set kept $name [list "needed with the batch" [format %.1f [lindex $item 5]] \
        [format %.1f [lindex $item 6]] [dict get $after $name]]
      dict unset passed $name
    }
  }
  dict for {name item} $passed {
    lassign $item master x y driver loads slack estimate
    dict set removed_loads $name $loads
    dict set removed $name [list $master [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
      $round [format %.1f $slack] [format %.1f $estimate] [format %.1f [dict get $after $name]] $driver]
  }
  puts [format "round %d: %d removed, %d kept" $round [dict size $passed] [expr {[dict size $batch] - [dict size $passed]}]]
}

set faults [check_endpoints $start_below $recovery_hold_margin "after removal"]

# Each removal's paths once every round is done, before routing: later rounds can shorten paths
# through an earlier removal's loads
set unrouted {}
dict for {name loads} $removed_loads {
  dict set unrouted $name [worst_slack_at [live_loads $loads $removed_loads]]
}

# ROUTING OF THE CHANGED NETS
# Only the nets that lost a buffer are routed again: those that now reach a removed buffer's loads.
# Fill goes into the sites the buffers left.
set touched_nets {}
dict for {name loads} $removed_loads {
  foreach load [live_loads $loads $removed_loads] {
    set net [db_net_of $load]
    if {$net ne "NULL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched_nets]"
filler_placement -prefix RECOVERY_FILLER_ $fill_cells
connect_supplies
global_route -end_incremental
set drc_report $recovery_dir/drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_placement -verbose
set drc_count [count_router_violations $drc_report]

# RECOVERY DATABASE
# Written ahead of extraction, which drops the router's patches
save_stage recovery
write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $recovery_dir/recovery.v

# FINAL TIMING
# The removals judged again on wires extracted from the new routes
extract_for_timing $recovery_dir/recovery.spef
set faults [expr {$faults + [check_endpoints $start_routed_below $recovery_routed_margin "routed"]}]
set rows {}
dict for {name item} $removed {
  set routed [worst_slack_at [live_loads [dict get $removed_loads $name] $removed_loads]]
  if {$routed eq ""} {
    puts "FAIL routed: no timed path through the place of $name"
    incr faults
  } elseif {$routed < $recovery_routed_margin} {
    puts [format "FAIL routed: paths through the place of %s at %.1f ps" $name $routed]
    incr faults
  }
  set before [dict get $unrouted $name]
  lappend rows [list $name {*}$item [expr {$before eq "" ? "-" : [format %.1f $before]}] \
    [expr {$routed eq "" ? "-" : [format %.1f $routed]}]]
}

# REPORTS
proc write_rows {path header rows} {
  set handle [open $path w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}
write_rows $recovery_dir/removed.tsv {buffer master x y round slack estimate removed driver unrouted routed} $rows
set rows {}
dict for {name item} $kept {
  lappend rows [list $name {*}$item]
}
write_rows $recovery_dir/kept.tsv {buffer reason slack estimate removed} $rows

# The removed buffers for the sign-off configuration's frozen placement, committed beside it
set handle [open $recovery_dir/removed.toml w]
puts $handle "# Generated by flow/$design/recovery.tcl and copied by make recovery_list: the hold buffers"
puts $handle "# that the recovery stage removed from the released layout"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort -dictionary [dict keys $removed]] {
  puts $handle "  \"$name\","
}
puts $handle "\]"
close $handle

foreach scene $scenes {
  report_checks -scenes $scene -path_delay min -group_path_count 5 > $recovery_dir/hold_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 5 > $recovery_dir/setup_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $recovery_dir/electrical.rpt
set figures [dict create drc_violations $drc_count hold_buffers_removed [dict size $removed] \
  hold_buffers_kept [dict size $kept] recovery_faults $faults]
foreach scene {shift_ss shift_ff} {
  dict set figures setup_wns_${scene}_ps [format %.1f [ps [sta::worst_slack_scene [sta::find_scene $scene] max]]]
  dict set figures hold_wns_${scene}_ps [format %.1f [ps [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
set figures [dict merge $figures [clock_figures recovery clk] [clock_figures recovery reg_clk]]
write_summary recovery $figures
if {$faults > 0 || $drc_count > 0} {
  puts "recovery failed: $faults timing faults, $drc_count routing violations"
  exit 1
}
