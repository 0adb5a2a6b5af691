# Rows cut round the macros, then taps and end caps

source [file join [file dirname [info script]] settings.tcl]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
