source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design/clock.tcl

load_stage route
set_layout_rules
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report_dir $build_dir/repair
file mkdir $report_dir

# BLOCK ECO
# The block's own steps on the routed database. One that routes again names its router report
# in drc_report.
proc hold_buffer_count {} {
  llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]
}
set drc_report $build_dir/route/drc.rpt
set hold_buffers_before [hold_buffer_count]
source $flow_dir/$design/eco.tcl
set hold_buffers [expr {[hold_buffer_count] - $hold_buffers_before}]

set drc_count [count_router_violations $drc_report]
save_stage repair

# REPORTS
write_routed_reports repair $report_dir
set figures [dict create drc_violations $drc_count post_route_hold_buffers $hold_buffers]
set figures [dict merge $figures [clock_figures repair clk] [clock_figures repair reg_clk]]
write_summary repair $figures
