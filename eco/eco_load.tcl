# Loads a layout database with both timing corners, the layout's SDC and the platform's wire values
# Settings (environment): SLOW_LIBS, FAST_LIBS, PLATFORM_DIR, SDC_FILE

proc eco_load {db_file} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $db_file
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# New and swapped cells as the patch report lists them (kinds add and swap), and the ECO's hold
# buffers by their prefix, which each ECO sets for its own
if {![info exists ::eco_hold_prefix]} {
  set ::eco_hold_prefix eco_holdbuf
}
proc eco_cells {patch_report {kinds {add swap}}} {
  set cells {}
  set channel [open $patch_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(add|swap) (\S+) } $line -> kind name] && $kind in $kinds} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "$name of the patch report is missing"
      }
      lappend cells $inst
    }
  }
  close $channel
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::eco_hold_prefix}* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst setup slack at the slow corner and hold slack at the fast one over a set of paths, with the
# worst path written out
proc eco_worst {channel label kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path for $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $channel [format "%-28s %-5s %-4s %8.1f ps  %s -> %s" $label $kind $corner $slack \
    [get_full_name [get_property [lindex $paths 0] startpoint]] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
  return $slack
}

# The register port's cone and the ECO's own endpoints
proc eco_timing_report {file title} {
  set channel [open $file w]
  puts $channel "# $title"
  set port_inputs [get_ports {reg_addr* reg_req reg_write reg_wdata*}]
  eco_worst $channel register_port_cone max slow -from $port_inputs
  eco_worst $channel reg_addr_to_reg_rdata max slow -from [get_ports reg_addr*] -to [get_pins u_regs.reg_rdata*/D]
  eco_worst $channel reg_addr_to_floor max slow -from [get_ports reg_addr*] -to [get_pins u_regs.floor*/D]
  eco_worst $channel register_port_cone min fast -from $port_inputs
  # the released design has no new registers, only the read data and the found-peak flag
  set eco_ends [eco_endpoints]
  eco_worst $channel eco_endpoints max slow -to $eco_ends
  eco_worst $channel eco_endpoints min fast -to $eco_ends
  eco_worst $channel whole_design max slow -sort_by_slack
  eco_worst $channel whole_design min fast -sort_by_slack
  close $channel
}

# Legalizes the given cells with every other cell locked; swapped cells are not given, since they
# keep their place
proc eco_legalize {cells} {
  set block [ord::get_db_block]
  foreach inst $cells {
    set movable([$inst getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists movable([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The ECO's own endpoints: the new registers, the read data and the found-peak flag
proc eco_endpoints {} {
  return [get_pins -quiet {u_regs.peak_min*/D u_regs.peak_min*/SI u_xform.peak_min_sample*/D
    u_xform.peak_min_sample*/SI u_xform.u_peak_picker.found_valid*/D u_regs.reg_rdata*/D}]
}
