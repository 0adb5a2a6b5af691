# Picture of the ECO: the die with its SRAMs, the new, swapped and hold cells of the ECO and the wires
# that it routed; the cells and wires that it left as they were are not drawn
# Settings (environment): TECH_LEF, CELL_LEFS, MACRO_LEFS, DEF_FILE, PATCH_REPORT, IMAGE; ROUTE_REPORT

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set eco [dict create]
set channel [open $::env(PATCH_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(add|swap) (\S+) } $line -> kind name]} {
    dict set eco $name 1
  }
}
close $channel
# Hold buffers: those the route report lists, or else every one by its prefix
if {[info exists ::env(ROUTE_REPORT)]} {
  set channel [open $::env(ROUTE_REPORT)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^hold (\S+) } $line -> name]} {
      dict set eco $name 1
    }
  }
  close $channel
} else {
  foreach inst [$block getInsts] {
    if {[string match eco_holdbuf* [$inst getName]]} {
      dict set eco [$inst getName] 1
    }
  }
}

# Nets of the ECO keep their wires
set eco_nets [dict create]
foreach name [dict keys $eco] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of the patch report is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {![dict exists $eco_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $eco [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1600 $::env(IMAGE)
