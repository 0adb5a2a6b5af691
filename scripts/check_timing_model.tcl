# Port arcs of the block, timed flat or through its timing model, for check_timing_model.py

set design $::env(DESIGN)
set mode_sdc $::env(MODE_SDC)

# The flat side reads the routed design itself, the model side a wrapper with one instance of the
# model, late for max and early for min analysis as the chip reads them
switch -- $design {
  flat {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
  }
  model {
    read_liberty -max $::env(LATE_LIB)
    read_liberty -min $::env(EARLY_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
  }
  default {
    error "DESIGN must be flat or model, not '$design'"
  }
}

set block_view $design
source [file join [file dirname [file normalize [info script]]] .. flow model_constraints.tcl]

# Output load
# With a SPEF read, the timer kept the first set_load on a port and ignored later ones. The flat side
# therefore reads a SPEF that carries the load on every output port, one session for each load, and
# sets the outputs' own load to zero before reading it. The model side has no parasitics and takes
# set_load.
if {$design eq "flat"} {
  set loads [list $::env(SPEF_PORT_LOAD)]
  set_load 0 [all_outputs]
  read_spef $::env(SPEF_FILE)
} else {
  set loads $::env(LOADS)
}
set transitions $::env(TRANSITIONS)

# Each clock launches and captures at every port in turn, first on its rising and then on its falling
# edge. Both sides run under the same clocks, uncertainty, transitions and load, so a difference of
# slack at a port is a difference of its arc. The edge is the capture edge at an input and the launch
# edge at an output.
set_clock_groups -asynchronous -group clk -group tck

# A port that the case analysis holds constant has no arc, though the flat design gives it a slack of zero
set inputs {}
set constant_ports {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  } else {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set clock_ports [get_ports {clk tck}]

proc write_arcs {path title} {
  global inputs outputs clock_ports loads transitions design
  set arcs [open $path w]
  puts $arcs "# $title"
  puts $arcs "# held constant: $::constant_ports"
  foreach clock {clk tck} {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach {edge other} {rise fall fall rise} {
      set_false_path -from $inputs -${other}_to [get_clocks $clock]
      set_false_path -${other}_from [get_clocks $clock] -to $outputs

      foreach load $loads {
        if {$design eq "model"} {
          set_load $load $outputs
        }
        foreach transition $transitions {
          set_input_transition $transition [concat $clock_ports $inputs]
          foreach port [concat $inputs $outputs] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
              set checks {setup max hold min}
            } else {
              set checks {output_max max output_min min}
            }
            foreach data {rise fall} {
              foreach {check delay} $checks {
                set slack [get_property $port slack_${delay}_${data}]
                if {$slack ne "INF"} {
                  puts $arcs [format "%s %s %s %s %s %g %g %.3f" $name $check $clock $edge $data $load $transition $slack]
                }
              }
            }
          }
        }
      }

      unset_path_exceptions -from $inputs -${other}_to [get_clocks $clock]
      unset_path_exceptions -${other}_from [get_clocks $clock] -to $outputs
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  close $arcs
}

# Arcs at each load and input transition, clocks included
set mode [file rootname [file tail $mode_sdc]]
write_arcs $::env(ARCS) "port arcs of the $design design, $mode, loads $loads fF, transitions $transitions ps"

# The model leaves out the on-chip variation, so the flat side also gives the arcs under the block's
# derates. These show the margin that a chip timing with the model must hold, and are not compared.
if {$design eq "flat" && [info exists ::env(DERATED_ARCS)]} {
  source [file join $constraints_dir derates.tcl]
  set transitions [lrange $transitions 0 0]
  write_arcs $::env(DERATED_ARCS) "port arcs of the flat design under its derates, $mode, loads $loads fF,\
    transitions $transitions ps"
}
