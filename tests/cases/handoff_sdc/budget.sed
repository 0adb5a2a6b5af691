# The standalone func SDC with the setup budget of reg_wdata[5] raised from 470 to 520 ps. The check
# must find the port's slack 50 ps short of the original SDC's.
/-max .*\[get_ports {reg_wdata\[5\]}\]$/s/^set_input_delay 470\.000 /set_input_delay 520.000 /
