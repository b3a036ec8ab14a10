# DESIGN
# The configuration, which names the flow's folder, and the RTL top module it builds
set design thirlmere_lag
set top_module thirlmere_lag

set cell_estimate 50000 ;# the specification's estimate, for the cell band of the target checks

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.5 ;# width over height
set core_margin 1.08 ;# die edge to core, both ways
set utilization_tolerance 0.02
# Core of the netlist frozen at 1.0 (3,708 sites by 494 rows), whose die area the limits hold. The
# mended netlists of later releases keep it, at a starting utilization within the tolerance.
set core_size {200.232 133.38}
set macro_halo 2.0
set macro_channel 8.0 ;# between the pin edges of two facing macros
set register_port_gap {} ;# empty: the macro pairs abut and the gap takes what is left
set west_strip 18.0 ;# input stage and hash, west of the flowlet RAMs
set east_strip 18.0 ;# schedulers and output register, east of the banks
set tap_distance 25
set tap_row_minimum 14.0 ;# row pieces shorter than this get no tap

# Macro orientations that keep the pin edge vertical
set macro_orientations {R0 MX MY R180}
set macro_pin_access_layer M5 ;# vias onto the macros' M4 pins come from here

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  left   {in_valid in_data* in_ready}
  right  {deq_valid deq_data* crd_return*}
  top    {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  bottom {clk rst_n scan_en scan_in* scan_out*}
}

# ROUTING LAYERS
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set reserved_layer M7
set reserved_period 3 ;# every third track of the reserved layer belongs to the chip

# POWER GRID
set rail_width 0.018
set macro_strap_width 0.12
set macro_strap_pitch 1.92 ;# half of it a whole number of reserved periods
set mesh_horizontal_width 0.14 ;# fits between two rails
set mesh_horizontal_pitch 2.16 ;# per net, a whole number of row pairs
set mesh_vertical_width 0.064
set mesh_vertical_pitch 7.68 ;# per net, an even multiple of the reserved period, below a macro's width
set mesh_vertical_offset 3.0
set grid_cut_pitch_m6_m7 {0.34 0.08}
set grid_cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.70
set timing_corner_setup ss
set timing_corners {ss ff}

# SCAN CHAINS
set scan_chain_count 8
set scan_register_clock reg_clk ;# every flop of this clock goes on chain 0
set scan_core_clock clk
set scan_band_height 1.08 ;# four rows to one pass of a chain's serpentine
set scan_chain_end_excluded {*_sync.stage1*}
set scan_port_buffer BUFx4_ASAP7_75t_R

# ROUTING
# Fill of every Vt, since each row piece takes the fill of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
