# South edge pin order, west to east, in the frame-store interface's bit order

set south_pins {tile_valid tile_ready}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pins "tile_tag\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south_pins "tile_data\[$bit\]"
}
lappend south_pins vec_valid vec_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south_pins "vec_data\[$bit\]"
}

# West edge, south to north
set west_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en clk rst_n
lappend west_pins reg_req reg_ack reg_write
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "reg_wdata\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "reg_rdata\[$bit\]"
}
lappend west_pins tck tms tdi tdo trst_n
