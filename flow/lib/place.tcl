source [file join [file dirname [info script]] common.tcl]

load_stage scan
set_layout_rules

# PORT BUFFERS
buffer_ports -inputs -outputs

# Timing repair removed the buffer of reg_rst_n, whose only loads are the reset synchronizer's
# flops, and every port that switches must meet a buffer first
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set_dont_touch $cell
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
connect_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set report_dir $build_dir/place
estimate_parasitics -placement
report_checks -corner $timing_corner_setup -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/setup_$timing_corner_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $report_dir/hold_ff.rpt
set summary [open $report_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
