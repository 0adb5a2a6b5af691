# Clock gates held open by case analysis, made transparent to the timer
#
# OpenSTA (openroad and sta here) passes no rising edge through a gate whose enable or test enable
# (SE, on scan_en) is held at 1 by case analysis, and every register behind such a gate goes untimed.
# With scan_en held at 1, flat timing found no path from 8 scan inputs and to 8 scan outputs whose
# chains start or end behind a gate. Setting the held pin to don't-care lets the edge through on the
# gate's own CLK-to-GCLK arc, which does not depend on the enables. No mode of ours holds one at 1,
# since shift leaves scan_en free, so this releases none there; an SDC that holds scan_en at 1 needs it.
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
