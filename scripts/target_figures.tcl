source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$design/clock.tcl

# Final database, clocks propagated, parasitics extracted or estimated from placement; returns why
# there are no parasitics, or nothing. Extracted parasitics go to the timer through SPEF, because not
# every extractor hands them over directly.
proc load_final {odb parasitics spef} {
  global sdc_file platform_dir
  read_db $odb
  set_layout_rules
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  if {$parasitics eq "estimated"} {
    estimate_parasitics -placement
    return ""
  }
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    return "extraction stopped: $message"
  }
  write_spef $spef
  read_spef $spef
  return ""
}

# CLOCK ARRIVALS
# Table that the flow's clock figures wrote for one corner: flop count, earliest, latest and mean
# flop arrival, and one row per macro clock pin
proc clock_table {folder clock corner} {
  set handle [open $folder/clock_${clock}_$corner.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[scan [lindex $lines 0] "$clock flops: %d, arrival %f to %f ps, mean %f" count earliest latest mean] != 4} {
    error "unreadable clock table $folder/clock_${clock}_$corner.txt"
  }
  set rows {}
  foreach line [lrange $lines 2 end] {
    lassign $line pin master latency arrival counted offset
    lappend rows [list $pin $master $latency $arrival $counted $offset]
  }
  return [dict create flops $count earliest $earliest latest $latest mean $mean macro_pins $rows]
}

# Every macro clock pin of the clock plan must have an arrival in the table
proc missing_macro_pins {table} {
  set listed {}
  foreach row [dict get $table macro_pins] {
    lappend listed [lindex $row 0]
  }
  set missing {}
  foreach item [macro_clock_pins] {
    lassign $item inst pin_name latency
    set pin [string map {\\ {}} "[$inst getName]/$pin_name"]
    if {$pin ni $listed} {
      lappend missing $pin
    }
  }
  return $missing
}

# Macros whose master has no latency in the clock plan
proc macros_without_latency {} {
  global macro_clocks
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![dict exists $macro_clocks [$master getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# CELLS
# Standard cells without fill, decap and taps: count, area, hold buffers by the repair's naming,
# and cells of the SLVT library
proc cell_figures {} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  return [dict create cells $cells area $area hold_cells $hold_cells hold_area $hold_area slvt_cells $slvt_cells]
}

# RESERVED TRACKS
# Every shape of the block on the reserved layer: routed wires and the reserved layer's part of
# their vias, special wires and via stacks, and pins. Each item is {kind net x0 x1 length}, in dbu.
proc reserved_layer_shapes {} {
  global reserved_layer
  set block [ord::get_db_block]
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $reserved_layer} {
              lappend shapes [list via [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] 0]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $reserved_layer} {
          lappend shapes [list wire [$net getName] [$shape xMin] [$shape xMax] [$shape getDY]]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $reserved_layer} {
            lappend shapes [list special [$net getName] [$box xMin] [$box xMax] 0]
          }
          continue
        }
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq $reserved_layer} {
            lappend shapes [list special_via [$net getName] [expr {$x + [$cut xMin]}] [expr {$x + [$cut xMax]}] 0]
          }
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
          lappend shapes [list pin [$term getName] [$box xMin] [$box xMax] 0]
        }
      }
    }
  }
  return $shapes
}

# Shapes that overlap a reserved track, and the reserved layer's tracks that carry the block's
# own signal wires: {on_reserved used_tracks free_tracks signal_length_um free_length_um}
proc reserved_track_use {} {
  global reserved_layer reserved_period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  if {[llength $tracks] < 2 * $reserved_period} {
    error "no track grid on $reserved_layer"
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set period [expr {$pitch * $reserved_period}]
  set half_width [expr {[$layer getWidth] / 2}]

  set on_reserved {}
  set used {}
  set signal_length 0
  foreach item [reserved_layer_shapes] {
    lassign $item kind name x0 x1 length
    # First reserved track whose right edge lies east of the shape's west edge
    set index [expr {int(floor(double($x0 - $half_width - $origin) / $period)) + 1}]
    set centre [expr {$origin + $index * $period}]
    if {$centre - $half_width < $x1} {
      lappend on_reserved $item
    }
    if {$kind eq "wire"} {
      dict set used [expr {round(double(($x0 + $x1) / 2 - $origin) / $pitch)}] 1
      incr signal_length $length
    }
  }

  set free_tracks [expr {[llength $tracks] - ([llength $tracks] + $reserved_period - 1) / $reserved_period}]
  set core [$block getCoreArea]
  set free_length [expr {$free_tracks * [ord::dbu_to_microns [$core dy]]}]
  return [list $on_reserved [dict size $used] $free_tracks [ord::dbu_to_microns $signal_length] $free_length]
}
