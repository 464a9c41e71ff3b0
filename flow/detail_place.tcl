# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

open_checkpoint $::env(FLOW_IN)

# Legalize and check
join_bank_region
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the timing of the trial placement
estimate_parasitics -placement
report_worst_slack -max > $out/slack.txt
report_tns >> $out/slack.txt
report_design_area >> $out/slack.txt
report_checks -path_delay max -group_path_count 50 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $out/paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
puts [read [open $out/slack.txt]]

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/$design.v
puts "detailed placement: wrote $out/placed.odb"
