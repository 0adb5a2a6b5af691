# Functional patch of release 1.0.1: PEAK_MIN at 0x18 and the peak-height test of the picker
#
# Reads the released routed database and adds the logic of the patched RTL as gates:
#   u_regs.peak_min[15:0]            the register, reset to 0x8000 by the register port's reset
#   u_xform.peak_min_sample[15:0]    its copy, loaded with FLOOR's copy
#   height test                      window centre >= copy, signed, into the found-peak flag
#   read term                        PEAK_MIN on reg_rdata[15:0] at 0x18, in the last gate of each bit
# Existing nets are found by what drives or reads them, never by their generated names. New cells
# are left unplaced; eco/eco_place.tcl places them and hangs the flops on the clock tree.
#
# Settings (environment): INPUT_DB, OUTPUT_DB, OUTPUT_NETLIST, REPORT. ECO_FAULT makes a bad patch
# that the equivalence proof must reject: compare_sense inverts the height test, and read_term feeds
# bit 14 of PEAK_MIN into the read term of reg_rdata[15], so that the reset value reads as 0x0000.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" compare_sense read_term}} {
  error "unknown ECO_FAULT $fault"
}

set added {}
set swapped {}
set reconnected {}

# Database helpers

proc bit_name {base bit suffix} {
  return "${base}\\\[${bit}\\\]${suffix}"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port net $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [master_of $inst] -> vt
  return $vt
}

# New nets are named after what drives them, with _net, since a netlist keeps cells and nets apart
proc new_net {name} {
  set name ${name}_net
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# New cell: name, master without its suffix, then pin and net pairs. Output nets are made here when
# given by name.
proc cell {name master connections {vt R}} {
  set lib_master [$::db findMaster "${master}_ASAP7_75t_$vt"]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    if {[string match "new:*" $net]} {
      set net [new_net [string range $net 4 end]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $name
  return $inst
}

proc out {inst} {
  return [pin_net $inst Y]
}

# Replaces a cell by another master at the same place and under the same name
proc swap_cell {inst master connections} {
  set name [$inst getName]
  set old [master_of $inst]
  set vt [flavour $inst]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set lib_master [$::db findMaster "${master}_ASAP7_75t_$vt"]
  if {$lib_master eq "NULL"} {
    error "no master ${master}_ASAP7_75t_$vt"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::swapped "$name $old ${master}_ASAP7_75t_$vt"
  return $inst
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  lappend ::reconnected "[$inst getName]/$pin -> [$net getName]"
}

# A chain of buffers that carries a net across the die to the given loads, one buffer for about every
# 80 um between the source and the far loads; returns the net at the far end
proc repeat {name net loads from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(round((abs($x1 - $x0) + abs($y1 - $y0)) / 80000.0)))}]
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    set net [out [cell ${name}_$k BUFx4 [list A $net Y new:${name}_$k]]]
  }
  foreach load $loads {
    $load connect $net
  }
  return $net
}

proc centre_of_cells {cells} {
  set x 0
  set y 0
  foreach inst $cells {
    lassign [$inst getLocation] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# A port's net after the buffers that only pass it on (input and hold buffers): the first net with a
# load other than a buffer, or more than one load
proc port_data_net {port} {
  set net [port_net $port]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set load [lindex $loads 0]
    if {![regexp {^BUF} [master_of [$load getInst]]]} {
      return $net
    }
    set net [pin_net [$load getInst] Y]
  }
}

# Sources in the released design

# Register port: the reset (through the register of the reset unit), the acknowledge register and the
# write strobe, which the FLOOR and SCRATCH enables share
set reset_reg [find_inst {u_reset.rst_q$_DFF_P_}]
set ack_reg [find_inst {u_regs.ack_q$_SDFF_PP0_}]
set floor_reg {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend floor_reg [find_inst [bit_name u_regs.floor $bit {$_DFFE_PP_}]]
}

set ack_n [pin_net $ack_reg QN]

# The write strobe: the one AND gate that reads reg_req, reg_write, the acknowledge and the reset
# and feeds the enable of FLOOR
set req_net [port_data_net reg_req]
set write_net [port_data_net reg_write]
set strobe "NULL"
foreach iterm [$req_net getITerms] {
  set inst [$iterm getInst]
  if {![string match AND4* [master_of $inst]]} {
    continue
  }
  set inputs [lmap pin {A B C D} {[pin_net $inst $pin] getName}]
  if {[$write_net getName] in $inputs} {
    if {$strobe ne "NULL"} {
      error "two candidates for the write strobe"
    }
    set strobe [out $inst]
  }
}
if {$strobe eq "NULL"} {
  error "write strobe not found"
}

# Source of a net through buffers and inverters: the first other driver and the inversions on the way
proc trace_source {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $inversions]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [master_of $inst]]} {
      return [list $driver $inversions]
    }
    if {[string match INV* [master_of $inst]]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# The active-low reset near the port: the strobe's input that comes from the reset register's QN
# through an even number of inversions
set strobe_gate [[driver_of $strobe] getInst]
set rst_n "NULL"
foreach pin {A B C D} {
  lassign [trace_source [pin_net $strobe_gate $pin]] source inversions
  if {$source eq [$reset_reg findITerm QN] && $inversions % 2 == 0} {
    set rst_n [pin_net $strobe_gate $pin]
  }
}
if {$rst_n eq "NULL"} {
  error "the write strobe reads no active-low reset"
}

# Window centre of the picker, the found-peak flag and the last gate of its D cone
set centre {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend centre [find_inst "u_xform.u_peak_picker.window_centre\\\[1\\\]\\\[$bit\\\]\$_DFF_P_"]
}
set found_reg [find_inst {u_xform.u_peak_picker.found_valid$_SDFF_PP0_}]
set found_gate [[driver_of [pin_net $found_reg D]] getInst]
if {![string match AND5* [master_of $found_gate]]} {
  error "found-peak flag: expected an AND5, found [master_of $found_gate]"
}

# FLOOR's copy: its load enable comes as three nets, load (two of them, ANDed) and keep, which the
# AO32 before each flop combines as load & floor | copy & keep
set floor_sample [find_inst [bit_name u_xform.floor_sample 0 {$_DFFE_PP_}]]
set sample_gate [[driver_of [pin_net $floor_sample D]] getInst]
if {![string match AO32* [master_of $sample_gate]]} {
  error "FLOOR's copy: expected an AO32, found [master_of $sample_gate]"
}
# Each enable net is a buffer's or an inverter's output: the new logic takes that cell's input
proc buffered_source {net} {
  set inst [[driver_of $net] getInst]
  if {![regexp {^(BUF|INV)} [master_of $inst]]} {
    error "[$net getName]: expected a buffer or inverter, found [master_of $inst]"
  }
  return [list [pin_net $inst A] [string match INV* [master_of $inst]]]
}
lassign [buffered_source [pin_net $sample_gate A1]] load_a_src load_a_inv
lassign [buffered_source [pin_net $sample_gate A2]] load_b_src load_b_inv
lassign [buffered_source [pin_net $sample_gate B2]] keep_src keep_inv

# Scan enable, each group on a buffer of its own from a neighbour's net
set se_regs [out [cell eco_se_regs BUFx4 [list A [pin_net [lindex $floor_reg 0] SE] Y new:eco_se_regs]]]
set se_sample [out [cell eco_se_sample BUFx4 [list A [pin_net $floor_sample SE] Y new:eco_se_sample]]]

# Register-port side

# Own buffers on the address, request and write ports, so that the existing cones gain no load
for {set bit 0} {$bit < 8} {incr bit} {
  set a($bit) [out [cell eco_addr_buf$bit BUFx2 [list A [port_net "reg_addr\[$bit\]"] Y new:eco_addr$bit]]]
}
set req_b [out [cell eco_req_buf BUFx2 [list A [port_net reg_req] Y new:eco_req]]]
set write_n [out [cell eco_write_inv INVx1 [list A [port_net reg_write] Y new:eco_write_n]]]

# Decode of 0x18
set high_zero [out [cell eco_dec_high NOR3x1 [list A $a(7) B $a(6) C $a(5) Y new:eco_dec_high]]]
set low_zero [out [cell eco_dec_low NOR3x1 [list A $a(2) B $a(1) C $a(0) Y new:eco_dec_low]]]
set dec [out [cell eco_dec AND4x1 [list A $a(4) B $a(3) C $high_zero D $low_zero Y new:eco_dec]]]

# Write: load on the strobe at 0x18, keep otherwise; the strobe is already low in reset
set load [out [cell eco_load AND2x2 [list A $strobe B $dec Y new:eco_load]]]
set load_n [out [cell eco_load_n NAND2x1 [list A $strobe B $dec Y new:eco_load_n]]]
set keep [out [cell eco_keep AND2x2 [list A $rst_n B $load_n Y new:eco_keep]]]
set rst [out [cell eco_rst INVx1 [list A $rst_n Y new:eco_rst]]]

# Read term, qualified as the read sample is: request, no acknowledge, read, not in reset
set sel [out [cell eco_sel AND5x1 [list A $rst_n B $req_b C $ack_n D $write_n E $dec Y new:eco_sel]]]
set sel_n [out [cell eco_sel_n INVx2 [list A $sel Y new:eco_sel_n]]]

# PEAK_MIN: D = load & wdata | keep & q, and bit 15 also takes the reset (0x8000)
for {set bit 0} {$bit < 16} {incr bit} {
  set name [bit_name u_regs.peak_min $bit {$_DFFE_PP_}]
  set clock [pin_net [lindex $floor_reg $bit] CLK]
  set wdata [port_data_net "reg_wdata\[$bit\]"]
  set d [new_net eco_pm_d$bit]
  set flop [cell $name SDFHx1 [list CLK $clock D $d SE $se_regs QN new:eco_pm_n$bit]]
  set pm_n($bit) [pin_net $flop QN]
  set pm($bit) [out [cell eco_pm_q$bit INVx1 [list A $pm_n($bit) Y new:eco_pm$bit]]]
  if {$bit == 15} {
    cell eco_pm_next$bit AO221x1 [list A1 $load A2 $wdata B1 $keep B2 $pm($bit) C $rst Y $d]
  } else {
    cell eco_pm_next$bit AO22x1 [list A1 $load A2 $wdata B1 $keep B2 $pm($bit) Y $d]
  }
}

# Read data: the term joins the last gate of each bit by a swap of the same depth
#   buffer      -> AO21   (sel & pm | in)
#   inverter    -> OAI21  (~((sel_n | pm_n) & in))
#   OAI21       -> OAI221 (~((A1 | A2) & (sel_n | pm_n) & B))
# A swap keeps the cell's origin, so it must fit in the cell's own sites and the free ones to their
# right (fill and decaps give way). Where it does not, the gate before takes its inverting twin and
#   buffer      -> OAI21  (~((sel_n | pm_n) & ~in)), the same width
#   inverter    stays, and a new OAI21 after it takes its output, the same depth as before

# Free width to the right of a cell, up to the next cell that is not fill
proc free_right {inst} {
  set box [$inst getBBox]
  set limit [[$::block getCoreArea] xMax]
  foreach other [$::block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [master_of $other]]} {
      continue
    }
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && \
        [$other_box xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$other_box xMin])}]
    }
  }
  return [expr {$limit - [$box xMax]}]
}

proc fits {inst master} {
  set width [[$::db findMaster "${master}_ASAP7_75t_[flavour $inst]"] getWidth]
  return [expr {$width <= [[$inst getMaster] getWidth] + [free_right $inst]}]
}

array set inverting_twin {AO332x1 AOI332xp33 AO32x1 AOI32xp33 OA331x1 OAI331xp33 OA33x2 OAI33xp33}

# The gate before a buffer or inverter, swapped to its inverting twin at its place
proc invert_driver {gate} {
  set net [pin_net $gate A]
  set driver [[driver_of $net] getInst]
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} [master_of $driver] -> base
  if {![info exists ::inverting_twin($base)] || [llength [$net getITerms]] != 2} {
    error "[$driver getName]: no inverting twin for $base, or its output has other loads"
  }
  set twin $::inverting_twin($base)
  if {![fits $driver $twin]} {
    error "[$driver getName]: $twin does not fit in place"
  }
  set connections {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  swap_cell $driver $twin $connections
  return $net
}

for {set bit 0} {$bit < 16} {incr bit} {
  set rdata [find_inst [bit_name u_regs.reg_rdata $bit {$_SDFF_PP0_}]]
  set gate [[driver_of [pin_net $rdata D]] getInst]
  set y [out $gate]
  set term [expr {$fault eq "read_term" && $bit == 15 ? 14 : $bit}]
  switch -glob -- [master_of $gate] {
    BUF* {
      if {[fits $gate AO21x1]} {
        swap_cell $gate AO21x1 [list A1 $sel A2 $pm($term) B [pin_net $gate A] Y $y]
      } elseif {[fits $gate OAI21xp5]} {
        set inverted [invert_driver $gate]
        swap_cell $gate OAI21xp5 [list A1 $sel_n A2 $pm_n($term) B $inverted Y $y]
      } else {
        error "reg_rdata\[$bit\]: no swap fits at [$gate getName]"
      }
    }
    INV* {
      if {[fits $gate OAI21xp5]} {
        swap_cell $gate OAI21xp5 [list A1 $sel_n A2 $pm_n($term) B [pin_net $gate A] Y $y]
      } else {
        invert_driver $gate
        set d [new_net eco_rdata_d$bit]
        reconnect $rdata D $d
        cell eco_rdata_term$bit OAI21xp5 [list A1 $sel_n A2 $pm_n($term) B $y Y $d]
      }
    }
    OAI21x* {
      swap_cell $gate OAI221xp5 [list A1 [pin_net $gate A1] A2 [pin_net $gate A2] B1 $sel_n \
        B2 $pm_n($term) C [pin_net $gate B] Y $y]
    }
    default {
      error "reg_rdata\[$bit\]: no swap for [master_of $gate]"
    }
  }
}

# Transform control side

# Own copies of the three enable nets of FLOOR's copy
proc enable_copy {name source inverted} {
  set master [expr {$inverted ? "INVx2" : "BUFx2"}]
  return [out [cell $name $master [list A $source Y new:$name]]]
}
set load_a [enable_copy eco_copy_load_a $load_a_src $load_a_inv]
set load_b [enable_copy eco_copy_load_b $load_b_src $load_b_inv]
set copy_keep [enable_copy eco_copy_keep $keep_src $keep_inv]

# The copy: D = load_a & load_b & peak_min | keep & q, beside FLOOR's copy and its enables. Its outputs
# cross the die to the window centre registers of the picker on buffer chains, and an inverter at the
# far end gives both polarities there.
set picker [centre_of_cells $centre]
for {set bit 0} {$bit < 16} {incr bit} {
  set name [bit_name u_xform.peak_min_sample $bit {$_DFFE_PP_}]
  set sibling [find_inst [bit_name u_xform.floor_sample $bit {$_DFFE_PP_}]]
  set d [new_net eco_ps_d$bit]
  set flop [cell $name SDFHx1 [list CLK [pin_net $sibling CLK] D $d SE $se_sample QN new:eco_ps_n$bit]]
  set ps_q [out [cell eco_ps_q$bit INVx1 [list A [pin_net $flop QN] Y new:eco_ps$bit]]]
  cell eco_ps_next$bit AO32x1 [list A1 $load_a A2 $load_b A3 $pm($bit) B1 $ps_q B2 $copy_keep Y $d]
  set far_inv [cell eco_ps_far_q$bit INVx1 [list Y new:eco_ps_far$bit]]
  set ps_n($bit) [repeat eco_ps_far$bit [pin_net $flop QN] [list [$far_inv findITerm A]] \
    [$sibling getLocation] $picker]
  set ps($bit) [out $far_inv]
}

# Height test: centre >= copy, signed. With the sign bits inverted it is an unsigned compare, done as
# less-than in a tree: lt = lt_high | eq_high & lt_low, eq = eq_high & eq_low.
# The centre register gives ~centre on QN.
for {set bit 0} {$bit < 16} {incr bit} {
  set c_n [pin_net [lindex $centre $bit] QN]
  if {$bit == 15} {
    # sign bit: centre negative and copy not
    set lt(0,$bit) [out [cell eco_lt$bit NOR2x1 [list A $c_n B $ps($bit) Y new:eco_lt$bit]]]
  } else {
    set lt(0,$bit) [out [cell eco_lt$bit AND2x2 [list A $c_n B $ps($bit) Y new:eco_lt$bit]]]
  }
  if {$bit > 0} {
    set eq(0,$bit) [out [cell eco_eq$bit XNOR2x1 [list A $c_n B $ps_n($bit) Y new:eco_eq$bit]]]
  }
}
# Level k node j covers bits j*2^k .. (j+1)*2^k-1; the lowest node of a level needs no equality
for {set level 1} {$level <= 4} {incr level} {
  set nodes [expr {16 >> $level}]
  for {set j 0} {$j < $nodes} {incr j} {
    set hi [expr {2 * $j + 1}]
    set lo [expr {2 * $j}]
    set prev [expr {$level - 1}]
    if {$level == 4} {
      # top: ge = ~lt
      set top_master [expr {$fault eq "compare_sense" ? "AO21x1" : "AOI21x1"}]
      set ge [out [cell eco_ge $top_master [list A1 $eq($prev,$hi) A2 $lt($prev,$lo) B $lt($prev,$hi) Y new:eco_ge]]]
      continue
    }
    set lt($level,$j) [out [cell eco_lt_${level}_$j AO21x1 [list A1 $eq($prev,$hi) A2 $lt($prev,$lo) \
      B $lt($prev,$hi) Y new:eco_lt_${level}_$j]]]
    if {$j > 0} {
      set eq($level,$j) [out [cell eco_eq_${level}_$j AND2x2 [list A $eq($prev,$hi) B $eq($prev,$lo) \
        Y new:eco_eq_${level}_$j]]]
    }
  }
}

# The found-peak flag: the AND5's input from the valid and reset term takes the height test too
set valid_term [pin_net $found_gate A]
set valid_height [out [cell eco_found_height AND2x2 [list A $valid_term B $ge Y new:eco_found_height]]]
reconnect $found_gate A $valid_height

# Scan: each group of new flops joins a chain after a neighbour of its own clock root
source [file join [file dirname [file normalize [info script]]] .. flow scan_trace.tcl]

proc scan_insert {anchor flops} {
  set index [scan_index $::block DLLx1]
  set stages [scan_next_stages $index [pin_net $anchor QN]]
  if {[llength $stages] != 1} {
    error "[$anchor getName]: its scan output reaches [llength $stages] stages"
  }
  lassign [lindex $stages 0] kind next inversions
  if {$kind ne "pin"} {
    error "[$anchor getName]: the next stage is a $kind"
  }
  set into [$next getNet]
  $next disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $into
    set into [pin_net $flop QN]
  }
  $next connect $into
  return "[$anchor getName] -> [[$next getInst] getName]"
}

set regs_flops {}
set sample_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend regs_flops [find_inst [bit_name u_regs.peak_min $bit {$_DFFE_PP_}]]
  lappend sample_flops [find_inst [bit_name u_xform.peak_min_sample $bit {$_DFFE_PP_}]]
}
# FLOOR's copy and the SCRATCH register stand on chains 8 and 9, so the two groups go to different
# chains; the chain report of the final views shows the lengths
set scan_regs [scan_insert [find_inst [bit_name u_regs.scratch 26 {$_DFFE_PP_}]] $regs_flops]
set scan_sample [scan_insert $floor_sample $sample_flops]

# Supplies of the new cells
global_connect

# Report and results
set report [open $::env(REPORT) w]
puts $report "# ECO patch of mikkeli_me, written by eco/peak_min_patch.tcl[expr {$fault ne "" ? " with fault $fault" : ""}]"
puts $report "added [llength $added]"
puts $report "swapped [llength $swapped]"
puts $report "reconnected [llength $reconnected]"
puts $report "write_strobe [$strobe getName]"
puts $report "reset_n [$rst_n getName]"
puts $report "scan $scan_regs"
puts $report "scan $scan_sample"
foreach line $swapped {
  puts $report "swap $line"
}
foreach line $reconnected {
  puts $report "reconnect $line"
}
foreach name $added {
  puts $report "add $name [master_of [$block findInst $name]]"
}
close $report

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
