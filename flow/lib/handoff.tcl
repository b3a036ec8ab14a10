set handoff_dir $::env(HANDOFF_DIR)
# The views' file and library name: the configuration's, or the module's where a configuration
# replaces the block in a chip
set view_name $::env(HANDOFF_NAME)
set work_dir $handoff_dir/work
set view $::env(HANDOFF_VIEW)
file mkdir $work_dir

# TIMING VIEW SETUP
# Each corner's model is written in a session that loads that corner alone, because with both
# loaded the fast model takes slow figures (its minimum period among them). The trace holds the
# setup's corner list to the one corner before the libraries are read.
# The model is written from the functional constraints without set_driving_cell, so that no
# driver of the block's own constraints is counted into its arcs. The chip sets its own.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  trace add variable ::timing_corners write [list apply {{corner args} {set ::timing_corners $corner}} $corner]

  set handle [open $::env(SDC_FILE)]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set dropping 1
    }
    if {!$dropping} {
      lappend kept $line
    }
    if {$dropping && ![string match {*\\} $line]} {
      set dropping 0
    }
  }
  set ::env(SDC_FILE) $work_dir/model_func_$corner.sdc
  set handle [open $::env(SDC_FILE) w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}

# The target figures bring the flow's common setup and the walk of the reserved layer's shapes
source [file join [file dirname [info script]] .. .. scripts target_figures.tcl]

set ::clock_tree_built 1
load_stage $::env(LAYOUT_STAGE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Writes rectangles in dbu as LEF lines in microns
proc lef_rects {handle indent rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    puts $handle [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}

# Metal of a supply net on one layer: {x0 y0 x1 y1 is_stripe}, in dbu
proc supply_shapes {net layer_name} {
  set shapes {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box getWireShapeType] eq "STRIPE"}]]
        }
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] 0]
        }
      }
    }
  }
  return $shapes
}

# Shapes merged into columns wherever their x ranges overlap, each column as high as its shapes
proc columns_of {shapes} {
  set columns {}
  foreach shape [lsort -integer -index 0 $shapes] {
    lassign $shape x0 y0 x1 y1
    if {[llength $columns] > 0} {
      lassign [lindex $columns end] cx0 cy0 cx1 cy1
      if {$x0 <= $cx1} {
        lset columns end [list $cx0 [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
        continue
      }
    }
    lappend columns [list $x0 $y0 $x1 $y1]
  }
  return $columns
}

proc inside {shape rects} {
  lassign $shape x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
      return 1
    }
  }
  return 0
}

switch $view {
  layout {
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
    set die [$block getDieArea]

    # RESERVED TRACK CHANNELS
    # The chip's wire on a reserved track needs its own width and the layer's spacing clear on
    # both sides, so the obstruction on the reserved layer is one full-height rectangle between
    # each pair of these channels.
    set reserved [$tech findLayer $reserved_layer]
    set tracks [[$block findTrackGrid $reserved] getGridX]
    set channel_half [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
    set reserved_tracks {}
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
      lappend reserved_tracks [lindex $tracks $index]
    }
    set reserved_obstructions {}
    set x0 [$die xMin]
    foreach x $reserved_tracks {
      if {$x - $channel_half > $x0} {
        lappend reserved_obstructions [list $x0 [$die yMin] [expr {$x - $channel_half}] [$die yMax]]
      }
      set x0 [expr {$x + $channel_half}]
    }
    if {$x0 < [$die xMax]} {
      lappend reserved_obstructions [list $x0 [$die yMin] [$die xMax] [$die yMax]]
    }
    puts "reserved tracks: [llength $reserved_tracks] on $reserved_layer, [llength $reserved_obstructions] obstructions between them"

    # Every shape of the block on the reserved layer must lie under those obstructions, or the
    # abstract would hide metal from the chip's router
    set first_track [lindex $reserved_tracks 0]
    set period [expr {[lindex $reserved_tracks 1] - $first_track}]
    # The obstructions run the die's full height, so each shape is taken at that height too
    set reserved_shapes {}
    foreach item [reserved_layer_shapes] {
      lassign $item kind name x0 x1
      lappend reserved_shapes [list $x0 [$die yMin] $x1 [$die yMax] $name]
    }
    set exposed 0
    foreach item $reserved_shapes {
      set index [expr {max(0, min([llength $reserved_obstructions] - 1, ([lindex $item 0] - $first_track) / $period))}]
      if {![inside $item [lrange $reserved_obstructions [expr {max(0, $index - 1)}] [expr {$index + 1}]]]} {
        incr exposed
        if {$exposed <= 10} {
          puts [format "exposed on %s: %s at x %.3f to %.3f" $reserved_layer [lindex $item 4] \
            [ord::dbu_to_microns [lindex $item 0]] [ord::dbu_to_microns [lindex $item 2]]]
        }
      }
    }
    puts "shapes on $reserved_layer: [llength $reserved_shapes], outside the obstructions: $exposed"
    if {$exposed > 0} {
      error "$exposed shapes on $reserved_layer come within spacing of a reserved track"
    }

    # SUPPLY PINS
    # The M8 and M9 straps are the block's supply pins. The rest of the supplies' metal on those
    # layers (via pads and their patches, under the M9 straps) is obstructed in columns.
    set supply_pins {}
    set supply_obstructions {}
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set pins [dict create M8 {} M9 {}]
      foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
          dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach layer_name {M8 M9} {
        set shapes [supply_shapes $net $layer_name]
        foreach item $shapes {
          if {[lindex $item 4] && ![inside $item [dict get $pins $layer_name]]} {
            dict lappend pins $layer_name [lrange $item 0 3]
          }
        }
        set rest {}
        foreach item $shapes {
          if {![inside $item [dict get $pins $layer_name]]} {
            lappend rest $item
          }
        }
        foreach column [columns_of $rest] {
          dict lappend supply_obstructions $layer_name $column
        }
      }
      foreach layer_name {M8 M9} {
        if {[llength [dict get $pins $layer_name]] == 0} {
          error "$name has no strap on $layer_name"
        }
      }
      dict set supply_pins $name $pins
      puts "$name straps: [llength [dict get $pins M8]] on M8, [llength [dict get $pins M9]] on M9"
    }

    # ABSTRACT
    # The abstract keeps its signal pins. The supply pins take the M8 straps, and the obstructions
    # are rebuilt: whole layers below the reserved layer as written, the reserved layer between
    # its channels, the supply columns on M8 and M9, and no implant layers.
    set top_level [$reserved getRoutingLevel]
    set handle [open $work_dir/abstract.lef]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set output [open $handoff_dir/$view_name.lef w]
    set pin ""
    set in_obstruction 0
    set keep 0
    set found {}
    foreach line $lines {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set found $pin 1
      } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin ""
      }
      if {$pin in {VDD VSS} && $line eq "    END"} {
        puts $output "      LAYER M8 ;"
        lef_rects $output "        " [dict get $supply_pins $pin M8]
      }
      if {$line eq "  OBS"} {
        set in_obstruction 1
        dict set found OBS 1
        puts $output $line
        continue
      }
      if {$in_obstruction} {
        if {[regexp {^    LAYER (\S+) ;$} $line -> obstruction_layer]} {
          set layer [$tech findLayer $obstruction_layer]
          set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level}]
        }
        if {$line eq "  END"} {
          puts $output "    LAYER $reserved_layer ;"
          lef_rects $output "     " $reserved_obstructions
          foreach layer_name {M8 M9} {
            if {[dict exists $supply_obstructions $layer_name]} {
              puts $output "    LAYER $layer_name ;"
              lef_rects $output "     " [dict get $supply_obstructions $layer_name]
            }
          }
          puts $output $line
          set in_obstruction 0
        } elseif {$keep} {
          puts $output $line
        }
        continue
      }
      puts $output $line
    }
    close $output
    foreach part {VDD VSS OBS} {
      if {![dict exists $found $part]} {
        error "the written abstract has no $part"
      }
    }

    # NETLISTS
    write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $handoff_dir/$view_name.v
    write_verilog -include_pwr_gnd $handoff_dir/${view_name}_physical.v
  }

  timing {
    extract_for_timing $handoff_dir/${view_name}_$corner.spef
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
    write_timing_model -scene $corner -library_name ${view_name}_$corner -cell_name $top_module $handoff_dir/${view_name}_$corner.lib
  }

  sdc {
    # The written driving cells name the slow library, which a session of the fast corner alone
    # does not have, so the library is left for the reader to find
    set mode $::env(MODE)
    write_sdc $work_dir/$mode.sdc
    set handle [open $work_dir/$mode.sdc]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set handle [open $handoff_dir/${view_name}_$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
  }

  default {
    error "unknown hand-off view $view"
  }
}
