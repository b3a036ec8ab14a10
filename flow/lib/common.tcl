set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl

set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [kit_liberty [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Database of one stage, written as .odb and as DEF
proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$stage.odb
  write_def $build_dir/$stage/$stage.def
}

proc load_stage {stage} {
  global build_dir sdc_file
  read_db $build_dir/$stage/$stage.odb
  read_sdc $sdc_file
}

proc set_layout_rules {} {
  global platform_dir dont_use_cells signal_layer_bottom signal_layer_top clock_layer_bottom
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
}

# Centre lines of the vertical mesh straps of one net, in microns, kept off the reserved tracks
proc mesh_strap_centres {net} {
  global mesh_vertical_pitch mesh_vertical_offset
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set start [reserved_window_centre [expr {$x0 + $mesh_vertical_offset}]]
  if {$net eq "VSS"} {
    set start [expr {$start + $mesh_vertical_pitch / 2.0}]
  }
  set centres {}
  for {set x $start} {$x < $x1} {set x [expr {$x + $mesh_vertical_pitch}]} {
    lappend centres $x
  }
  return $centres
}

# The nearest x at or above x that lies halfway between two reserved tracks
proc reserved_window_centre {x} {
  lassign [reserved_track_grid] origin period
  set centre0 [expr {$origin + $period / 2.0}]
  set steps [expr {int(ceil(($x - $centre0) / $period - 1e-9))}]
  return [expr {$centre0 + $steps * $period}]
}

# First reserved track and the distance between reserved tracks, in microns
proc reserved_track_grid {} {
  global reserved_layer reserved_period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set xs [$grid getGridX]
  set origin [ord::dbu_to_microns [lindex $xs 0]]
  set pitch [expr {[ord::dbu_to_microns [lindex $xs 1]] - $origin}]
  return [list $origin [expr {$pitch * $reserved_period}]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
