# One mode's SDC with the port budgets resolved on the final layout at the slow corner, as sign-off
# reads it: wires first, then the constraints with the built tree

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design mikkeli_me
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(OUTPUT)
puts "[file tail $::env(SDC_FILE)] resolved in $::env(OUTPUT)"
