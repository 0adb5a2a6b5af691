# Final layout at the slow and fast corners, with its extracted wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The SRAM views are typical only, so each corner reads the same file
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
set_thread_count $::env(THREADS)

# The final DEF, or a netlist of it with the same net names. Each corner reads its own SPEF: read
# once without -corner, the wires reached the slow corner only.
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design mikkeli_me
} else {
  read_def $::env(DEF_FILE)
}
read_spef -corner ss $::env(SLOW_SPEF)
read_spef -corner ff $::env(FAST_SPEF)
