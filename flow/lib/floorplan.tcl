source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/synth/synth.v
link_design $top_module
read_sdc $sdc_file

# OUTLINE
# Core sized from the synthesized cells and the macros, at the planned utilization and aspect
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]

# A configuration whose outline was frozen with an earlier netlist keeps it
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $make_tracks_script
set_layout_rules

# RESERVED TRACKS
# The chip runs its packet-buffer read buses on every third track of this layer over the block
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set die [$block getDieArea]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
puts "reserved tracks: [expr {([llength $tracks] + $reserved_period - 1) / $reserved_period}] on $reserved_layer"

# MACROS AND PINS
source $flow_dir/$design/floorplan.tcl

# MACRO PIN EDGES
# Where an M5 track runs over a macro's pin column, the router drops its via straight onto each
# pin, and the via's M4 pad then comes within 13 nm of the macro's own wide supply straps (72 nm
# needed). With macros on the reserved-track period, this happens at the east pin edge of the
# 8.36 um wide register files.
# An M5 keep-out over such a column has those pins reached on M4 from the channel instead, as at
# a west pin edge, whose nearest M5 track lies just outside the macro.
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_access_layer]
set access_tracks [[$block findTrackGrid $pin_layer] getGridX]
set access_origin [lindex $access_tracks 0]
set access_pitch [expr {[lindex $access_tracks 1] - $access_origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge {west east} {
    set x0 ""
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
        continue
      }
      set pin_box [$pin getBBox]
      set on_edge [expr {$edge eq "west" ? [$pin_box xMin] == [$box xMin] : [$pin_box xMax] == [$box xMax]}]
      if {$on_edge} {
        set x0 [$pin_box xMin]
        set x1 [$pin_box xMax]
        break
      }
    }
    if {$x0 eq ""} {
      continue
    }
    set track [expr {$access_origin + (($x0 - $access_origin + $access_pitch - 1) / $access_pitch) * $access_pitch}]
    if {$track <= $x1} {
      odb::dbObstruction_create $block $pin_layer $x0 [$box yMin] $x1 [$box yMax]
      puts [format "pin keep-out on %s over %s, %s edge" $macro_pin_access_layer [$inst getName] $edge]
    }
  }
}

# POCKETS
# Rails follow the rows, and a row piece cut off by macros is fed only by the vertical mesh
# straps that cross it. A piece that misses a strap of either net, or is too short for a tap,
# is closed to placement, and its row is removed so that no rail is laid without a feed.
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
set strap_half [expr {$mesh_vertical_width / 2.0}]
set straps(VDD) [mesh_strap_centres VDD]
set straps(VSS) [mesh_strap_centres VSS]
set closed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set reason ""
  if {$right - $left < $tap_row_minimum} {
    set reason "short"
  }
  foreach net {VDD VSS} {
    set crossed 0
    foreach x $straps($net) {
      if {$x - $strap_half >= $left && $x + $strap_half <= $right} {
        set crossed 1
        break
      }
    }
    if {!$crossed} {
      append reason " no-$net"
    }
  }
  if {$reason ne ""} {
    lappend closed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $reason]
    odb::dbRow_destroy $row
  }
}

# One blockage for each stack of closed pieces with the same span
set closed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $closed]]]
set merged {}
foreach piece $closed {
  lassign $piece x0 x1 y0 y1 reason
  lassign [lindex $merged end] last_x0 last_x1 last_y0 last_y1
  if {[llength $merged] > 0 && $x0 == $last_x0 && $x1 == $last_x1 && $y0 <= $last_y1} {
    lset merged end 3 $y1
  } else {
    lappend merged [list $x0 $x1 $y0 $y1 $reason]
  }
}
foreach pocket $merged {
  lassign $pocket x0 x1 y0 y1 reason
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "pocket %.2f %.2f %.2f %.2f closed:%s" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $reason]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
