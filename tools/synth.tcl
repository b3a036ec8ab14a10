lassign $argv file_list sdc_file out_dir threads

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set_thread_count $threads

# LIBRARIES
foreach lib [kit_liberty SS] {
  read_liberty -dont_use [concat $dont_use_cells SDF*] $lib
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# DESIGN
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle
# The top module and the project defines come from the configuration's design description
set define_flags {}
foreach define $::env(RTL_DEFINES) {
  lappend define_flags -define $define
}
read_rtl -top $::env(RTL_TOP) {*}$define_flags {*}$sources

# The sign-off rtl check pairs registers by name, so none may be joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helpers for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results

# RESULTS
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
