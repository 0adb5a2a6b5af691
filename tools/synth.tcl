# Synthesis of mikkeli_me (gatesyn)

set libs [regexp -all -inline {\S+} $::env(SYNTH_LIBS)]
set macro_libs [regexp -all -inline {\S+} $::env(MACRO_LIBS)]
set out_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units
read_liberty {*}$libs
read_liberty {*}$macro_libs

# Flops must map to DFFHQN so that the scan swap finds an SDFH twin
set_dont_use [regexp -all -inline {\S+} $::env(DONT_USE_CELLS)]

# Registers stay as written, for the equivalence and scan steps
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL from the file list
set sources {}
set list_file $::env(RTL_FILELIST)
set list_dir [file dirname $list_file]
set list_channel [open $list_file]
set lines [split [read $list_channel] "\n"]
close $list_channel
foreach line $lines {
  set path [string trim $line]
  if {$path eq "" || [string match "#*" $path] || [string match "//*" $path]} {
    continue
  }
  if {[file pathtype $path] ne "absolute" && ![file exists $path]} {
    set path [file join $list_dir $path]
  }
  lappend sources $path
}
read_rtl -top mikkeli_me {*}$sources
# The port budgets of the SDC use the sign-off procedures
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# The stages are the equivalence checker's hints
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist -flat $out_dir/mikkeli_me.v
