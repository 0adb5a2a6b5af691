# Paths from scan_en in one mode at one corner, on the sign-off's parasitics

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design mikkeli_me
set_cmd_units -time ps -capacitance fF

# The port loads of the SDC hold only once the SPEF is read after it
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Every test enable that scan_en must reach: the SE pins of the scan flops and of the clock gates
proc enable_pins {pattern} {
  set cells [get_cells -hierarchical -filter "ref_name =~ $pattern" *]
  get_pins -of_objects $cells -filter "lib_pin_name == SE"
}
set flop_pins [enable_pins SDF*]
set gate_pins [enable_pins ICG*]
set expected [dict create]
foreach pin $flop_pins {
  dict set expected [get_full_name $pin] flop
}
foreach pin $gate_pins {
  dict set expected [get_full_name $pin] gate
}

# One path to each endpoint, its worst. The slack property is in the units of set_cmd_units.
proc endpoint_slacks {side} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slacks [dict create]
  foreach path $paths {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

set out [open $::env(OUTPUT) w]
puts $out "# mode\tcorner\tside\tkind\tendpoints\texpected\tworst_slack_ps\tworst_endpoint"
foreach side {max min} {
  set slacks [endpoint_slacks $side]
  foreach kind {flop gate other} {
    set count 0
    set total 0
    set worst ""
    set worst_pin "-"
    dict for {pin kind_of} $expected {
      if {$kind_of eq $kind} {
        incr total
      }
    }
    dict for {pin slack} $slacks {
      set kind_of [expr {[dict exists $expected $pin] ? [dict get $expected $pin] : "other"}]
      if {$kind_of ne $kind} {
        continue
      }
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $out [join [list $::env(MODE) $::env(CORNER) $side $kind $count $total $shown $worst_pin] \t]
  }
}
close $out
puts "paths from scan_en written to $::env(OUTPUT)"
