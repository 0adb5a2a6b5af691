# Timing model of the routed block at one corner and in one mode

# One corner a session. With several corners loaded, the fast model got the slow clock-to-output,
# which hides hold misses at the chip. A session either records the flat arrivals (ARRIVALS) or writes
# the model (OUTPUT).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# With a SPEF read, the timer kept the first set_load on a port and ignored later ones, so the
# arrivals session reads a SPEF that carries the port load on every output port, and sets the outputs'
# own load to zero before reading it
set mode_sdc $::env(MODE_SDC)
set block_view flat
if {[info exists ::env(ARRIVALS)]} {
  source [file join [file dirname [info script]] model_constraints.tcl]
  if {$::env(SPEF_PORT_LOAD) != $port_load} {
    error "the SPEF carries $::env(SPEF_PORT_LOAD) fF on the outputs, the port load is $port_load fF"
  }
  set_load 0 [all_outputs]
  read_spef $::env(SPEF_FILE)
} else {
  read_spef $::env(SPEF_FILE)
  source [file join [file dirname [info script]] model_constraints.tcl]
}

# Flat arrivals at the outputs
# write_timing_model keeps one clock-to-output table, the late one, and its tables were seen up to
# 15 ps off the flat arrivals at the port load. We record the late and early arrival of every output
# at the port load, and the calibration moves each table onto them. They are taken in a session without
# write_timing_model, because after it the same outputs read up to 15 ps earlier.
set outputs [all_outputs]
if {[info exists ::env(ARRIVALS)]} {
  set arrivals [open $::env(ARRIVALS) w]
  puts $arrivals "# arrivals at the outputs of the flat design in ps, [file rootname [file tail $mode_sdc]] at\
    $::env(CORNER), without derates"
  puts $arrivals "# port load $port_load"
  set count 0
  foreach clock {clk tck} {
    set edge_times [lmap time [[get_clocks $clock] waveform] {expr {$time * 1e12}}]
    set_output_delay 0 -clock $clock $outputs
    foreach edge {rise fall} edge_time $edge_times {
      foreach port $outputs {
        foreach data {rise fall} {
          set found {}
          foreach delay {max min} {
            set paths [find_timing_paths -${edge}_from [get_clocks $clock] -${data}_to $port -path_delay $delay]
            if {[llength $paths] == 1} {
              set last [lindex [get_property [lindex $paths 0] points] end]
              lappend found [format %.3f [expr {[get_property $last arrival] - $edge_time}]]
            }
          }
          if {[llength $found] == 2} {
            puts $arrivals "[get_full_name $port] $clock $edge $data [join $found]"
            incr count
          } elseif {[llength $found] == 1} {
            error "only one of the late and early arrivals at [get_full_name $port] from $clock $edge"
          }
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  close $arrivals
  puts "flat arrivals: $count at $::env(ARRIVALS)"
} else {
  set output $::env(OUTPUT)
  set library [file rootname [file tail $output]]
  set raw_lib $output.raw
  write_timing_model -library_name $library -cell_name mikkeli_me $raw_lib

  # rst_n and trst_n are asynchronous, so their checks against the clock become recovery and removal
  set channel [open $raw_lib]
  set lines [split [read $channel] \n]
  close $channel
  set async_pins {rst_n trst_n}
  set pin ""
  set depth 0
  set relabeled {}
  set edited {}
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name in $async_pins} {
      set pin $name
      set depth 0
    }
    if {$pin ne ""} {
      if {[regsub {timing_type : setup_(rising|falling);} $line {timing_type : recovery_\1;} line] ||
          [regsub {timing_type : hold_(rising|falling);} $line {timing_type : removal_\1;} line]} {
        lappend relabeled $pin
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        set pin ""
      }
    }
    lappend edited $line
  }
  foreach name $async_pins {
    if {$name ni $relabeled} {
      error "no check of $name against a clock in the model"
    }
  }

  set channel [open $output w]
  puts -nonewline $channel [join $edited \n]
  close $channel
  file delete $raw_lib
  puts "timing model: $output, recovery and removal on [lsort -unique $relabeled]"
}
