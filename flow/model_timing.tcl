# Flat timing of the routed block at its ports, for the tables of its timing models

# One corner and one output load a session. With several corners loaded, the fast corner got the slow
# clock-to-output, and with a SPEF read the timer kept the first set_load on a port, so the load on
# every output comes in the SPEF of the session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set mode_sdc $::env(MODE_SDC)
set block_view flat
source [file join [file dirname [file normalize [info script]]] model_constraints.tcl]
set_load 0 [all_outputs]
read_spef $::env(SPEF_FILE)
set output_load $::env(SPEF_PORT_LOAD)

# The model holds the block's own timing, so the chip adds its uncertainty once
set_clock_uncertainty 0 [all_clocks]
set_clock_groups -asynchronous -group clk -group tck

# Ports under case analysis have no arcs
set inputs {}
set constant_ports {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  } else {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set clock_ports [get_ports {clk tck}]

# Transitions at the ports. Every session measures at the base transition on every input, clocks
# included. The sweep session also moves the clock transition with the data inputs at the base, and
# the data transition with the clocks at the base.
set base_transition $::env(BASE_TRANSITION)
set sweep [expr {[info exists ::env(CLOCK_TRANSITIONS)] && $::env(CLOCK_TRANSITIONS) ne ""}]
set points [list [list $base_transition $base_transition]]
if {$sweep} {
  foreach transition $::env(CLOCK_TRANSITIONS) {
    if {$transition != $base_transition} {
      lappend points [list $transition $base_transition]
    }
  }
  foreach transition $::env(DATA_TRANSITIONS) {
    if {$transition != $base_transition} {
      lappend points [list $base_transition $transition]
    }
  }
}

set result [open $::env(OUTPUT) w]
puts $result "# flat port timing of mikkeli_me, [file rootname [file tail $mode_sdc]] at $::env(CORNER), written by\
  flow/model_timing.tcl"
puts $result "load $output_load"
puts $result "base_transition $base_transition"
puts $result "constant [join $constant_ports]"

# Capacitance of each input net at the port, pins and wire, which the chip's driver sees
set held_ports {}
if {$constant_ports ne ""} {
  set held_ports [get_ports $constant_ports]
}
foreach port [concat $clock_ports $inputs $held_ports] {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [[[sta::get_port_pin $port] term] net]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+[-\d.]+-([-\d.]+)} $text -> capacitance]} {
    error "no capacitance of [get_full_name $port] in:\n$text"
  }
  puts $result [format "pin %s input %.4f" [get_full_name $port] $capacitance]
}
foreach port $outputs {
  puts $result "pin [get_full_name $port] output 0"
}

# Each clock launches at the inputs and captures at the outputs on its rising edge, and takes its turn
# at the other side on each edge. Setup and hold then follow from the slack at the port and the time
# between the two edges, which is zero and one period apart for hold and setup on the same edge.
foreach clock {clk tck} {
  lassign [[get_clocks $clock] waveform] rise_time fall_time
  set rise_time [expr {$rise_time * 1e12}]
  set fall_time [expr {$fall_time * 1e12}]
  set period [expr {[get_property [get_clocks $clock] period]}]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach {edge other} {rise fall fall rise} {
    set_false_path -from $inputs -${other}_to [get_clocks $clock]
    set_false_path -${other}_from [get_clocks $clock] -to $outputs
    if {$edge eq "rise"} {
      set input_setup_gap $period
      set output_setup_gap $period
    } else {
      set input_setup_gap [expr {$fall_time - $rise_time}]
      set output_setup_gap [expr {$rise_time + $period - $fall_time}]
    }
    set input_hold_gap [expr {$input_setup_gap - $period}]
    set output_hold_gap [expr {$output_setup_gap - $period}]

    foreach point $points {
      lassign $point clock_transition data_transition
      set_input_transition $clock_transition $clock_ports
      set_input_transition $data_transition $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach data {rise fall} {
          set slack [get_property $port slack_max_${data}]
          if {$slack ne "INF"} {
            puts $result [format "arc %s setup %s %s %s %g %g %.4f" $name $clock $edge $data \
              $clock_transition $data_transition [expr {$input_setup_gap - $slack}]]
          }
          set slack [get_property $port slack_min_${data}]
          if {$slack ne "INF"} {
            puts $result [format "arc %s hold %s %s %s %g %g %.4f" $name $clock $edge $data \
              $clock_transition $data_transition [expr {-$input_hold_gap - $slack}]]
          }
        }
      }

      # Clock-to-output does not depend on the data inputs' transition
      if {$data_transition != $base_transition} {
        continue
      }
      foreach port $outputs {
        set name [get_full_name $port]
        foreach data {rise fall} {
          set slack [get_property $port slack_max_${data}]
          if {$slack ne "INF"} {
            puts $result [format "arc %s late %s %s %s %g %g %.4f %.4f" $name $clock $edge $data \
              $clock_transition $data_transition [expr {$output_setup_gap - $slack}] \
              [get_property $port slew_max_${data}]]
          }
          set slack [get_property $port slack_min_${data}]
          if {$slack ne "INF"} {
            puts $result [format "arc %s early %s %s %s %g %g %.4f %.4f" $name $clock $edge $data \
              $clock_transition $data_transition [expr {$slack + $output_hold_gap}] \
              [get_property $port slew_min_${data}]]
          }
        }
      }
    }

    unset_path_exceptions -from $inputs -${other}_to [get_clocks $clock]
    unset_path_exceptions -${other}_from [get_clocks $clock] -to $outputs
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
puts $result "end"
close $result
puts "port timing: $::env(OUTPUT), [llength $points] transition points at $output_load fF"
