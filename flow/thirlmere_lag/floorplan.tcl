set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign [reserved_track_grid] track_origin reserved_pitch

# Macro instances of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Places a macro at or after x on the reserved-track period, flush with the north or south core edge.
# The pins sit on the west edge at R0, read data at the bottom and clocks at the top.
proc place_in_row {name x row pin_side} {
  global core_y0 core_y1 track_origin reserved_pitch
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$track_origin + ceil(($x - $track_origin) / $reserved_pitch - 1e-9) * $reserved_pitch}]
  if {$row eq "north"} {
    set y [expr {$core_y1 - $height}]
    set orientation [expr {$pin_side eq "west" ? "R0" : "MY"}]
  } else {
    set y $core_y0
    set orientation [expr {$pin_side eq "west" ? "MX" : "R180"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  step_onto_pin_tracks $inst $row
  $inst setPlacementStatus FIRM
  return $x
}

# The router reaches a macro pin only on a track of its layer, and the core edge lies off the
# horizontal track grid, so the macro steps inward until its pins sit on tracks
proc step_onto_pin_tracks {inst row} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      break
    }
  }
  set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
  set grid [[ord::get_db_block] findTrackGrid [$shape getTechLayer]]
  set ys [$grid getGridY]
  set origin [lindex $ys 0]
  set pitch [expr {[lindex $ys 1] - $origin}]
  set box [$pin getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set off [expr {($centre - $origin) % $pitch}]
  set step [expr {$row eq "north" ? -$off : ($pitch - $off) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
}

proc width_of {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

# SPREAD
# With a register port gap set, the width that the strips, the macros, their channels and the gap
# leave is spread evenly between the macro pairs: one gap in each row of the flowlet group and
# three in each row of the queue group. Without one, the pairs abut.
set macro_pair_gap 0.0
if {$register_port_gap ne ""} {
  set spread_width [expr {$core_x1 - $core_x0 - $west_strip - $east_strip - $register_port_gap - 6 * $macro_channel}]
  foreach master {fakeregfile_128x64 fakeram7_256x34 fakeregfile_64x64} {
    set spread_width [expr {$spread_width - 4 * [width_of [lindex [macros_of $master] 0]]}]
  }
  if {$spread_width < 0} {
    error [format "a core %.2f um wide has no room for the strips, macro rows and register port gap" \
      [expr {$core_x1 - $core_x0}]]
  }
  set macro_pair_gap [expr {$spread_width / 4.0}]
  puts [format "macro pair gap: %.2f um" $macro_pair_gap]
}

# FLOWLET GROUP
# Two rows of four, in facing pairs whose pin edges share a channel; macro_pair_gap between pairs
set flowlet_rams [macros_of fakeregfile_128x64]
set x [expr {$core_x0 + $west_strip}]
foreach {row first_ram} {north 0 south 4} {
  set x_row $x
  set first_pair 1
  foreach {east_ram west_ram} [lrange $flowlet_rams $first_ram [expr {$first_ram + 3}]] {
    if {!$first_pair} {
      set x_row [expr {$x_row + $macro_pair_gap}]
    }
    set first_pair 0
    set x_row [place_in_row $east_ram $x_row $row east]
    set x_row [expr {$x_row + [width_of $east_ram] + $macro_channel}]
    set x_row [place_in_row $west_ram $x_row $row west]
    set x_row [expr {$x_row + [width_of $west_ram]}]
  }
}
set flowlet_east $x_row

# QUEUE GROUP
# Each descriptor bank faces its next-pointer RAM across a channel, four pairs a row
set banks [macros_of fakeram7_256x34]
set link_rams [macros_of fakeregfile_64x64]
set pair_width [expr {[width_of [lindex $banks 0]] + [width_of [lindex $link_rams 0]] + $macro_channel}]
set queue_west [expr {$core_x1 - $east_strip - 4 * $pair_width - 3 * $macro_pair_gap}]
if {$queue_west < $flowlet_east + 2 * $macro_halo} {
  error "queue group overlaps the flowlet group: core too narrow for the strips"
}
if {$queue_west - $flowlet_east < $tap_row_minimum + 2 * $macro_halo} {
  puts [format "warning: the register port gap of %.2f um is too narrow for tapped rows" \
    [expr {$queue_west - $flowlet_east}]]
}
foreach {row first_pair} {north 0 south 4} {
  set x_row $queue_west
  for {set pair $first_pair} {$pair < $first_pair + 4} {incr pair} {
    if {$pair != $first_pair} {
      set x_row [expr {$x_row + $macro_pair_gap}]
    }
    set bank [lindex $banks $pair]
    set link_ram [lindex $link_rams $pair]
    set x_row [place_in_row $bank $x_row $row east]
    set x_row [expr {$x_row + [width_of $bank] + $macro_channel}]
    set x_row [place_in_row $link_ram $x_row $row west]
    set x_row [expr {$x_row + [width_of $link_ram]}]
  }
}

# PINS
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set region $side:*
  if {$side eq "top"} {
    # Register port pins stand above the gap in the north row between the two groups
    set region [format "top:%.3f-%.3f" $flowlet_east $queue_west]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
