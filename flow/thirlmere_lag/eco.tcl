# POST-ROUTE HOLD
# Extracted wires can leave a few ends just short of hold. Only then are hold buffers added, and
# the nets that they touch routed again. The corners below decide whether the repair runs; the
# repair itself works at every corner that the timer has loaded, and pads as the clock plan's
# repair before routing does: only the ends that miss the margin, where the plan says so.
set post_route_hold_margin 2 ;# ps, after extraction of the routed wires
set post_route_hold_corners {ss ff}

extract_for_timing $report_dir/repair.spef
set worst_hold 1.0
foreach corner $post_route_hold_corners {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
puts [format "worst hold slack after routing: %.1f ps" [expr {$worst_hold * 1e12}]]

if {$worst_hold < 0} {
  remove_fillers
  global_route -start_incremental
  repair_hold $post_route_hold_margin
  detailed_placement
  global_route -end_incremental
  set drc_report $report_dir/drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
}
