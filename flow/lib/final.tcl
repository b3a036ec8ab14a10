source [file join [file dirname [info script]] common.tcl]

load_stage repair

# HAND-OFF VIEWS
# The DEF is written ahead of any extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $build_dir/final/final.v
