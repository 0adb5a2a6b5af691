# Transition of every output port's driver into the models' largest load, slow corner

set port_load 50.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design mikkeli_me
set_cmd_units -time ps -capacitance fF

# Once a SPEF is read, the timer keeps the first set_load on a port and ignores later ones. The SDC's
# port loads are cleared before it, and the 50 fF comes in the SPEF copy that the Makefile writes.
read_sdc $::env(SDC_FILE)
set_load 0 [all_outputs]
read_spef $::env(SPEF_FILE)
if {$::env(SPEF_PORT_LOAD) != $port_load} {
  error "the SPEF carries $::env(SPEF_PORT_LOAD) fF on the outputs, not $port_load fF"
}

proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Total capacitance of a port's net from the timer's report, which also lists any load of the port's own
proc net_capacitance {port net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  # A capacitance that differs between rise and fall reads as a range, of which the larger end is taken
  if {![regexp {Total capacitance:\s+(?:[\d.]+-)?([\d.]+)} $text -> total]} {
    error "no capacitance of [get_full_name $net] in:\n$text"
  }
  set name [string map {[ \\[ ] \\]} [get_full_name $port]]
  if {[regexp -line "^\\s*$name output port.*pin\\s+(?:\[\\d.\]+-)?(\[\\d.\]+)" $text -> own] && $own != 0} {
    error "[get_full_name $port] keeps $own fF of load from the SDC"
  }
  return $total
}

set result [open $::env(OUTPUT) w]
puts $result "# port drivers port_slew_ps driver_slew_ps net_capacitance_fF"
puts $result "load $port_load"
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL" || $net eq ""} {
    puts $result "port $name - [worst_slew $port] 0 0"
    incr count
    continue
  }
  set drivers {}
  set driver_slew 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {output inout}} {
      lappend drivers [get_full_name $pin]
      set driver_slew [expr {max($driver_slew, [worst_slew $pin])}]
    }
  }
  set total [net_capacitance $port $net]
  puts $result [format "port %s %s %.2f %.2f %.2f" $name [expr {$drivers eq "" ? "-" : [join $drivers ,]}] \
    [worst_slew $port] $driver_slew $total]
  incr count
}
puts $result "outputs $count"
close $result
puts "transitions of $count outputs in $::env(OUTPUT)"
