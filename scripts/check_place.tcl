set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/lib/kit.tcl
source $root/flow/$::env(DESIGN)/setup.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Fails once for each of the first five, then once for the rest
proc fail_listed {what items} {
  foreach item [lrange $items 0 4] {
    fail "$what: $item"
  }
  if {[llength $items] > 5} {
    fail "[expr {[llength $items] - 5}] more of $what"
  }
}

foreach lib [kit_liberty SS] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
puts "constraints: $::env(SDC_FILE)"

# CONSTRAINTS THAT MATCH NOTHING
# The timer warns for every name or pattern that finds no object and for every command
# left with an empty list.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SDC_FILE)} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
  fail "constraints stopped: $message"
}
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {not found|is empty|does nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
fail_listed "constraints that match nothing" $unmatched
if {[llength [all_clocks]] == 0} {
  fail "no clock defined"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints {}
set open_scan_inputs 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report unused count]} {
  set listed 0
  foreach line [lrange [split $report "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    incr listed
    set iterm [$block findITerm $pin]
    if {[string match */SI $pin] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_scan_inputs
    } else {
      lappend endpoints $pin
    }
  }
  if {$listed != $count} {
    fail "the timer counts $count unconstrained endpoints and lists $listed"
  }
}
puts "unconstrained endpoints: [expr {[llength $endpoints] + $open_scan_inputs}], of them open scan inputs: $open_scan_inputs"
if {$open_scan_inputs > 0} {
  fail "$open_scan_inputs scan inputs are open, so the chains are not stitched"
}
fail_listed "unconstrained endpoint" $endpoints

# MACROS
# Macros stand on the reserved-track period, so that their supply stacks miss those tracks
set reserved [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $reserved] getGridX]
set track_origin [lindex $tracks 0]
set macro_pitch [expr {([lindex $tracks 1] - $track_origin) * $reserved_period}]
set manufacturing_grid 1
if {[$tech hasManufacturingGrid]} {
  set manufacturing_grid [$tech getManufacturingGrid]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macros: [llength $macros]"
set placed_macros {}
foreach macro $macros {
  set name [$macro getName]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  lappend placed_macros $macro
  set box [$macro getBBox]
  if {([$box xMin] - $track_origin) % $macro_pitch != 0} {
    fail [format "macro %s at x %.3f um is off the %.3f um macro grid" $name \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $macro_pitch]]
  }
  if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach macro $placed_macros {
  set box [$macro getBBox]
  foreach other [lrange $placed_macros [expr {[lsearch -exact $placed_macros $macro] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# CELL PLACEMENT
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# SUPPLIES
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply_net($type)} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "supply pins not on their net: [llength $unconnected]"
fail_listed "supply pin not on its net" $unconnected
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "placement check: $failures failures"
  exit 1
}
puts "placement check: passed"
