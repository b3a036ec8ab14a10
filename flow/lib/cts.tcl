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

# Worst distance, over both corners, of the counted arrival of these macro pins from the flops' mean
proc worst_offset {pins means} {
  global macro_clock timing_corners
  set worst 0.0
  foreach item $pins {
    lassign $item inst pin_name latency
    set name [string map {\\ {}} "[$inst getName]/$pin_name"]
    foreach corner $timing_corners mean $means {
      set time [clock_arrival $macro_clock $name $corner]
      set worst [expr {max($worst, abs($time + $latency - $mean))}]
    }
  }
  return $worst
}

# Where a macro clock pin's channel opens onto placeable rows: the middle of the channel in front
# of the pin edge, on the nearest row toward the band
proc channel_mouth {inst pin_name} {
  global macro_channel core_middle
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set box [$inst getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  if {abs($pin_x - $west) < abs($pin_x - $east)} {
    set x [expr {$west - $macro_channel / 2.0}]
  } else {
    set x [expr {$east + $macro_channel / 2.0}]
  }
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[ord::dbu_to_microns [$row_box xMin]] + 1.0 > $x || [ord::dbu_to_microns [$row_box xMax]] - 1.0 < $x} {
      continue
    }
    set y [ord::dbu_to_microns [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
    if {($y - $pin_y) * ($core_middle - $pin_y) < 0} {
      continue
    }
    if {$best eq "" || abs($y - $pin_y) < abs($best - $pin_y)} {
      set best $y
    }
  }
  return [list $x $best]
}

proc add_branch_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  # The netlist reader used at sign-off refuses a net and a cell of one name
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# REGISTER TREE DELAY
# The register tree's root moves behind a short chain of buffers that the macro branch skips.
# The macro pins lie at the far end of channels closed to placement, so their branch cannot be
# made shorter than the register tree by their latency alone.
set clock_port [$block findBTerm $macro_clock]
set port_net [$clock_port getNet]
set tree_inputs {}
set tree_points {}
foreach pin [$port_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend tree_inputs $pin
    lassign [[$pin getInst] getLocation] x y
    lappend tree_points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
lassign [centre $tree_points] x y
set net $port_net
set branch_cells {}
set index 0
foreach master $register_tree_delay {
  set buffer [add_branch_buffer register_clock_delay_$index $master $net $x $y]
  lappend branch_cells $buffer
  set net [[$buffer findITerm Y] getNet]
  incr index
}
foreach pin $tree_inputs {
  $pin disconnect
  $pin connect $net
}

# MACRO BRANCH
# The macro clock pins hang on a branch of their own from the clock port: a root near the middle
# of the macros, and a tap for each pin at the band end of its channel, since the channels are
# closed to placement. A pin loads its wire with 25 fF, so each pin gets its own wire to keep
# the slew at the far end of the channel low.
set core_box [$block getCoreArea]
set core_middle [ord::dbu_to_microns [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
set taps {}
set mouths {}
foreach item $macro_pins {
  lassign $item inst pin_name latency
  lappend taps $inst [list $item]
  lappend mouths [channel_mouth $inst $pin_name]
}
lassign [centre $mouths] root_x root_y
set root [add_branch_buffer macro_clock_root $macro_branch_root $port_net $root_x $root_y]
set root_net [[$root findITerm Y] getNet]
lappend branch_cells $root

# MACRO GROUPS
# A clock plan that names a group buffer splits the root's wire, whose delay does not shrink at the
# fast corner as the register tree's cells do: the taps fall into the four quarters around the
# root, and each quarter's taps hang on a buffer of its own at the centre of their mouths.
set tap_nets [lrepeat [llength $mouths] $root_net]
if {[info exists macro_group_buffer]} {
  # Each tap's quarter, or root for the masters that the plan keeps on the root, a buffer ahead
  set tap_quarters {}
  set quarters {}
  foreach {inst pins} $taps mouth $mouths {
    if {[[$inst getMaster] getName] in $macro_group_skip} {
      lappend tap_quarters root
      continue
    }
    lassign $mouth x y
    set quarter [list [expr {$x < $root_x}] [expr {$y < $root_y}]]
    lappend tap_quarters $quarter
    dict lappend quarters $quarter $mouth
  }
  set group_nets [dict create root $root_net]
  set index 0
  foreach quarter [lsort [dict keys $quarters]] {
    set group [add_branch_buffer macro_clock_group_$index $macro_group_buffer $root_net \
      {*}[centre [dict get $quarters $quarter]]]
    lappend branch_cells $group
    dict set group_nets $quarter [[$group findITerm Y] getNet]
    incr index
  }
  set tap_nets [lmap quarter $tap_quarters {dict get $group_nets $quarter}]
}

set tap_cells {}
set index 0
foreach {inst pins} $taps mouth $mouths tap_net $tap_nets {
  set tap [add_branch_buffer macro_clock_tap_$index [lindex $macro_tap_buffers end] $tap_net {*}$mouth]
  foreach item $pins {
    [$inst findITerm [lindex $item 1]] connect [[$tap findITerm Y] getNet]
  }
  lappend branch_cells $tap
  lappend tap_cells [list $tap $pins]
  incr index
}
connect_supplies
detailed_placement

# TAP SIZES
# Each tap takes the drive that brings its pin's counted arrival nearest the flops' mean at SS
# and FF at once. The wire to a pin at the far end of a channel takes about as long at FF as at
# SS, so the choice is made at both corners, on global-route parasitics.
for {set round 0} {$round <= $tap_sizing_rounds} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set means [flop_means $macro_clock]
  puts [format "tap sizing round %d: flop mean %s ps, worst offset %.1f ps" $round \
    [lmap mean $means { format %.1f $mean }] [worst_offset $macro_pins $means]]
  if {$round == $tap_sizing_rounds} {
    break
  }
  foreach item $tap_cells {
    lassign $item tap pins
    set best_master [$tap getMaster]
    set best_cost [worst_offset $pins $means]
    foreach name $macro_tap_buffers {
      set master [[ord::get_db] findMaster $name]
      $tap swapMaster $master
      set cost [worst_offset $pins $means]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_master $master
      }
    }
    $tap swapMaster $best_master
  }
  detailed_placement
}
foreach item $tap_cells {
  lassign $item tap pins
  puts [format "  %s %s: %s" [$tap getName] [[$tap getMaster] getName] \
    [string map {\\ {}} [[lindex $pins 0 0] getName]]]
}
estimate_parasitics -placement

# Repair leaves the branch as sized
foreach inst $branch_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# The tree and taps change the mean arrival that the port budgets count from
read_sdc $sdc_file

# REPAIR
# The scan enable is left free here, so that the chains' shift paths get their hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $hold_margin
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
