# Worst setup slack and transition of each output interface at one external load, slow corner

set interface_outputs [dict create \
  streams {tile_ready vec_valid vec_data*} \
  register {reg_ack reg_rdata*} \
  scan {scan_out*} \
  tap {tdo}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
puts "[clock format [clock seconds] -format %T] netlist"
read_verilog $::env(NETLIST_FILE)
link_design mikkeli_me

# The mode SDC as output_load_sdc.tcl resolved it, so the budgets count from the register that
# sign-off would pick with the wires read. Once a SPEF is read, the timer keeps the first set_load on
# a port and ignores later ones, so the SDC's port loads are cleared before it and the external load
# comes in the SPEF copy.
puts "[clock format [clock seconds] -format %T] constraints"
read_sdc $::env(SDC_FILE)
# In shift mode the clock gates are held open; the timer needs them released to time the registers
# behind them
source [file join [file dirname [file normalize [info script]]] .. flow clock_gate_cases.tcl]
release_held_clock_gates
set_cmd_units -time ps -capacitance fF
set_load 0 [all_outputs]
puts "[clock format [clock seconds] -format %T] parasitics"
read_spef $::env(SPEF_FILE)
set load $::env(SPEF_PORT_LOAD)

proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Total capacitance of a port's net, which must hold the SPEF's load and none of the SDC's
proc port_net_capacitance {port} {
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL" || $net eq ""} {
    error "[get_full_name $port] has no net"
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+(?:[\d.]+-)?([\d.]+)} $text -> total]} {
    error "no capacitance of [get_full_name $net] in:\n$text"
  }
  set name [string map {[ \\[ ] \\]} [get_full_name $port]]
  if {[regexp -line "^\\s*$name output port.*pin\\s+(?:\[\\d.\]+-)?(\[\\d.\]+)" $text -> own] && $own != 0} {
    error "[get_full_name $port] keeps $own fF of load from the SDC"
  }
  return $total
}

proc port_driver {port} {
  set net [[[sta::get_port_pin $port] term] net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {output inout}} {
      return "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    }
  }
  return "- -"
}

puts "[clock format [clock seconds] -format %T] timing"
set result [open $::env(OUTPUT) w]
puts $result "# interface name slack_ps startpoint endpoint worst_slew_ps slew_port ports"
puts $result "# driver interface port pin cell/pin net_capacitance_fF"
puts $result "sdc [file tail $::env(SDC_FILE)]"
puts $result "load $load"

foreach interface $::env(INTERFACES) {
  set outputs [get_ports [dict get $interface_outputs $interface]]
  if {[llength $outputs] == 0} {
    error "no outputs of the $interface interface"
  }

  # The SPEF copy must carry the load on every port of the interface
  set slew 0
  set slew_port -
  foreach port $outputs {
    set total [port_net_capacitance $port]
    if {$total < $load} {
      error "[get_full_name $port] has $total fF on its net, less than the $load fF of the SPEF copy"
    }
    set port_slew [worst_slew $port]
    if {$port_slew > $slew} {
      set slew $port_slew
      set slew_port [get_full_name $port]
    }
    puts $result "driver $interface [get_full_name $port] [port_driver $port] [format %.2f $total]"
  }

  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $outputs \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $result [format "interface %s none - - %.2f %s %d" $interface $slew $slew_port [llength $outputs]]
    continue
  }
  set path [lindex $paths 0]
  puts $result [format "interface %s %.2f %s %s %.2f %s %d" $interface [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $slew $slew_port [llength $outputs]]
}
close $result
puts "output interfaces $::env(INTERFACES) at $load fF in $::env(OUTPUT)"
