# Power of every instance of the final layout on the sign-off's workload, typical corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Power views of the macros, which would otherwise be left out without a word
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      error "no Liberty power view of the macro [$master getName]"
    }
  }
}

read_spef $::env(SPEF_FILE)

# Port drivers and loads of the sign-off's power run, and no clock yet. While a clock is defined, the
# timer gives every pin of its tree the clock's own toggle rate in place of the workload's, in
# whichever order the SDC and the activity are read, so gated and stopped clocks would count as
# running. Deleting the clocks afterwards leaves the tree's slews ideal. The functional SDC is read
# only once the power is known, to find the clock tree.
set_cmd_units -time ns -capacitance pF
source $::env(PORTS_SDC)

# The sign-off writes the activity as an array in its own namespace, with the commands that apply it
namespace eval ::so {}
source $::env(ACTIVITY_FILE)

# Activity names that match no pin or port of the layout
set present [dict create]
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  dict set present [string map {\\ {} / .} [get_full_name $object]] 1
}
set missing {}
foreach name [array names ::so::activity] {
  if {![dict exists $present $name]} {
    lappend missing $name
  }
}
set named [array size ::so::activity]
if {$named == 0} {
  error "$::env(ACTIVITY_FILE) gives no activity"
}
if {[llength $missing] > 0} {
  error "[llength $missing] of $named names in $::env(ACTIVITY_FILE) match nothing in the layout,\
    first [lrange [lsort $missing] 0 4]"
}

set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
report_power -digits 6 > $output_dir/power.rpt
report_power -digits 9 -format json > $output_dir/groups.json

set scene [sta::cmd_scene]
set instances {}
set power [dict create]
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  lappend instances $inst
  dict set power $inst [lrange [sta::instance_power $inst $scene] 0 2]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}

# Groups as the timer forms them: macros, cells whose outputs all carry a clock, cells with registers
# or latches, and the rest
set_cmd_units -time ps -capacitance fF
read_sdc $::env(SDC_FILE)
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set table [open $output_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
set links [open $output_dir/links.tsv w]
puts $links "instance\tdirection\tother"
foreach inst $instances {
  set name [get_full_name $inst]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[get_property $inst is_macro] || [get_property [$inst liberty_cell] is_memory]} {
    set group macro
  } elseif {[llength $outputs] > 0 && 0 ni [lmap pin $outputs { sta::is_clock $pin }]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list $name [get_property $inst ref_name] $group {*}[dict get $power $inst]] \t]

  # Loads and drivers of the cells outside the units, which are given to a unit by their neighbours
  if {[string first . $name] >= 0} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    if {[$pin is_pwr_gnd] || $net eq "NULL"} continue
    set direction [get_property $pin direction]
    set wanted [expr {$direction eq "output" ? "input" : "output"}]
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $wanted"] {
      puts $links [join [list $name $direction [get_full_name [$other instance]]] \t]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      puts $links [join [list $name $direction port] \t]
    }
  }
}
close $links
close $table

set summary [open $output_dir/summary.txt w]
puts $summary "instances [llength $instances]"
puts $summary "activity_names $named"
puts $summary "unannotated_pins $unannotated"
close $summary
puts "wrote [llength $instances] instances to $output_dir/instances.tsv"
