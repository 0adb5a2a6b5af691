# Routing settings of the boundary-cell ECO, sourced by eco/eco_route.tcl
# Settings (environment): REPAIR_PORTS (ports whose paths get setup repair), SETUP_TARGET (ps)

# Hold buffers of this ECO, apart from the first ECO's
set ::eco_hold_prefix eco2_holdbuf

# Input ports whose first cell is a pin cell of this ECO
proc boundary_inputs {} {
  set ports {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      if {[string match eco_pin_* [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ports $port
        break
      }
    }
  }
  return $ports
}

# Hold is judged on the paths from those inputs only, since the ECO changes no other path's start
set ::eco_hold_from [list -from [boundary_inputs]]

# The ECO's own endpoints: the registers that those inputs reach first
proc eco_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -from [boundary_inputs] \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

# Setup repair on the port paths: the worst path below the target has one cell changed at a time to
# the fast flavour of the same size, which has the same footprint, so the cell stays where it is and
# keeps its wires. The slowest stage goes first. Hold buffers are left alone, and a change that takes
# a path through the cell below the hold margin is undone.
proc eco_setup_repair {report} {
  set ports [get_ports $::env(REPAIR_PORTS)]
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set target $::env(SETUP_TARGET)
  set refused [dict create]
  set spent [dict create]
  set changed 0
  for {set round 0} {$round < 200} {incr round} {
    # Worst path below the target whose endpoint still has cells to change
    set worst ""
    foreach paths [list [find_timing_paths -path_delay max -corner slow -from $inputs -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $target] \
        [find_timing_paths -path_delay max -corner slow -to $outputs -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $target]] {
      foreach path $paths {
        if {[dict exists $spent [get_full_name [get_property $path endpoint]]]} {
          continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
    }
    if {$worst eq ""} {
      break
    }

    # Stages of the path with their delay, slowest first
    set stages {}
    set previous ""
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        set delay [expr {$previous eq "" ? $arrival : $arrival - $previous}]
        lappend stages [list [get_full_name $cell] $delay]
      }
      set previous $arrival
    }
    set candidate ""
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set name [lindex $stage 0]
      set master [get_property [get_cells $name] ref_name]
      if {[dict exists $refused $name] || [string match *hold* $name] || ![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        continue
      }
      if {[get_lib_cells -quiet */${stem}L] eq ""} {
        continue
      }
      set candidate [list $name $master ${stem}L]
      break
    }
    if {$candidate eq ""} {
      puts $report [format "setup_repair_left %.1f ps %s -> %s: no cell left to change" [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      dict set spent [get_full_name [get_property $worst endpoint]] 1
      continue
    }

    lassign $candidate name old new
    set hold_before [boundary_hold_through $name]
    replace_cell $name $new
    set hold_after [boundary_hold_through $name]
    if {$hold_after < 10.0 && $hold_after < $hold_before} {
      replace_cell $name $old
      dict set refused $name 1
      puts $report [format "resize_refused %s %s: hold %.1f ps" $name $new $hold_after]
      continue
    }
    incr changed
    puts $report [format "resize %s %s %s slack %.1f ps" $name $old $new [get_property $worst slack]]
  }
  puts $report "setup_repair_cells $changed"
}

proc boundary_hold_through {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set paths [find_timing_paths -path_delay min -corner fast -through $pin]
    if {[llength $paths] > 0} {
      set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $slack
}
