source [file join [file dirname [info script]] target_figures.tcl]

set stage $::env(LAYOUT_STAGE)
set final_odb $build_dir/$stage/$stage.odb
set report_dir $::env(REPORT_DIR)
set output $::env(OUTPUT)
set commit $::env(COMMIT)
set run_dir $build_dir
file mkdir $report_dir

set stopped [load_final $final_odb extracted $report_dir/final.spef]
if {$stopped ne ""} {
  puts "no clock report: $stopped"
  exit 1
}

# MEASUREMENTS
if {[llength [macros_without_latency]] > 0} {
  puts "no clock report: macros without an assumed latency: [macros_without_latency]"
  exit 1
}
set build_dir [file dirname $report_dir]
set totals {}
foreach clock {clk reg_clk} {
  set figures [clock_figures [file tail $report_dir] $clock]
  foreach corner $timing_corners {
    if {![dict exists $figures ${clock}_skew_${corner}_ps]} {
      puts "no clock report: no flop of $clock has an arrival at $corner"
      exit 1
    }
    set table [clock_table $report_dir $clock $corner]
    if {$clock eq $macro_clock && [llength [missing_macro_pins $table]] > 0} {
      puts "no clock report: macro clock pins without an arrival: [missing_macro_pins $table]"
      exit 1
    }
    dict set tables $clock $corner $table
    lappend totals [list $clock $corner [dict get $table flops] [dict get $table earliest] [dict get $table latest] \
      [dict get $table mean] [dict get $figures ${clock}_skew_${corner}_ps] [dict get $figures ${clock}_insertion_${corner}_ps]]
  }
}
set cells [cell_figures]
set hold_pct [expr {100.0 * [dict get $cells hold_area] / [dict get $cells area]}]
lassign [reserved_track_use] on_reserved used_tracks free_tracks signal_length free_length

# LATENCY TOLERANCE
# Every macro of a type moves by the same amount. Skew counts its pins against the flops and the
# other types; hold and setup take the worst path into or out of the type at the same corner.
set flops {}
set macro_cells {}
foreach cell [all_registers -edge_triggered] {
  if {[is_macro_instance [get_full_name $cell]]} {
    dict lappend macro_cells [get_property $cell ref_name] $cell
  } else {
    lappend flops $cell
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Worst slack in ps of the paths between two sets at one corner; empty where no path is timed
proc worst_slack_between {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# The smallest of the named limits, skipping those without a path; {value name}
proc tightest {limits} {
  set best {}
  foreach {name value} $limits {
    if {$value ne "" && ($best eq "" || $value < [lindex $best 0])} {
      set best [list $value $name]
    }
  }
  return $best
}

set tolerances {}
foreach corner $timing_corners {
  set table [dict get $tables $macro_clock $corner]
  dict for {master macro_list} $macro_cells {
    set own {}
    set others [list [dict get $table earliest] [dict get $table latest]]
    set latency ""
    foreach row [dict get $table macro_pins] {
      lassign $row pin row_master row_latency arrival counted
      if {$row_master eq $master} {
        lappend own $counted
        set latency $row_latency
      } else {
        lappend others $counted
      }
    }
    if {[llength $own] == 0} {
      puts "no clock report: no clock pin of $master in the clock table at $corner"
      exit 1
    }
    set skew_later [expr {$skew_limit - ([tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$others])}]
    set skew_earlier [expr {$skew_limit - ([tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$own])}]
    set other_cells {}
    dict for {other other_list} $macro_cells {
      if {$other ne $master} {
        lappend other_cells {*}$other_list
      }
    }
    set sources [concat $flops $inputs $other_cells]
    set sinks [concat $flops $outputs $other_cells]
    set hold_in [worst_slack_between $sources $macro_list min $corner]
    set hold_out [worst_slack_between $macro_list $sinks min $corner]
    set setup_in [worst_slack_between $sources $macro_list max $corner]
    set setup_out [worst_slack_between $macro_list $sinks max $corner]
    if {$hold_in eq "" && $hold_out eq ""} {
      puts "no clock report: no timed path into or out of $master at $corner"
      exit 1
    }
    set earlier [tightest [list skew $skew_earlier hold $hold_out setup $setup_in]]
    set later [tightest [list skew $skew_later hold $hold_in setup $setup_out]]
    lappend tolerances [list $corner $master $latency $earlier $later $skew_earlier $skew_later $hold_out $hold_in \
      $setup_in $setup_out]
  }
}

# A simple table from a header and rows, each column as wide as its longest entry
proc simple_table {handle header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach cells $rows {
    set column 0
    foreach cell $cells {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $handle $rule
  foreach cells [concat [list $header] $rows] {
    if {$cells eq [lindex $rows 0]} {
      puts $handle $rule
    }
    set line [join [lmap cell $cells width $widths {format %-*s $width $cell}] "  "]
    puts $handle [string trimright $line]
  }
  puts $handle $rule
  puts $handle ""
}

# DOCUMENT
set handle [open $output w]
puts $handle ".. Generated by scripts/clock_report.tcl through make clock_report. Edit the script, not this file."
puts $handle ""
set title "Clock report: $design, $stage database"
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "These figures come from the $stage database of the build in ``$run_dir`` at commit ``$commit``."
puts $handle "They are measured at the SS and FF corners with parasitics extracted from the routed wires, and"
puts $handle "each arrival is taken midway between the early and late edge, from the clock port."
puts $handle "Every figure that counts a macro's internal clock latency or its clock pin rests on the abstract"
puts $handle "SRAM models and the assumed latencies of the clock plan, and is an estimate."
puts $handle ""

puts $handle "Totals"
puts $handle "------"
puts $handle ""
puts $handle "Skew and insertion of ``clk`` count each macro clock pin at its arrival plus the macro's assumed"
puts $handle "internal latency. The limits are 80 ps of skew and 350 ps of insertion at both corners."
puts $handle ""
set rows {}
foreach total $totals {
  lassign $total clock corner flops earliest latest mean skew insertion
  set mark [expr {$clock eq $macro_clock ? " (estimate)" : ""}]
  lappend rows [list $clock [string toupper $corner] $flops [format %.1f $earliest] [format %.1f $latest] \
    [format %.1f $mean] "$skew$mark" "$insertion$mark"]
}
simple_table $handle {clock corner flops "first flop" "last flop" "flop mean" "skew (ps)" "insertion (ps)"} $rows

puts $handle "Macro clock pins"
puts $handle "----------------"
puts $handle ""
puts $handle "The counted arrival is the pin arrival plus the assumed internal latency. The offset is the counted"
puts $handle "arrival less the mean flop arrival of the same corner. Every figure in this table is an estimate."
puts $handle ""
set fast_rows {}
foreach item [dict get $tables $macro_clock ff macro_pins] {
  dict set fast_rows [lindex $item 0] $item
}
set rows {}
foreach item [dict get $tables $macro_clock ss macro_pins] {
  lassign $item pin master latency slow_arrival slow_counted slow_offset
  lassign [dict get $fast_rows $pin] unused unused unused fast_arrival fast_counted fast_offset
  lappend rows [list [string map {\\ {}} $pin] $master $latency $slow_arrival $slow_counted $slow_offset \
    $fast_arrival $fast_counted $fast_offset]
}
simple_table $handle {"macro clock pin" master latency "SS pin" "SS counted" "SS offset" "FF pin" "FF counted" \
  "FF offset"} $rows

puts $handle "Macro latency tolerance"
puts $handle "-----------------------"
puts $handle ""
puts $handle "The timer sees a macro only at its clock pin, with the Liberty's clock-to-output, setup and hold"
puts $handle "times, and the internal latency enters no path. We take those times to hold for the assumed latency,"
puts $handle "so a latency later than assumed acts as if the pin's clock came that much later: hold into the macro"
puts $handle "and setup out of it shrink by the same amount, while hold out of it and setup into it grow."
puts $handle ""
puts $handle "Every macro of a type is moved together. Skew counts the type's pins against the flops and the other"
puts $handle "types, with the limit of 80 ps. Hold and setup come from the worst path into or out of the type at"
puts $handle "the same corner, with the scan enable left free, so that both modes are covered. A limit that no"
puts $handle "path reaches is left out. Every figure here is an estimate."
puts $handle ""
set rows {}
foreach item $tolerances {
  lassign $item corner master latency earlier later
  lappend rows [list [string toupper $corner] $master $latency [format %.1f [lindex $earlier 0]] \
    [format %.1f [lindex $later 0]] "[lindex $earlier 1] / [lindex $later 1]"]
}
simple_table $handle {corner "macro type" "assumed (ps)" "earlier (ps)" "later (ps)" "binds (earlier / later)"} $rows

puts $handle "The limits one by one, in ps. Hold out of the type and setup into it bound an earlier latency, hold"
puts $handle "into the type and setup out of it a later one."
puts $handle ""
set rows {}
foreach item $tolerances {
  lassign $item corner master latency earlier later skew_earlier skew_later hold_out hold_in setup_in setup_out
  lappend rows [concat [list [string toupper $corner] $master] [lmap value [list $skew_earlier $skew_later $hold_out \
    $hold_in $setup_in $setup_out] { expr {$value eq "" ? "no path" : [format %.1f $value]} }]]
}
simple_table $handle {corner "macro type" "skew earlier" "skew later" "hold out" "hold in" "setup in" "setup out"} $rows

puts $handle "Hold buffers and reserved tracks"
puts $handle "--------------------------------"
puts $handle ""
puts $handle "Hold buffers are the cells that the timing repair names ``hold*``. Cell area leaves out fill, decap"
puts $handle "and tap cells. The chip owns every third M7 track, and a shape of the block on one of them is"
puts $handle "counted if it overlaps the track's wire width. The block's own M7 tracks are the other two thirds."
puts $handle ""
set rows {}
lappend rows [list "hold buffers" [dict get $cells hold_cells] ""]
lappend rows [list "hold-buffer area (um2)" [format %.1f [dict get $cells hold_area]] ""]
lappend rows [list "standard-cell area (um2)" [format %.1f [dict get $cells area]] ""]
lappend rows [list "hold-buffer share of cell area (%)" [format %.2f $hold_pct] "under 10"]
lappend rows [list "block shapes on reserved M7 tracks" [llength $on_reserved] 0]
lappend rows [list "block M7 tracks with signal wires" "$used_tracks of $free_tracks" ""]
lappend rows [list "share of block M7 tracks used (%)" [format %.1f [expr {100.0 * $used_tracks / $free_tracks}]] ""]
lappend rows [list "M7 signal wire length (um)" [format %.0f $signal_length] ""]
lappend rows [list "share of block M7 track length used (%)" [format %.1f [expr {100.0 * $signal_length / $free_length}]] ""]
simple_table $handle {figure value limit} $rows
close $handle
puts "clock report written to $output"
