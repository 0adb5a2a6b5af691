# Macros found by their SRAM wrapper

proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

proc macro_width {block wrapper} {
  return [ord::dbu_to_microns [[[find_macro $block $wrapper] getMaster] getWidth]]
}

proc macro_height {block wrapper} {
  return [ord::dbu_to_microns [[[find_macro $block $wrapper] getMaster] getHeight]]
}

# Places the macro of a wrapper with its lower left corner at x y (um). The placer moves it by up
# to a track so that its pins sit on the routing tracks.
proc place_wrapper_macro {block wrapper orient x y} {
  set inst [find_macro $block $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get {N R0 FN MY S R180 FS MX} $orient]
}

# Signal pins of a macro whose centre lies off the routing tracks of their layer
proc macro_pins_off_track {block inst} {
  set off {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_name [$layer getName]
    if {![info exists tracks($layer_name)]} {
      set grid [$block findTrackGrid $layer]
      set tracks($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer $tracks($layer_name) $centre] < 0} {
      lappend off [$mterm getName]
    }
  }
  return $off
}
