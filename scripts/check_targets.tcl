source [file join [file dirname [info script]] target_figures.tcl]

set final_odb $::env(FINAL_ODB)
set floorplan_odb $::env(FLOORPLAN_ODB)
set report_dir $::env(REPORT_DIR)
set parasitics extracted
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
  puts "TARGET all - - FAIL"
  puts "  not measured: parasitics must be extracted or estimated, not $parasitics"
  exit 1
}
file mkdir $report_dir

set failures 0
proc target {name value limit pass} {
  global failures
  if {$pass} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts "TARGET $name $value $limit $verdict"
}

# A target that could not be measured fails with the reason on the line below
proc unmeasured {name limit reason} {
  target $name - $limit 0
  puts "  not measured: $reason"
}

foreach path [list $final_odb $floorplan_odb] {
  if {![file exists $path]} {
    puts "TARGET all - - FAIL"
    puts "  not measured: no database $path"
    exit 1
  }
}

# LIMITS
# The specification's cell estimate of the configuration (cell_estimate in its setup) holds the
# count within 15% of it
set hold_limit_pct 10.0
set slvt_limit_pct 32.0
set cell_tolerance 0.15
set cell_min [expr {round($cell_estimate * (1 - $cell_tolerance))}]
set cell_max [expr {round($cell_estimate * (1 + $cell_tolerance))}]

set parasitics_missing [load_final $final_odb $parasitics $report_dir/final.spef]
puts "parasitics: $parasitics"

# CLOCKS
# Skew over flops and macro clock pins, each macro pin counted with its assumed internal latency.
# Insertion is the latest of these from the clock port.
set missing [macros_without_latency]
if {[llength $missing] > 0} {
  puts "macros without an assumed latency: $missing"
}
set build_dir [file dirname $report_dir]
foreach clock {clk reg_clk} {
  set figures {}
  set stopped $parasitics_missing
  if {$stopped eq "" && [catch {clock_figures [file tail $report_dir] $clock} figures]} {
    set stopped "clock figures stopped: $figures"
  }
  foreach corner $timing_corners {
    set skew_name ${clock}_skew_${corner}_ps
    set insertion_name ${clock}_insertion_${corner}_ps
    set reason $stopped
    if {$reason eq "" && ![dict exists $figures $skew_name]} {
      set reason "no flop of $clock has an arrival at $corner"
    }
    if {$reason eq "" && $clock eq $macro_clock} {
      set absent [concat [missing_macro_pins [clock_table $report_dir $clock $corner]] $missing]
      if {[llength $absent] > 0} {
        set reason "macro clock pins without an arrival or a latency: [llength $absent], first [lindex $absent 0]"
      }
    }
    if {$reason ne ""} {
      unmeasured $skew_name <=$skew_limit $reason
      unmeasured $insertion_name <=$insertion_limit $reason
      continue
    }
    set skew [dict get $figures $skew_name]
    set insertion [dict get $figures $insertion_name]
    target $skew_name $skew <=$skew_limit [expr {$skew <= $skew_limit}]
    target $insertion_name $insertion <=$insertion_limit [expr {$insertion <= $insertion_limit}]
  }
}

# CELLS
set cells [cell_figures]
if {[dict get $cells cells] == 0} {
  unmeasured hold_buffer_area_pct <$hold_limit_pct "no standard cells"
  unmeasured slvt_cell_pct <=$slvt_limit_pct "no standard cells"
  unmeasured cells $cell_min..$cell_max "no standard cells"
} else {
  set hold_pct [expr {100.0 * [dict get $cells hold_area] / [dict get $cells area]}]
  puts [format "hold buffers: %d cells, %.1f of %.1f um2" [dict get $cells hold_cells] [dict get $cells hold_area] \
    [dict get $cells area]]
  target hold_buffer_area_pct [format %.2f $hold_pct] <$hold_limit_pct [expr {$hold_pct < $hold_limit_pct}]

  set slvt_pct [expr {100.0 * [dict get $cells slvt_cells] / [dict get $cells cells]}]
  puts [format "SLVT: %d of %d cells" [dict get $cells slvt_cells] [dict get $cells cells]]
  target slvt_cell_pct [format %.2f $slvt_pct] <=$slvt_limit_pct [expr {$slvt_pct <= $slvt_limit_pct}]

  set count [dict get $cells cells]
  target cells $count $cell_min..$cell_max [expr {$count >= $cell_min && $count <= $cell_max}]
}

# RESERVED TRACKS
if {[catch {reserved_track_use} use]} {
  unmeasured reserved_track_shapes 0 $use
} else {
  lassign $use on_reserved used_tracks free_tracks signal_length free_length
  foreach item [lrange $on_reserved 0 9] {
    lassign $item kind name x0 x1
    puts [format "  %s of %s on a reserved track at x %.3f to %.3f um" $kind $name [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns $x1]]
  }
  target reserved_track_shapes [llength $on_reserved] 0 [expr {[llength $on_reserved] == 0}]
}

# STARTING UTILIZATION
# Cells of the synthesized netlist and the macros over the core, taps left out, as the outline
# was sized. The timing data goes first, since the floorplan replaces the final database.
ord::clear
read_db $floorplan_odb
set block [ord::get_db_block]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set limit [format "%.0f+-%.0f" [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
if {$core_area <= 0 || $placed_area <= 0} {
  unmeasured start_utilization_pct $limit "no core or no cells in $floorplan_odb"
} else {
  set utilization [expr {$placed_area / $core_area}]
  target start_utilization_pct [format %.2f [expr {100 * $utilization}]] $limit \
    [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}]
}

puts "targets failed: $failures"
if {$failures > 0} {
  exit 1
}
