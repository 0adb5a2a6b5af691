# Pin table of the hand-off against the pin order and pin layers of the floorplan

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir pin_order.tcl]

set results {}
proc result {check ok text} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $check: $text"
}

# Table
set table [lindex $argv 0]
set in [open $table]
set lines [lsearch -all -inline -not -glob [split [string trim [read $in]] \n] #*]
close $in
set header port,direction,use,edge,layer,offset,x,y
set rows {}
set unread {}
if {[lindex $lines 0] ne $header} {
  lappend unread "header '[lindex $lines 0]'"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  lassign $fields port direction use edge layer offset x y
  if {[llength $fields] != 8} {
    lappend unread $line
  } elseif {$use eq "signal"} {
    if {[scan $offset %f%s value rest] != 1} {
      lappend unread $line
    } else {
      lappend rows [list $port $edge $layer $value]
    }
  }
}
set text "[llength $rows] signal ports read from $table"
if {[llength $unread] > 0} {
  append text ", [llength $unread] lines unread: [join [lrange $unread 0 2] {; }]"
}
result table [expr {[llength $unread] == 0 && [llength $rows] > 0}] $text

# Same ports as the pin order, each once
set names [lmap row $rows {lindex $row 0}]
set expected [concat $south_pins $west_pins]
set duplicates {}
foreach name [lsort $names] previous [concat {{}} [lsort $names]] {
  if {$name eq $previous} {
    lappend duplicates $name
  }
}
set missing [lmap name $expected {expr {$name in $names ? [continue] : $name}}]
set extra [lmap name $names {expr {$name in $expected ? [continue] : $name}}]
set text "[llength $names] ports against [llength $expected] in the pin order"
foreach label {missing extra twice} list [list $missing $extra $duplicates] {
  if {[llength $list] > 0} {
    append text ", $label: [lrange $list 0 4]"
  }
}
result port_set [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $duplicates] == 0}] $text

# Each edge in its order and on its layer
foreach edge {south west} order [list $south_pins $west_pins] layer [list $pin_layer_south $pin_layer_west] \
  direction {"west to east" "south to north"} {
  set placed {}
  set misplaced {}
  foreach row $rows {
    lassign $row name row_edge row_layer offset
    if {$name ni $order} {
      continue
    }
    if {$row_edge ne $edge || $row_layer ne $layer} {
      lappend misplaced "$name on $row_edge $row_layer"
    }
    lappend placed [list $name $offset]
  }
  set sorted [lsort -real -index 1 $placed]
  set found [lmap entry $sorted {lindex $entry 0}]
  set expected_order [lmap name $order {expr {$name in $found ? $name : [continue]}}]
  set first_wrong ""
  foreach name $found want $expected_order {
    if {$name ne $want} {
      set first_wrong "first out of order: $name where $want belongs"
      break
    }
  }
  set ties 0
  foreach entry [lrange $sorted 1 end] previous [lrange $sorted 0 end-1] {
    if {[lindex $entry 1] == [lindex $previous 1]} {
      incr ties
    }
  }
  set text "[llength $found] ports $direction on $layer"
  if {$ties > 0} {
    append text ", $ties at the offset of another"
  }
  if {[llength $misplaced] > 0} {
    append text ", [llength $misplaced] off the edge or layer: [join [lrange $misplaced 0 2] {, }]"
  }
  if {$first_wrong ne ""} {
    append text ", $first_wrong"
  }
  result ${edge}_order [expr {$first_wrong eq "" && $ties == 0 && [llength $misplaced] == 0}] $text
}

foreach line $results {
  puts $line
}
if {[llength [lsearch -all $results FAIL*]] > 0} {
  exit 1
}
