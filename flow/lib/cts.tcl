source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design/clock.tcl

load_stage stitch
set_layout_rules
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the macros on a tree of their own, so their pins leave the
# clock net until the register tree stands
set macro_pins [macro_clock_pins]
set macro_nets {}
foreach item $macro_pins {
  lassign $item inst pin_name latency
  set pin [$inst findITerm $pin_name]
  lappend macro_nets [$pin getNet]
  $pin disconnect
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_tree_skew -max_sink_slew $clock_sink_slew
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# TAP POINTS
# Outputs of the tree's own buffers on the ungated part of each macro's clock, with their place
# and arrival at each corner
proc tap_points {clock net} {
  global timing_corners
  set points {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        set name [string map {\\ {}} "[$inst getName]/Y"]
        set times {}
        foreach corner $timing_corners {
          lappend times [clock_arrival $clock $name $corner]
        }
        lassign [$inst getLocation] x y
        lappend points [list $output_net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}$times]
        lappend next $output_net
      }
    }
    set front $next
  }
  return $points
}

# Mean flop arrival of a clock at each corner
proc flop_means {clock} {
  global timing_corners
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro_instance [get_full_name [$pin instance]]]} {
      lappend pins [get_full_name $pin]
    }
  }
  set means {}
  foreach corner $timing_corners {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [clock_arrival $clock $pin $corner]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

# Delay from a tap's input to its macro pin, at each corner, for a tap this far from the pin
proc tap_delays {bases distance} {
  global tap_wire_delay
  return [lmap base $bases slope $tap_wire_delay { expr {$base + $slope * $distance} }]
}

# The tap point within reach of a macro pin whose arrival, with the tap's delay and the macro's
# latency, lands nearest the flops' mean at both corners at once; a net that already feeds its
# share of taps is passed over
proc best_tap {points x y latency bases means used} {
  global macro_tap_reach taps_per_net
  set best ""
  set best_cost 1e9
  foreach point $points {
    lassign $point net point_x point_y
    if {[dict exists $used $net] && [dict get $used $net] >= $taps_per_net} {
      continue
    }
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    set cost 0.0
    foreach time [lrange $point 3 end] delay [tap_delays $bases $distance] mean $means {
      set cost [expr {max($cost, abs($time + $delay + $latency - $mean))}]
    }
    if {$distance > $macro_tap_reach} {
      set cost [expr {$cost + 1000.0 + $distance}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $point
    }
  }
  return $best
}

# Hangs a tap on a tree net, beside the buffer that drives that net
proc hang_tap {tap point} {
  lassign $point net x y
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $tap setPlacementStatus PLACED
}

# MACRO TAPS
# Each macro clock pin gets a tap buffer of its own, beside a tree buffer near the macro, so that
# the tree nets carry no long wires. The feed is the tree net that brings the macro's counted
# arrival nearest the flops' mean at both corners. Later rounds take each tap's measured delay
# in place of the assumed one and move the taps that missed.
set clock_port [$block findBTerm $macro_clock]
set points [tap_points $macro_clock [$clock_port getNet]]
set means [flop_means $macro_clock]
puts "tap points: [llength $points], flop mean arrival [lmap mean $means { format %.1f $mean }] ps"

set tap_master [[ord::get_db] findMaster $macro_tap_buffer]
set used {}
set taps {}
set index 0
foreach item $macro_pins {
  lassign $item inst pin_name latency
  set pin [$inst findITerm $pin_name]
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set tap [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set tap_net [odb::dbNet_create $block macro_clock_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  set point [best_tap $points $x $y $latency $tap_base_delay $means $used]
  hang_tap $tap $point
  dict incr used [lindex $point 0]
  lappend taps [list $tap $inst $pin_name $latency $x $y]
  incr index
}
connect_supplies
detailed_placement
estimate_parasitics -placement

for {set round 1} {$round <= $tap_rounds} {incr round} {
  set moved 0
  set worst_miss 0.0
  foreach item $taps {
    lassign $item tap inst pin_name latency x y
    set tap_in [string map {\\ {}} "[$tap getName]/A"]
    set macro_pin [string map {\\ {}} "[$inst getName]/$pin_name"]
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs([ord::dbu_to_microns $tap_x] - $x) + abs([ord::dbu_to_microns $tap_y] - $y)}]
    set bases {}
    set miss 0.0
    foreach corner $timing_corners mean $means slope $tap_wire_delay {
      set arrival [clock_arrival $macro_clock $macro_pin $corner]
      set delay [expr {$arrival - [clock_arrival $macro_clock $tap_in $corner]}]
      lappend bases [expr {$delay - $slope * $distance}]
      set miss [expr {max($miss, abs($arrival + $latency - $mean))}]
    }
    set worst_miss [expr {max($worst_miss, $miss)}]
    if {$miss <= $clock_tap_tolerance} {
      continue
    }
    set net [[$tap findITerm A] getNet]
    dict incr used $net -1
    set point [best_tap $points $x $y $latency $bases $means $used]
    dict incr used [lindex $point 0]
    if {[lindex $point 0] ne $net} {
      hang_tap $tap $point
      incr moved
    }
  }
  puts [format "tap round %d: worst miss %.1f ps, %d taps moved" $round $worst_miss $moved]
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The tree and taps change the mean arrival that the port budgets count from
read_sdc $sdc_file

# REPAIR
# The scan enable is left free here, so that the chains' shift paths get their hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set report_dir $build_dir/cts
file mkdir $report_dir
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup_ss.rpt
report_checks -scenes ss -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_ff.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set figures [clock_figures cts clk]
set figures [dict merge $figures [clock_figures cts reg_clk]]
write_summary cts $figures

save_stage cts
