# Scan chains as the netlist wires them, from each scan input to its scan output

source [file join [file dirname [info script]] clock_roots.tcl]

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
# order (both kinds in shift order, each {cell|lockup instance}), inversions, ended (1 if it reached
# its own scan output) and fault (text, empty if none).
proc scan_trace_chain {block index chain lockup_master limit} {
  set cells {}
  set lockups {}
  set order {}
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
      lappend order [list lockup $inst]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend cells $inst
    lappend order [list cell $inst]
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended && $fault eq ""} {
    set fault "chain $chain never reaches scan_out\[$chain\]"
  }
  return [dict create cells $cells lockups $lockups order $order inversions $inversions ended $ended \
    fault $fault]
}

# Clock root of a clock pin in the terms of the lockup insertion: the clock port, or else the cell
# that drives the root net (a clock gate), or the root net itself when nothing drives it
proc scan_clock_root {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  set root [clock_root $net]
  if {[$block findBTerm $root] ne "NULL"} {
    return $root
  }
  set root_net [$block findNet $root]
  if {$root_net ne "NULL"} {
    set driver [clock_driver $root_net]
    if {$driver ne "NULL"} {
      return [[$driver getInst] getName]
    }
  }
  return $root
}

# Writes the chain definition that the scan shift simulation reads and that goes to chip integration
proc write_scan_chains {block file chain_count lockup_master} {
  # Roots are looked up afresh, since repair after stitching may have buffered a clock net that an
  # earlier lookup kept
  array unset ::clock_root_of

  set scan_total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_total
    }
  }
  set index [scan_index $block $lockup_master]
  set channel [open $file w]
  puts $channel "# Scan chains of [$block getName] in shift order, the cell next to scan_in first"
  puts $channel "# Written by write_scan_chains (flow/scan_trace.tcl) from the layout database"
  puts $channel "# cell NAME MASTER root ROOT"
  puts $channel "# lockup NAME MASTER from ROOT to ROOT"
  puts $channel "# A root is the clock port, or the clock gate cell, that the clock pin hangs on through the tree"
  set faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [scan_trace_chain $block $index $chain $lockup_master $scan_total]
    if {[dict get $trace fault] ne ""} {
      lappend faults [dict get $trace fault]
    }
    puts $channel [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockups %d inversions %d" \
      $chain $chain $chain [llength [dict get $trace cells]] [llength [dict get $trace lockups]] \
      [dict get $trace inversions]]

    # A lockup names the root it launches on and the root of the cell after it
    set stages [dict get $trace order]
    for {set position 0} {$position < [llength $stages]} {incr position} {
      lassign [lindex $stages $position] kind inst
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set root [scan_clock_root $block [$inst findITerm CLK]]
      if {$kind eq "cell"} {
        puts $channel "cell $name $master root $root"
        continue
      }
      set next "none"
      foreach stage [lrange $stages [expr {$position + 1}] end] {
        lassign $stage next_kind next_inst
        if {$next_kind eq "cell"} {
          set next [scan_clock_root $block [$next_inst findITerm CLK]]
          break
        }
      }
      puts $channel "lockup $name $master from $root to $next"
    }
  }
  close $channel
  return $faults
}
