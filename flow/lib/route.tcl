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
set drc_count 0
if {[file exists $report_dir/drc.rpt]} {
  set handle [open $report_dir/drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" $line]} {
      incr drc_count
    }
  }
  close $handle
}
save_stage route

# REPORTS
# Written after the database, because extraction drops the router's patches
extract_for_timing $report_dir/route.spef
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup_ss.rpt
report_checks -scenes ss -path_delay min -group_path_count 5 > $report_dir/hold_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 > $report_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set figures [dict create drc_violations $drc_count antenna_violations $antenna_violations]
set figures [dict merge $figures [clock_figures route clk] [clock_figures route reg_clk]]
write_summary route $figures
