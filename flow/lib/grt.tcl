source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design/clock.tcl

load_stage cts
set_layout_rules
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set report_dir $build_dir/grt
file mkdir $report_dir

# GLOBAL ROUTE
# The route is kept even with overflow, so that the count can be judged and reported
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set handle [open $report_dir/congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type} $line] || [regexp -nocase {overflow} $line]} {
      incr overflow
    }
  }
  close $handle
}

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion_after_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup_ss.rpt
report_checks -scenes ss -path_delay min -group_path_count 5 > $report_dir/hold_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 > $report_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set figures [dict create global_route_overflow_markers $overflow]
set figures [dict merge $figures [clock_figures grt clk] [clock_figures grt reg_clk]]
write_summary grt $figures

save_stage grt
