# Setup of the register port's cone and timing of the ECO's endpoints, for the figures before and
# after the ECO
# Settings (environment): those of eco_load.tcl, INPUT_DB, PARASITICS (placement, or a SPEF file read
# at both corners), REPORT, TITLE

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
eco_load $::env(INPUT_DB)
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(PARASITICS)
  read_spef -corner fast $::env(PARASITICS)
}
eco_timing_report $::env(REPORT) $::env(TITLE)
