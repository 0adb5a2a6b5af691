# Worst slacks of a mode's SDC on the hand-off netlist and parasitics, held against the original SDC and sign-off

# Tolerances in ps. The original SDC is timed by this script on the same views, so the two may differ
# only by the rounding of the written numbers. Sign-off times each corner in a session of its own and
# picks the reference pin of the port budgets there, while a standalone SDC keeps one pin for both
# corners, which moves the port paths by a few ps.
set original_tolerance 0.5
set signoff_tolerance 5.0

source flow/handoff_corners.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A clock gate held open by case analysis must be released, or the timer leaves the registers behind
# it untimed
source flow/clock_gate_cases.tcl
release_held_clock_gates

# Slacks in ps, from seconds or from a property that is already in ps. An unconstrained port has an
# infinite slack, and anything else that is not a number is kept as it is, to fail the comparison.
proc ps {value {unit s}} {
  if {[string match -nocase *inf* $value]} {
    return inf
  }
  if {![string is double -strict $value]} {
    return $value
  }
  if {$unit eq "s"} {
    set value [sta::time_sta_ui $value]
  }
  if {abs($value) > 1e9} {
    return inf
  }
  return [format %.3f $value]
}

# Worst slack at each corner, and the worst over both corners through every port
set rows {}
foreach scene {ss ff} {
  set object [sta::find_scene $scene]
  lappend rows [list $mode $scene [ps [sta::worst_slack_scene $object max]] [ps [sta::worst_slack_scene $object min]]]
}
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set pin [get_ports $port]
  lappend rows [list port $port [ps [get_property $pin slack_max] ps] [ps [get_property $pin slack_min] ps]]
}

set out [open $::env(TABLE) w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
if {![info exists ::env(REFERENCE)]} {
  exit 0
}

# Comparison
set results {}
proc result {ok text} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

set in [open $::env(SDC_FILE)]
set sources [regexp -all -line {^\s*source\M|at_mean_arrival} [read $in]]
close $in
if {$sources == 0} {
  result 1 "$mode standalone: sources no file and calls no helper"
} else {
  result 0 "$mode standalone: $sources lines source a file or call the budget helper"
}

proc number {text} {
  if {$text eq "inf"} {
    return inf
  }
  if {[scan $text %f%s value rest] != 1} {
    return ""
  }
  return $value
}
proc same {a b tolerance} {
  set a [number $a]
  set b [number $b]
  if {$a eq "" || $b eq ""} {
    return 0
  }
  if {$a eq "inf" || $b eq "inf"} {
    return [expr {$a eq $b}]
  }
  return [expr {abs($a - $b) <= $tolerance}]
}

set reference {}
set in [open $::env(REFERENCE)]
foreach line [split [string trim [read $in]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    result 0 "unreadable line in the original SDC's table: $line"
    continue
  }
  dict set reference [lrange $fields 0 1] [lrange $fields 2 3]
}
close $in

set current {}
foreach row $rows {
  dict set current [lrange $row 0 1] [lrange $row 2 3]
}

set port_count 0
set port_faults {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $current]]] {
  if {![dict exists $reference $key] || ![dict exists $current $key]} {
    result 0 "[join $key] is timed by one SDC only"
    continue
  }
  lassign [dict get $reference $key] setup hold
  lassign [dict get $current $key] alone_setup alone_hold
  set ok [expr {[same $setup $alone_setup $original_tolerance] && [same $hold $alone_hold $original_tolerance]}]
  if {[lindex $key 0] eq "port"} {
    incr port_count
    if {!$ok} {
      lappend port_faults "[lindex $key 1] setup $alone_setup against $setup, hold $alone_hold against $hold"
    }
  } else {
    result $ok "$mode [lindex $key 1] original: setup $alone_setup ps against $setup, hold $alone_hold ps against $hold"
  }
}
set timed [llength [lmap key [dict keys $current] {
  expr {[lindex $key 0] eq "port" && [lindex [dict get $current $key] 0] ne "inf" ? 1 : [continue]}
}]]
result [expr {$timed == $port_count && [llength $port_faults] == 0}] \
  "$mode ports: [expr {$port_count - [llength $port_faults]}] of $port_count within $original_tolerance ps of the original SDC, $timed of them timed for setup"
foreach fault [lrange $port_faults 0 9] {
  lappend results "  $fault"
}

# Sign-off's figures in ns, by mode and corner
package require json
set in [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $in]] figures]
close $in
foreach scene {ss ff} corner {SS FF} {
  set measured [dict get $current [list $mode $scene]]
  foreach check {setup hold} value $measured {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      result 0 "$mode $scene sign-off: no $key in the sign-off report"
      continue
    }
    set signoff [expr {1000.0 * [dict get $figures $key]}]
    result [same $value $signoff $signoff_tolerance] [format "%s %s sign-off: %s %s ps against %.3f" $mode $scene $check $value $signoff]
  }
}

set report [open $::env(REPORT) w]
foreach line $results {
  puts $line
  puts $report $line
}
close $report
if {[llength [lsearch -all $results FAIL*]] > 0} {
  exit 1
}
