# Routing of the ECO on the released wires, and repair of the ECO's own paths
#
# One global route of every net gives the guides and the parasitic estimates, since the released
# database keeps no guides; after that the global route runs in incremental mode around each round of
# hold buffers. Hold is repaired at the ECO's own endpoints only; the flow's repair is not run, since
# it also sizes, buffers and moves cells that existed. The wires of each net that the ECO touched are
# destroyed and routed again; the rest keep theirs. Fill goes back last.
# Settings (environment): those of eco_load.tcl, INPUT_DB, PATCH_REPORT, FILL_CELLS, OUTPUT_DB,
# REPORT_DIR, and the routing layers of the platform's global route settings

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
eco_load $::env(INPUT_DB)
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set report [open $report_dir/route.rpt w]
puts $report "# ECO routing of mikkeli_me, written by eco/eco_route.tcl"

# Global route of every net, with the flow's layer settings
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
eco_timing_report $report_dir/timing_global_route.rpt "ECO at global route, before repair"

# Hold at the ECO's own endpoints, with the flow's margin. For each end that misses it, the path is
# followed back through new gates, at each step along the input with the least hold slack, to where
# it enters the new logic, and a buffer goes before that pin: so a write register's buffer delays
# only its reg_wdata input, and a scan input's only its shift path. The new buffers are legalized and
# their nets routed in incremental mode, until no end misses. Existing cells and their paths are left as they are.
set fixed_place [dict create]
set added_cells [dict create]
foreach inst [eco_cells $::env(PATCH_REPORT) add] {
  dict set added_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $added_cells [$inst getName]]} {
    dict set fixed_place [$inst getName] [$inst getLocation]
  }
}
set hold_margin 10.0
set hold_buffers 0
set added_names [dict create]
foreach inst [eco_cells $::env(PATCH_REPORT)] {
  dict set added_names [string map {\\ {}} [$inst getName]] [string match eco_* [$inst getName]]
}

if {![info exists ::eco_hold_from]} {
  set ::eco_hold_from {}
}
proc hold_slack {args} {
  set paths [find_timing_paths -path_delay min -corner fast {*}$::eco_hold_from {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_entry {endpoint} {
  set pin $endpoint
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $pin
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    # only gates that the patch added (named eco_*), not its registers or the swapped cells
    if {![dict exists $::added_names $name] || ![dict get $::added_names $name]} {
      return $pin
    }
    set worst ""
    set worst_slack 1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [hold_slack -through $input -to $endpoint]
      if {$slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      return $pin
    }
    set pin $worst
  }
}

for {set round 1} {$round <= 8} {incr round} {
  set entries [dict create]
  foreach pin [eco_endpoints] {
    if {[hold_slack -to $pin] < $hold_margin} {
      set entry [hold_entry $pin]
      dict set entries [get_full_name $entry] $entry
    }
  }
  puts $report "hold_round $round buffers [dict size $entries]"
  if {[dict size $entries] == 0} {
    break
  }
  global_route -start_incremental
  foreach {name pin} $entries {
    puts $report "  before $name"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $::eco_hold_prefix \
      -net_name ${::eco_hold_prefix}_net
    incr hold_buffers
  }
  # the buffer insertion may push neighbours aside to place its buffer: they go back, and the
  # legalizer finds the buffers free sites instead
  dict for {name place} $fixed_place {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
    }
  }
  eco_legalize [eco_cells $::env(PATCH_REPORT) add]
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
  estimate_parasitics -global_routing
}
puts $report "hold_buffers $hold_buffers"

# Setup repair where the configuration gives one: cells changed in place, listed in the report
if {[info procs eco_setup_repair] ne ""} {
  eco_setup_repair $report
}

# The cells that existed and the swapped ones are where they were
set moved {}
dict for {name place} $fixed_place {
  if {[[$block findInst $name] getLocation] ne $place} {
    lappend moved $name
  }
}
if {$moved ne ""} {
  error "cells that existed moved: [join [lrange $moved 0 20]]"
}
puts $report "existing_moved 0"
eco_timing_report $report_dir/timing_repaired.rpt "ECO at global route, after hold repair"
set eco [eco_cells $::env(PATCH_REPORT)]
set repair_cells {}

# Wires of every net on a new, swapped or repair cell are routed again
set reroute [dict create]
foreach inst [concat $eco $repair_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst $eco {
  if {[string match ${::eco_hold_prefix}* [$inst getName]]} {
    puts $report "hold [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $report "nets_rerouted [dict size $reroute]"

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log -verbose 1 \
  -drc_report_iter_step 5
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts $report "drc_violations $violations"
if {$violations > 0} {
  close $report
  error "detailed route left $violations violations, see $report_dir/route_drc.rpt"
}

# Fill back in the free sites
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $report
write_db $::env(OUTPUT_DB)
