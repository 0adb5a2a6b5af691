# Wire parasitics of the stitched placement, estimated from where the cells stand, as a SPEF

source flow/platform.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source flow/rc.tcl

# The estimate does nothing if the wire values are missing, so a file that was not written is an error
file delete -force $::env(SPEF_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  error "no placement parasitics written to $::env(SPEF_FILE)"
}
puts "placement parasitics in $::env(SPEF_FILE)"
