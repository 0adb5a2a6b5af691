# Hand-off netlist, pin table and SRAM placements from the final DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# SRAM placements
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set out [open $::env(MACRO_TABLE) w]
puts $out [format "%-20s %-16s %9s %9s  %s" instance master "x (um)" "y (um)" orientation]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  puts $out [format "%-20s %-16s %9s %9s  %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
    [dict get $def_orient [$inst getOrient]]]
}
close $out

# Pin table. The offset runs along the edge from the die's lower-left corner to the pin's centre.
set die [$block getDieArea]
set out [open $::env(PIN_TABLE) w]
puts $out "# mikkeli_me ports from the final DEF, written by flow/handoff_views.tcl. Lengths in um."
puts $out "port,direction,use,edge,layer,offset,x,y"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set use [string tolower [$bterm getSigType]]
  set bpins [$bterm getBPins]
  if {$use in {power ground}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin $bpins {$bpin getBoxes}]] {[$box getTechLayer] getName}]]
    puts $out "$name,$direction,$use,top,[join $layers " "],,,"
    continue
  }
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has [llength $bpins] pins, expected one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set offset [expr {$x - [$die xMin]}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set offset [expr {$y - [$die yMin]}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set offset [expr {$x - [$die xMin]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set offset [expr {$y - [$die yMin]}]
  } else {
    set edge none
    set offset 0
  }
  puts $out [join [list $name $direction $use $edge [[$box getTechLayer] getName] [um $offset] [um $x] [um $y]] ,]
}
close $out

# Netlist without the cells that only the layout needs
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    dict incr removed $master
    odb::dbInst_destroy $inst
  }
}
dict for {master count} $removed {
  puts "removed $count $master"
}
set body $::env(NETLIST).body
write_verilog $body
set in [open $body]
set out [open $::env(NETLIST) w]
puts $out "// mikkeli_me final netlist without tap, fill and decap cells, written by flow/handoff_views.tcl from the final DEF"
fcopy $in $out
close $in
close $out
file delete $body
