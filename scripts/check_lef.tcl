lassign $argv lef_file def_file tech_lef_file

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "LEF check: $failures failures"
    exit 1
  }
  puts "LEF check: passed"
  exit 0
}

# SPECIFICATION
# Ports by edge, with direction and width, as the interface gives them. reg_clk and reg_rst_n
# stand with the register port on the north edge, where the floorplan puts them.
set ports {
  in_valid   INPUT  1   west
  in_data    INPUT  162 west
  in_ready   OUTPUT 1   west
  deq_valid  OUTPUT 1   east
  deq_data   OUTPUT 37  east
  crd_return INPUT  8   east
  reg_clk    INPUT  1   north
  reg_rst_n  INPUT  1   north
  reg_req    INPUT  1   north
  reg_write  INPUT  1   north
  reg_addr   INPUT  10  north
  reg_wdata  INPUT  32  north
  reg_ack    OUTPUT 1   north
  reg_rdata  OUTPUT 32  north
  clk        INPUT  1   south
  rst_n      INPUT  1   south
  scan_en    INPUT  1   south
  scan_in    INPUT  8   south
  scan_out   OUTPUT 8   south
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set supplies {VDD POWER VSS GROUND}
set reserved_layer M7
set reserved_period 3 ;# every third track of the reserved layer belongs to the chip

foreach path [list $lef_file $def_file $tech_lef_file] {
  if {$path eq "" || ![file isfile $path]} {
    fail "no file '$path'"
  }
}
if {$failures > 0} {
  finish
}

# TECHNOLOGY
# Width and spacing of the reserved layer set the channel that a reserved track needs
set handle [open $tech_lef_file]
set in_layer 0
set reserved_width ""
set reserved_spacing ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set in_layer [expr {$name eq $reserved_layer}]
  } elseif {$in_layer && [regexp {^\s*END\s} $line]} {
    set in_layer 0
  } elseif {$in_layer && $reserved_width eq "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
    set reserved_width $value
  } elseif {$in_layer && $reserved_spacing eq "" && [regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
    set reserved_spacing $value
  }
}
close $handle
if {$reserved_width eq "" || $reserved_spacing eq ""} {
  fail "no width or spacing of $reserved_layer in $tech_lef_file"
}

# ROUTED DESIGN
# Die and reserved-layer tracks from the head of the routed DEF
set handle [open $def_file]
set def_units ""
set def_die ""
set def_tracks ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(COMPONENTS|END DESIGN)\M} $line]} {
    break
  }
  regexp {^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set xs {}
    set ys {}
    foreach {x y} [regexp -all -inline {\-?\d+} $points] {
      lappend xs $x
      lappend ys $y
    }
    set def_die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  if {[regexp {^\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]*);} $line -> origin count step layers]} {
    if {$reserved_layer in $layers} {
      set def_tracks [list $origin $count $step]
    }
  }
}
close $handle
if {$def_units eq "" || [llength $def_die] != 4} {
  fail "no units or die area in $def_file"
}
if {$def_tracks eq ""} {
  fail "no vertical track grid on $reserved_layer in $def_file"
}
if {$failures > 0} {
  finish
}

# LEF
# Only the statements of a block abstract are read. Any other line fails, so that nothing the
# check does not understand passes unseen.
set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle

set state top
set lef_units ""
set macros {}
set size ""
set class ""
set pins {}
set obstructions {}
set number 0
set unparsed 0
set layer ""
foreach raw $lines {
  incr number
  set line [string trim [regsub {#.*$} $raw ""]]
  if {$line eq ""} {
    continue
  }
  set line [join [regexp -all -inline {\S+} $line] " "]
  set parsed 1
  switch $state {
    top {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]} {
      } elseif {$line eq "UNITS"} {
        set state units
      } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
        lappend macros $macro
        set state macro
      } elseif {$line eq "END LIBRARY"} {
        set state done
      } else {
        set parsed 0
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS (\d+) ;$} $line -> lef_units]} {
      } elseif {$line eq "END UNITS"} {
        set state top
      } else {
        set parsed 0
      }
    }
    macro {
      if {[regexp {^FOREIGN \S+ 0 0 ;$} $line] || [regexp {^ORIGIN 0 0 ;$} $line] || [regexp {^SYMMETRY( (X|Y|R90))+ ;$} $line]} {
      } elseif {[regexp {^CLASS (.*) ;$} $line -> class]} {
      } elseif {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> width height]} {
        set size [list $width $height]
      } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
        if {[dict exists $pins $pin]} {
          fail "line $number: pin $pin given twice"
        }
        dict set pins $pin [dict create direction "" use SIGNAL rects {}]
        set state pin
      } elseif {$line eq "OBS"} {
        set layer ""
        set state obs
      } elseif {$line eq "END $macro"} {
        set state top
      } else {
        set parsed 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (\S+) ;$} $line -> value]} {
        dict set pins $pin direction $value
      } elseif {[regexp {^USE (\S+) ;$} $line -> value]} {
        dict set pins $pin use $value
      } elseif {[regexp {^(SHAPE \S+|ANTENNA\S+ [0-9.]+( LAYER \S+)?) ;$} $line]} {
      } elseif {$line eq "PORT"} {
        set layer ""
        set state port
      } elseif {$line eq "END $pin"} {
        set state macro
      } else {
        set parsed 0
      }
    }
    port - obs {
      if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      } elseif {$layer ne "" && [regexp {^RECT (MASK \d+ )?(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;$} $line -> mask x0 y0 x1 y1]} {
        set rect [list $layer $x0 $y0 $x1 $y1]
        if {$state eq "port"} {
          dict set pins $pin rects [linsert [dict get $pins $pin rects] end $rect]
        } else {
          lappend obstructions $rect
        }
      } elseif {$line eq "END"} {
        set state [expr {$state eq "port" ? "pin" : "macro"}]
      } else {
        set parsed 0
      }
    }
    done {
      set parsed 0
    }
  }
  if {!$parsed} {
    incr unparsed
    if {$unparsed <= 10} {
      fail "line $number: unparsed: [string range $line 0 79]"
    }
  }
}
if {$unparsed > 10} {
  fail "[expr {$unparsed - 10}] more unparsed lines"
}
if {$state ne "done"} {
  fail "the abstract ends before END LIBRARY"
}
if {[llength $macros] == 0} {
  fail "no MACRO in $lef_file"
  finish
}
if {[llength $macros] > 1} {
  fail "[llength $macros] MACROs in $lef_file, not one"
}
if {$lef_units eq ""} {
  fail "no DATABASE MICRONS in $lef_file"
  set lef_units 1000
}

# All sizes below are whole database units of the abstract
proc units {microns} {
  global lef_units
  return [expr {round($microns * $lef_units)}]
}

proc microns {units} {
  global lef_units
  return [format %.3f [expr {double($units) / $lef_units}]]
}

# OUTLINE
set die_width [expr {round(double([lindex $def_die 2] - [lindex $def_die 0]) * $lef_units / $def_units)}]
set die_height [expr {round(double([lindex $def_die 3] - [lindex $def_die 1]) * $lef_units / $def_units)}]
if {$size eq ""} {
  fail "no SIZE in MACRO $macro"
  set size [list [expr {double($die_width) / $lef_units}] [expr {double($die_height) / $lef_units}]]
}
lassign $size width height
set width [units $width]
set height [units $height]
if {$width != $die_width || $height != $die_height} {
  fail "size [microns $width] x [microns $height] um, but the routed die is [microns $die_width] x [microns $die_height] um"
}
if {$class ne "BLOCK"} {
  fail "MACRO $macro is of class '$class', not BLOCK"
}
puts "outline [microns $width] x [microns $height] um"

# RESERVED TRACKS
# Centres of the reserved tracks, and the half width of the channel that each needs
lassign $def_tracks track_origin track_count track_step
set scale [expr {double($lef_units) / $def_units}]
set reserved_tracks {}
for {set index 0} {$index < $track_count} {incr index $reserved_period} {
  lappend reserved_tracks [expr {round(($track_origin + $index * $track_step) * $scale - [lindex $def_die 0] * $scale)}]
}
set channel_half [expr {[units $reserved_width] / 2 + [units $reserved_spacing]}]
if {[llength $reserved_tracks] < 2} {
  fail "fewer than two reserved tracks in the track grid of $reserved_layer"
  finish
}
puts "reserved tracks: [llength $reserved_tracks] on $reserved_layer, channels [microns [expr {2 * $channel_half}]] um wide"

# The reserved track whose channel an x range enters, or none
proc reserved_track_in {x0 x1} {
  global reserved_tracks channel_half
  set first [lindex $reserved_tracks 0]
  set period [expr {[lindex $reserved_tracks 1] - $first}]
  set index [expr {max(0, ($x0 - $channel_half - $first) / $period + 1)}]
  set x [lindex $reserved_tracks $index]
  if {$x ne "" && $x - $channel_half < $x1} {
    return $x
  }
  return ""
}

# PINS
if {[dict size $pins] == 0} {
  fail "no pins in MACRO $macro"
}
set expected {}
foreach {name direction bits edge} $ports {
  if {$bits == 1} {
    dict set expected $name [list $direction $edge]
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict set expected "$name\[$bit\]" [list $direction $edge]
    }
  }
}

set signal_pins 0
dict for {pin data} $pins {
  set rects [dict get $data rects]
  if {[dict exists $supplies $pin]} {
    continue
  }
  if {[dict get $data use] in {POWER GROUND}} {
    fail "supply pin $pin is neither VDD nor VSS"
    continue
  }
  incr signal_pins
  if {![dict exists $expected $pin]} {
    fail "pin $pin is not a port of the block"
    continue
  }
  lassign [dict get $expected $pin] direction edge
  if {[dict get $data direction] ne $direction} {
    fail "pin $pin is [dict get $data direction], not $direction"
  }
  if {[llength $rects] == 0} {
    fail "pin $pin has no shape"
    continue
  }
  set edges {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    lassign [list [units $x0] [units $y0] [units $x1] [units $y1]] x0 y0 x1 y1
    if {$layer ni $signal_layers} {
      fail "pin $pin on $layer, not a signal layer"
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      fail "pin $pin reaches outside the outline"
    }
    if {$layer eq $reserved_layer && [reserved_track_in $x0 $x1] ne ""} {
      fail "pin $pin lies on a reserved track"
    }
    if {$x0 <= 0} {
      dict set edges west 1
    }
    if {$x1 >= $width} {
      dict set edges east 1
    }
    if {$y1 >= $height} {
      dict set edges north 1
    }
    if {$y0 <= 0} {
      dict set edges south 1
    }
  }
  set edges [dict keys $edges]
  if {[llength $edges] == 0} {
    fail "pin $pin does not reach an edge, it belongs on the $edge edge"
  } elseif {$edges ne [list $edge]} {
    fail "pin $pin on the [join $edges { and }] edge, not $edge"
  }
}
set missing {}
foreach pin [dict keys $expected] {
  if {![dict exists $pins $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] ports have no pin, first [join [lrange $missing 0 4] {, }]"
}
puts "signal pins: $signal_pins of [dict size $expected]"

# SUPPLY PINS
dict for {supply use} $supplies {
  if {![dict exists $pins $supply]} {
    fail "no supply pin $supply"
    continue
  }
  if {[dict get $pins $supply use] ne $use} {
    fail "supply pin $supply has USE [dict get $pins $supply use], not $use"
  }
  set counts {}
  foreach rect [dict get $pins $supply rects] {
    set layer [lindex $rect 0]
    dict incr counts $layer
    if {$layer ni $supply_layers} {
      fail "supply pin $supply has a shape on $layer"
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $counts $layer]} {
      fail "supply pin $supply has no shape on $layer"
    }
  }
  puts "supply pin $supply: $counts"
}

# OBSTRUCTIONS
# Signal layers below the reserved layer are obstructed over the whole outline, and the
# reserved layer between the channels of its reserved tracks
set by_layer {}
foreach rect $obstructions {
  lassign $rect layer x0 y0 x1 y1
  dict lappend by_layer $layer [list [units $x0] [units $y0] [units $x1] [units $y1]]
}

# Parts of the x ranges that full-height rectangles leave open
proc open_ranges {rects ranges} {
  global height
  set spans {}
  foreach rect [lsort -integer -index 0 $rects] {
    lassign $rect x0 y0 x1 y1
    if {$y0 > 0 || $y1 < $height} {
      continue
    }
    if {[llength $spans] > 0 && $x0 <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  set open {}
  set index 0
  foreach range $ranges {
    lassign $range a b
    while {$index < [llength $spans] && [lindex $spans $index 1] <= $a} {
      incr index
    }
    if {$index == [llength $spans] || [lindex $spans $index 0] > $a || [lindex $spans $index 1] < $b} {
      lappend open $range
    }
  }
  return $open
}

foreach layer $signal_layers {
  if {![dict exists $by_layer $layer]} {
    fail "no obstruction on $layer"
    dict set by_layer $layer {}
  } elseif {$layer ne $reserved_layer && [llength [open_ranges [dict get $by_layer $layer] [list [list 0 $width]]]] > 0} {
    fail "obstruction on $layer leaves the outline open"
  }
}

set windows {}
set x0 0
foreach x $reserved_tracks {
  if {$x - $channel_half > $x0} {
    lappend windows [list $x0 [expr {$x - $channel_half}]]
  }
  set x0 [expr {$x + $channel_half}]
}
if {$x0 < $width} {
  lappend windows [list $x0 $width]
}
set on_reserved {}
foreach rect [dict get $by_layer $reserved_layer] {
  lassign $rect x0 y0 x1 y1
  set track [reserved_track_in $x0 $x1]
  if {$track ne ""} {
    lappend on_reserved "[microns $x0]-[microns $x1] over the track at [microns $track]"
  }
}
if {[llength $on_reserved] > 0} {
  fail "[llength $on_reserved] obstructions on $reserved_layer lie on a reserved track, first [lindex $on_reserved 0]"
}
set open [open_ranges [dict get $by_layer $reserved_layer] $windows]
if {[llength $open] > 0} {
  lassign [lindex $open 0] a b
  fail "[llength $open] of [llength $windows] spaces between reserved tracks on $reserved_layer are not obstructed, first [microns $a]-[microns $b]"
}
puts "obstructions: [lmap layer [dict keys $by_layer] { list $layer [llength [dict get $by_layer $layer]] }]"

finish
