# A false path that leaves one input port of the func SDC untimed
$ a\
set_false_path -from [get_ports tile_valid]
