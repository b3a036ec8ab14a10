source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design/clock.tcl

load_stage route
set_layout_rules
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report_dir $build_dir/repair
file mkdir $report_dir

# HOLD
# Extracted wires can leave a few ends just short of hold. Only then are hold buffers added at
# both corners, and the nets that they touch routed again.
extract_for_timing $report_dir/repair.spef
set worst_hold 1.0
foreach corner $timing_corners {
  set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
puts [format "worst hold slack after routing: %.1f ps" [expr {$worst_hold * 1e12}]]
set drc_report $build_dir/route/drc.rpt
set hold_buffers_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
if {$worst_hold < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $post_route_hold_margin
  detailed_placement
  global_route -end_incremental
  set drc_report $report_dir/drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
}
set hold_buffers [expr {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]] - $hold_buffers_before}]

set drc_count [count_router_violations $drc_report]
save_stage repair

# REPORTS
write_routed_reports repair $report_dir
set figures [dict create drc_violations $drc_count post_route_hold_buffers $hold_buffers]
set figures [dict merge $figures [clock_figures repair clk] [clock_figures repair reg_clk]]
write_summary repair $figures
