# Placed design: every endpoint timed, every object of the SDC found, macros legal, each supply connected

source flow/platform.tcl
source flow/macros.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set misses 0
set report [open $::env(REPORT) w]

# Unconstrained endpoints, as the timer lists them
set listing $::env(REPORT).endpoints
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set untimed [string trim [read $channel]]
close $channel
if {$untimed eq ""} {
  puts $report "PASS unconstrained_endpoints: none"
} else {
  puts $report "FAIL unconstrained_endpoints: listed below"
  puts $report $untimed
  incr misses
}

# Object queries of the SDC that find nothing, counted while it is read once more
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_check_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::sdc_check_$query ::$query
}
if {[llength $::empty_queries] == 0} {
  puts $report "PASS sdc_queries: every object query of the SDC matches"
} else {
  puts $report "FAIL sdc_queries: [llength $::empty_queries] queries match nothing"
  foreach query $::empty_queries {
    puts $report "  $query"
  }
  incr misses
}

# Macros placed and fixed, inside the core, on the manufacturing grid with their pins on the routing
# tracks, apart from each other
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  set off_track [macro_pins_off_track $block $inst]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || [llength $off_track] > 0} {
    lappend illegal "[$inst getName] off the grid ([llength $off_track] pins off their tracks)"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend illegal "no macro found"
}
if {[llength $illegal] == 0} {
  puts $report "PASS macros: [llength $macros] placed, fixed, on grid and tracks, inside the core, apart"
} else {
  puts $report "FAIL macros: [join $illegal {; }]"
  incr misses
}

# Every supply pin of every instance on a net of its kind
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $open_supply] == 0} {
  puts $report "PASS supply_pins: every supply pin on its net"
} else {
  puts $report "FAIL supply_pins: [llength $open_supply] supply pins open, such as [lrange $open_supply 0 4]"
  incr misses
}

# Each supply net one connected grid, from the bump layer down to the rails and macro pins. The grid
# analysis needs a resistance on the upper straps.
source flow/rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    puts $report "FAIL supply_grid $net: unconnected shapes or instances ($connected)"
    incr misses
  } else {
    puts $report "PASS supply_grid $net: connected"
  }
}
close $report

if {$misses > 0} {
  puts "placed design check: $misses misses, see $::env(REPORT)"
  exit 1
}
puts "placed design check: every endpoint constrained, every SDC object found, macros legal, supply grids connected"
