# Floorplan and scan settings, read by the flow's hooks and by its checks

# Outline
set die_aspect 1.4
set site_name asap7sc7p5t
set utilization_target 53.0
# The clock tree, hold buffers and later repair add this many points after placement at most
set utilization_growth 5.0

# Macros
set macro_halo 2.0
set pin_channel 12.0
# North macros are flipped so that their clock and address pins face the logic below the band. The
# tile row keeps N and FN, which puts those pins at its top, towards the logic between row and band.
set north_orient {S FS}
set tile_orient {N FN}
set north_band {u_tr0 u_tr1 u_tr2 u_tr3 u_sp0 u_sp1 u_sp2 u_sp3 u_besterr u_cand}
set tile_row {u_tile0a u_tile0b u_tile1a u_tile1b}

# Pins
set pin_layer_south M5
set pin_layer_west M4
set pin_edge_margin 6.0
# Stream pins are packed beside the tile row at six tracks apart, so that the loader and the vector
# output sit next to their pins
set stream_pin_tracks 6

# Layers. M1 holds the cell pins and rails, so signal routes start on M2.
set signal_layers M2-M7
set top_supply_layer M9

# Scan
set scan_chain_count 16
set scan_length_tolerance 0.02
set lockup_master DLLx1_ASAP7_75t_R
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Bumps above the M9 straps, VDD and VSS alternating
set bump_pitch 50.0
set bump_pad 16.0

# Boundary cells. An output's cell keeps the transition under 150 ps into 50 fF at SS.
set signal_inputs 209
set signal_outputs 116
set pin_cell_clock_ports {clk tck}
set pin_cell_input_master BUFx4f_ASAP7_75t_L
set pin_cell_output_master BUFx6f_ASAP7_75t_L
set pin_cell_reach 8.0
