source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, an M8 and M9 mesh above them, and the M9 straps as the block's pins.
# Offsets give strap centre lines. Every vertical strap is centred between two reserved
# M7 tracks, so that the stacks from the rails pass M7 beside them.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set vdd_first [lindex [mesh_strap_centres VDD] 0]
set mesh_vertical_spacing [expr {$mesh_vertical_pitch / 2.0 - $mesh_vertical_width}]

# M8 runs along the rails, so each M8 strap lies between two rails and is narrow enough
# for the stacks of both to pass beside it
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set mesh_horizontal_first [expr {10.5 * $row_height}]
set mesh_horizontal_spacing [expr {$mesh_horizontal_pitch / 2.0 - $mesh_horizontal_width}]

define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_horizontal_width -pitch $mesh_horizontal_pitch \
  -spacing $mesh_horizontal_spacing -offset $mesh_horizontal_first
add_pdn_stripe -grid core -layer M9 -width $mesh_vertical_width -pitch $mesh_vertical_pitch \
  -spacing $mesh_vertical_spacing -offset [expr {$vdd_first - $core_x0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# MACRO GRID
# M5 straps over each macro reach its M4 supply pins and rise to the M8 mesh. Macros stand on
# the reserved-track period and the offsets count from the macro's edge (no halo here), so
# half a period plus whole periods keeps these stacks off the reserved tracks too.
lassign [reserved_track_grid] track_origin reserved_pitch
set macro_strap_offset [expr {$reserved_pitch / 2.0 + 5 * $reserved_pitch}]
define_pdn_grid -name macros -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $grid_cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
