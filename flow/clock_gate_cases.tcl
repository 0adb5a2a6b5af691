# Clock gates held open by case analysis, made transparent to the timer
#
# In shift mode scan_en holds the test enable (SE) of every integrated clock gate at 1, so each gated
# clock follows the clock. OpenSTA (openroad and sta here) passes no rising edge through a gate whose
# enable or test enable is held at 1 by case analysis, and every register behind such a gate goes
# untimed: without this, flat timing in shift mode found no path from 8 scan inputs and to 8 scan
# outputs whose chains start or end behind a gate, and the timing models had no arc for them. (The
# router's own timer times those registers without it: scan_in[0] reached its first cell in shift
# mode there.) Setting the held pin to don't-care
# lets the edge through on the gate's own CLK-to-GCLK arc, which does not depend on the enables. The
# registers' scan enables keep the mode's value, so only the mode's paths are timed.
#
# Call after the mode's case analysis. Returns the number of pins released.
proc release_held_clock_gates {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  set released 0
  foreach gate $gates {
    foreach name {ENA SE} {
      set pin [get_pins -quiet -of_objects $gate -filter "name == $name"]
      if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        incr released
      }
    }
  }
  puts "clock gates: [llength $gates], enable pins held at 1 and released: $released"
  return $released
}
