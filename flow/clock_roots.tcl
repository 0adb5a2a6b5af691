# Clock sources of a register, traced back through buffers and inverters

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock gate output or port that a clock net comes from. Answers are kept, because a gated clock
# net has thousands of pins to search for its driver.
proc clock_root {net} {
  if {[info exists ::clock_root_of($net)]} {
    return $::clock_root_of($net)
  }
  set ::clock_root_of($net) [clock_root_search $net]
  return $::clock_root_of($net)
}

proc clock_root_search {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The port that a clock net comes from, through clock gates too, or "" for any other source
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[clock_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
