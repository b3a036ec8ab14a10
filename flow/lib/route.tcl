source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design/clock.tcl

load_stage grt
set_layout_rules
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report_dir $build_dir/route
file mkdir $report_dir

# DETAILED ROUTE
# The guides of the global route stage are rebuilt here from the same placement
global_route -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# ANTENNAS
# The kit has no antenna rules, so this only confirms that nothing is reported
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# CHECKS
set drc_count [count_router_violations $report_dir/drc.rpt]
save_stage route

# REPORTS
write_routed_reports route $report_dir
set figures [dict create drc_violations $drc_count antenna_violations $antenna_violations]
set figures [dict merge $figures [clock_figures route clk] [clock_figures route reg_clk]]
write_summary route $figures
