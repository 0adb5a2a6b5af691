# Hand-off netlist against the final netlist: the same ports and instances, less tap, fill and decap cells

lassign $argv handoff final
set physical_only {TAPCELL* FILLER* DECAP*}

# {ports instances}: port declarations, and each instance's master and sorted pin connections without blanks
proc read_netlist {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set ports {}
  set instances {}
  foreach statement [split [regsub -all -line {//.*$} $text ""] ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s} $statement]} {
      lappend ports [regsub -all {\s+} $statement " "]
    } elseif {[regexp {^(module|wire|assign|endmodule)\M} $statement] || $statement eq ""} {
      continue
    } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
      set pins [regexp -all -inline {\.[^(\s]+\s*\([^()]*\)} $connections]
      dict set instances $name [list $master [lsort [lmap pin $pins {regsub -all {\s+} $pin ""}]]]
    } else {
      error "$path: statement not understood: [string range $statement 0 80]"
    }
  }
  return [list [lsort $ports] $instances]
}

lassign [read_netlist $handoff] handoff_ports handoff_instances
lassign [read_netlist $final] final_ports final_instances

set expected {}
set removed 0
dict for {name entry} $final_instances {
  set master [lindex $entry 0]
  if {[llength [lmap pattern $physical_only {expr {[string match $pattern $master] ? 1 : [continue]}}]] > 0} {
    incr removed
  } else {
    dict set expected $name $entry
  }
}

set missing {}
set changed {}
dict for {name entry} $expected {
  if {![dict exists $handoff_instances $name]} {
    lappend missing $name
  } elseif {[dict get $handoff_instances $name] ne $entry} {
    lappend changed $name
  }
}
set extra [lmap name [dict keys $handoff_instances] {expr {[dict exists $expected $name] ? [continue] : $name}}]

set results {}
lappend results [format "%s netlist_ports: %d port declarations, %s" [expr {$handoff_ports eq $final_ports ? "PASS" : "FAIL"}] \
  [llength $handoff_ports] [expr {$handoff_ports eq $final_ports ? "as in the final netlist" : "not those of the final netlist"}]]
set ok [expr {[dict size $handoff_instances] > 0 && [llength $missing] + [llength $changed] + [llength $extra] == 0}]
set text [format "%d instances, the final netlist's %d less %d tap, fill and decap cells" \
  [dict size $handoff_instances] [dict size $final_instances] $removed]
foreach label {missing "other master or connections" extra} list [list $missing $changed $extra] {
  if {[llength $list] > 0} {
    append text ", [llength $list] $label: [lrange $list 0 4]"
  }
}
lappend results "[expr {$ok ? "PASS" : "FAIL"}] netlist_instances: $text"

foreach line $results {
  puts $line
}
if {[llength [lsearch -all $results FAIL*]] > 0} {
  exit 1
}
