# Standalone SDC of one mode, with the port budgets resolved on the final layout

source [file join [file dirname [info script]] handoff_corners.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set body $::env(OUTPUT).body
write_sdc -no_timestamp -digits 3 $body

set in [open $body]
set text [read $in]
close $in
file delete $body

set out [open $::env(OUTPUT) w]
puts $out "# mikkeli_me, $::env(MODE) mode on the final layout. Written by flow/handoff_sdc.tcl from [file tail $::env(SDC_FILE)]."
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out

foreach scene {ss ff} {
  puts [format "%s %s: worst setup %.3f ps, hold %.3f ps" $::env(MODE) $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
