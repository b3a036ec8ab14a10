set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/kit.tcl
source $root/flow/$::env(DESIGN)/setup.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION AT THE FLOORPLAN
# Cells of the floorplan DEF (the synthesized netlist and taps) over the core, taps left out
set cell_area 0.0
set handle [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line unused master_name]} {
    if {[string match $tap_master $master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan DEF names unknown master $master_name"
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $handle
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$core_area > 0 ? $cell_area / $core_area : 0}]
puts [format "utilization at the floorplan %.3f (target %.3f)" $utilization $core_utilization]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f is not within %.3f of %.3f" $utilization $utilization_tolerance $core_utilization]
}

# OUTLINE
set die_aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
puts [format "outline %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $die_aspect]
if {abs($die_aspect - $core_aspect) > 0.015 * $core_aspect} {
  fail [format "outline aspect %.3f is not %.2f" $die_aspect $core_aspect]
}

# MACROS
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, not 24"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni $macro_orientations} {
    fail "macro $name orientation $orientation turns its pin edge"
  }

  # Read pins sit at the foot of the macro at R0, so they face the band from either row
  set north [expr {[$box yMin] + [$box yMax] > 2 * $core_middle}]
  if {$north && $orientation ni {R0 MY}} {
    fail "macro $name in the north row at $orientation turns its read pins away from the band"
  }
  if {!$north && $orientation ni {MX R180}} {
    fail "macro $name in the south row at $orientation turns its read pins away from the band"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Keep-outs: no standard cell inside a macro's halo
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return left
      } elseif {[$box xMax] >= [$die xMax]} {
        return right
      } elseif {[$box yMax] >= [$die yMax]} {
        return top
      } elseif {[$box yMin] <= [$die yMin]} {
        return bottom
      }
    }
  }
  return none
}

set top_signal_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
set reserved [$tech findLayer $reserved_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  if {!$signal} {
    continue
  }
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    fail "port $name has no side in the settings"
  } elseif {$side ne $expected} {
    fail "port $name on the $side edge, not $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $reserved || [$layer getRoutingLevel] > $top_signal_level} {
        fail "port $name has a pin on [$layer getName]"
      }
    }
  }
}

# ROUTING LAYERS AND RESERVED TRACKS
set grid [$block findTrackGrid $reserved]
if {$grid eq "NULL"} {
  fail "no track grid on $reserved_layer"
  set reserved_tracks {}
} else {
  set tracks [$grid getGridX]
  set reserved_tracks {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    lappend reserved_tracks [lindex $tracks $index]
  }
}
set half_width [expr {[$reserved getWidth] / 2}]
set spacing [$reserved getSpacing]

# A shape on the reserved layer that comes within spacing of a reserved track's wire
proc on_reserved_track {x0 x1} {
  global reserved_tracks half_width spacing
  foreach x $reserved_tracks {
    if {$x0 < $x + $half_width + $spacing && $x1 > $x - $half_width - $spacing} {
      return $x
    }
  }
  return ""
}

set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr blocked
  }
}
if {$blocked < [llength $reserved_tracks]} {
  fail "$blocked full-height blockages on $reserved_layer for [llength $reserved_tracks] reserved tracks"
}

set supply_hits 0
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] via_x via_y
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $reserved} {
            lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $reserved} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        incr supply_shapes
        set track [on_reserved_track {*}$box]
        if {$track ne "" && [incr supply_hits] <= 5} {
          fail "[$net getName] has a shape on the reserved $reserved_layer track at [microns $track] um"
        }
      }
    }
  }
}
if {$supply_hits > 5} {
  fail "[expr {$supply_hits - 5}] more supply shapes on reserved tracks"
}
puts "supply shapes on $reserved_layer: $supply_shapes, on reserved tracks: $supply_hits"

set signal_hits 0
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # Decoder codes: 4 and 5 points, 8 a rectangle, 12 the end
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set high_layers {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode ni {4 5 8}} {
      continue
    }
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_signal_level && $layer ni $high_layers} {
      lappend high_layers $layer
      fail "net [$net getName] runs on [$layer getName]"
    }
    if {$layer eq $reserved} {
      incr signal_shapes
      if {$opcode == 8} {
        set rect [$decoder getRect]
        set x_range [list [lindex $rect 0] [lindex $rect 2]]
      } else {
        lassign [$decoder getPoint] x y
        set x_range [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
      }
      set track [on_reserved_track {*}$x_range]
      if {$track ne "" && [incr signal_hits] <= 5} {
        fail "net [$net getName] uses the reserved $reserved_layer track at [microns $track] um"
      }
    }
  }
}
if {$signal_hits > 5} {
  fail "[expr {$signal_hits - 5}] more signal shapes on reserved tracks"
}
puts "signal shapes on $reserved_layer: $signal_shapes, on reserved tracks: $signal_hits"

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
