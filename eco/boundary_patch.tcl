# Boundary cells at the signal ports of release 1.1's routed database
#
# Every signal port but clk and tck gets a pin cell unless its first or last cell already stands at
# the pin and is the only one there. A pin cell either goes in series (an input's takes the port net
# alone and drives the old loads, an output's takes the port net from the old driver) or takes over
# the flow's port buffer: its wire and loads on an input, its place in the path on an output, and the
# old buffer goes. Takeover keeps the number of stages where a path has no slack for one more. On
# reg_addr the 0x18 decode keeps its own buffer either way. New cells are left unplaced with the
# place of their pin, which eco/eco_place.tcl takes as their anchor.
#
# Settings (environment): INPUT_DB, OUTPUT_DB, OUTPUT_NETLIST, REPORT, SERIES_PORTS (port patterns
# that get a pin cell in series where takeover would apply), TAKEOVER_PORTS (output patterns whose
# buffer the pin cell takes over at any distance); ECO_FAULT=pin_inverter makes one output's pin cell
# an inverter, as a bad patch that the equivalence proof must reject.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" pin_inverter}} {
  error "unknown ECO_FAULT $fault"
}
set series_ports [expr {[info exists ::env(SERIES_PORTS)] ? $::env(SERIES_PORTS) : ""}]
set takeover_ports [expr {[info exists ::env(TAKEOVER_PORTS)] ? $::env(TAKEOVER_PORTS) : ""}]

# A first or last cell within this distance of the pin, in um, needs no pin cell, and an output
# buffer within the takeover reach gives its place in the path to the pin cell
set pin_reach 10.0
set takeover_reach 20.0

# Output cells whose transition at 50 fF at SS stays under 150 ps with margin for the input slope
set strong_outputs {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc listed {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pins"
  }
  return [centre [[lindex $pins 0] getBBox]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc family {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [master_of $inst] {} name
  return $name
}

proc cell_name {port} {
  return "eco_pin_[string map {[ _ ] {}} $port]"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_cell {name master} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists"
  }
  return [odb::dbInst_create $::block $lib_master $name]
}

proc signal_terms {net} {
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] is neither input nor output"
    }
  }
  return [list $drivers $loads]
}

# Input pin cells are sized for the wire to the farthest load
proc input_master {from loads} {
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, [distance_um $from [centre [$load getBBox]]])}]
  }
  if {$reach > 60 || [llength $loads] > 4} {
    return BUFx4_ASAP7_75t_R
  }
  return BUFx2_ASAP7_75t_R
}

# A pin cell that takes over a buffer is at least as strong, in the fast flavour
proc takeover_master {old} {
  set name [family $old]
  if {$name in {BUFx2 BUFx3 BUFx4}} {
    set name BUFx4f
  }
  return ${name}_ASAP7_75t_L
}

set added {}
set removed {}
set kept {}
set anchors {}

# Ports in the order of the database, signal ports only
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [port_centre $bterm]
  lassign [signal_terms $net] drivers loads
  set direction [$bterm getIoType]

  if {$port in {clk tck}} {
    set first [lindex $loads 0]
    lappend kept [format "clock %s %s %.1f um" $port [[$first getInst] getName] \
      [distance_um $pin [centre [$first getBBox]]]]
    continue
  }

  if {$direction eq "INPUT"} {
    incr inputs
    if {[llength $drivers] != 0} {
      error "input $port has a driver inside the block"
    }
    if {[llength $loads] == 1 && [distance_um $pin [centre [[lindex $loads 0] getBBox]]] <= $pin_reach} {
      lappend kept [format "keep %s %s %.1f um" $port [[[lindex $loads 0] getInst] getName] \
        [distance_um $pin [centre [[lindex $loads 0] getBBox]]]]
      continue
    }
    set name [cell_name $port]

    # The flow's input buffer, beside the 0x18 decode's buffer on reg_addr
    set port_buffers {}
    set other_loads {}
    foreach load $loads {
      if {[string match input* [[$load getInst] getName]] && [string match BUF* [family [$load getInst]]]} {
        lappend port_buffers $load
      } else {
        lappend other_loads $load
      }
    }
    if {[llength $port_buffers] == 1 && ![listed $port $series_ports]} {
      set old [[lindex $port_buffers 0] getInst]
      set wire [[$old findITerm Y] getNet]
      set inst [new_cell $name [takeover_master $old]]
      lappend removed "remove [$old getName] [master_of $old] $port: pin cell $name drives its wire and loads"
      odb::dbInst_destroy $old
      foreach load $other_loads {
        $load disconnect
        $load connect $wire
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $wire
    } else {
      set inst [new_cell $name [input_master $pin $loads]]
      set inner [new_net ${name}_net]
      foreach load $loads {
        $load disconnect
        $load connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    }
  } elseif {$direction eq "OUTPUT"} {
    incr outputs
    if {[llength $drivers] != 1} {
      error "output $port has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[llength $loads] == 0 && [family [$driver getInst]] in $strong_outputs && \
        [distance_um $pin [centre [$driver getBBox]]] <= $pin_reach} {
      lappend kept [format "keep %s %s %.1f um" $port [[$driver getInst] getName] \
        [distance_um $pin [centre [$driver getBBox]]]]
      continue
    }
    set name [cell_name $port]
    set master BUFx6f_ASAP7_75t_L
    if {$fault eq "pin_inverter" && $port eq "vec_data\[0\]"} {
      set master INVx6_ASAP7_75t_L
    }
    set old [$driver getInst]
    set old_input [$old findITerm A]
    if {[llength $loads] == 0 && [string match BUF* [family $old]] && ![listed $port $series_ports] && \
        ([distance_um $pin [centre [$driver getBBox]]] <= $takeover_reach || [listed $port $takeover_ports]) && \
        [llength [lindex [signal_terms [$old_input getNet]] 1]] == 1} {
      set inst [new_cell $name $master]
      set inner [$old_input getNet]
      lappend removed "remove [$old getName] [master_of $old] $port: pin cell $name takes its place in the path"
      odb::dbInst_destroy $old
    } else {
      set inst [new_cell $name $master]
      set inner [new_net ${name}_a_net]
      $driver disconnect
      $driver connect $inner
      foreach load $loads {
        $load disconnect
        $load connect $inner
      }
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  } else {
    error "port $port is [$bterm getIoType]"
  }
  lappend added $name
  lappend anchors [list $name {*}$pin]
}

if {$inputs != 209 || $outputs != 116} {
  error "found $inputs inputs and $outputs outputs besides clk and tck, not 209 and 116"
}

# Report and results
set report [open $::env(REPORT) w]
puts $report "# Boundary cells of mikkeli_me, written by eco/boundary_patch.tcl[expr {$fault ne "" ? " with fault $fault" : ""}]"
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
puts $report "kept [llength $kept]"
puts $report "series_ports $series_ports"
foreach line $removed {
  puts $report $line
}
foreach line $kept {
  puts $report $line
}
foreach name $added {
  puts $report "add $name [master_of [$block findInst $name]]"
}
foreach anchor $anchors {
  puts $report "anchor [join $anchor]"
}
close $report

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
