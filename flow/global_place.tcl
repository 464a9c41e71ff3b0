# Global placement

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

open_checkpoint $::env(FLOW_IN)

# Place for timing, with the ports already on their edges
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/global.odb
write_def $out/global.def
puts "global placement: wrote $out/global.odb"
