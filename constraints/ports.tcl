# Driver and load of every port
set port_driver BUFx4_ASAP7_75t_R
set port_load 4.0
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_inputs]
set_load $port_load [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set tap_edge [at_mean_arrival tck]

# Tile and vector streams
set stream_inputs [get_ports {tile_valid tile_data* tile_tag* vec_ready}]
set stream_outputs [get_ports {tile_ready vec_valid vec_data*}]
set_input_delay {*}$core_edge -max 425 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 425 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_edge -max 470 $register_inputs
set_input_delay {*}$core_edge -min 0 $register_inputs
set_output_delay {*}$core_edge -max 470 $register_outputs
set_output_delay {*}$core_edge -min 0 $register_outputs

# Scan pins
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# TAP pins. TDO changes on the falling edge of tck and is taken on the next rising one.
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo]
