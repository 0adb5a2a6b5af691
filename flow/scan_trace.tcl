# Scan chains as the netlist wires them, from each scan input to its scan output

# Lockup latches by the cell family of the stitching master, since repair may size them or change
# their threshold flavour
proc scan_lockup {inst lockup_master} {
  regsub {x[0-9].*$} $lockup_master {x*} family
  return [string match $family [[$inst getMaster] getName]]
}

# What each net feeds that a chain can pass: scan inputs, lockup latches, scan outputs, and buffers and
# inverters with their output nets. Indexed once, so that tracing reads no pins.
proc scan_index {block lockup_master} {
  set index [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set net [[$inst findITerm SI] getNet]
      set entry [list pin [$inst findITerm SI] 0]
    } elseif {[scan_lockup $inst $lockup_master]} {
      set net [[$inst findITerm D] getNet]
      set entry [list pin [$inst findITerm D] 0]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      # Repair may buffer a shift net with a clock inverter (CKINVDC) too
      set net [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set entry [list through $output [regexp {^(INV|CKINV)} $master]]
    } else {
      continue
    }
    if {$net ne "NULL"} {
      dict lappend index $net $entry
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict lappend index [$bterm getNet] [list port $bterm 0]
    }
  }
  return $index
}

# The scan inputs, lockup latches and scan outputs that a shift net reaches through buffers and
# inverters, each as {kind object inversions}
proc scan_next_stages {index net} {
  set pending [list [list $net 0]]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {![dict exists $index $net]} {
      continue
    }
    foreach stage [dict get $index $net] {
      lassign $stage kind object step
      if {$kind eq "through"} {
        lappend pending [list $object [expr {$inversions + $step}]]
      } else {
        lappend found [list $kind $object $inversions]
      }
    }
  }
  return $found
}

# Follows one chain. Returns a dict: cells (instances in shift order), lockups (latch instances),
# inversions, ended (1 if it reached its own scan output) and fault (text, empty if none).
proc scan_trace_chain {block index chain lockup_master limit} {
  set cells {}
  set lockups {}
  set ended 0
  set fault ""
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set inversions 0
  while {$net ne "NULL" && [llength $cells] <= $limit} {
    set stages [scan_next_stages $index $net]
    if {[llength $stages] != 1} {
      set fault "chain $chain forks or stops after [llength $cells] cells"
      break
    }
    lassign [lindex $stages 0] kind stage step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$stage getName] ne "scan_out\[$chain\]"} {
        set fault "chain $chain ends at [$stage getName]"
      } else {
        set ended 1
      }
      break
    }
    set inst [$stage getInst]
    if {[scan_lockup $inst $lockup_master]} {
      lappend lockups $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend cells $inst
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended && $fault eq ""} {
    set fault "chain $chain never reaches scan_out\[$chain\]"
  }
  return [dict create cells $cells lockups $lockups inversions $inversions ended $ended fault $fault]
}

# Writes the chain definition that the scan shift simulation reads
proc write_scan_chains {block file chain_count lockup_master} {
  set scan_total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_total
    }
  }
  set index [scan_index $block $lockup_master]
  set channel [open $file w]
  puts $channel "# Scan chains of mikkeli_me in shift order, the cell next to scan_in first"
  set faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [scan_trace_chain $block $index $chain $lockup_master $scan_total]
    if {[dict get $trace fault] ne ""} {
      lappend faults [dict get $trace fault]
    }
    puts $channel [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockups %d inversions %d" \
      $chain $chain $chain [llength [dict get $trace cells]] [llength [dict get $trace lockups]] \
      [dict get $trace inversions]]
    foreach inst [dict get $trace cells] {
      puts $channel [$inst getName]
    }
  }
  close $channel
  return $faults
}
