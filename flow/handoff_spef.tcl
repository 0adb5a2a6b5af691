# Parasitics of the final layout for the slow and fast corners

source flow/platform.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source flow/rc.tcl

# Both corners get the same extraction, which is right only while the rules hold a single corner.
# Rules with more would each have to be matched to a library corner, so the script stops there.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set in [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $in]]
close $in
if {$models != 1} {
  error "$rules holds $models corners, and this script writes the first for both"
}

extract_parasitics -ext_model_file $rules
write_spef $::env(SLOW_SPEF)
write_spef $::env(FAST_SPEF)

set out [open $::env(NOTE) w]
puts $out "The extraction rules of the platform ([file tail $rules]) hold one corner, so mikkeli_me_ss.spef and"
puts $out "mikkeli_me_ff.spef carry the same wires, extracted once from the final layout with the via"
puts $out "resistances of the platform's RC settings. The two corners differ in their cell libraries only."
close $out
