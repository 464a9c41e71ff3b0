# Fill and final views

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database, layout and netlist
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "finish: wrote $out/$design.def"

# Time the extracted layout
# One extraction serves both corners here, so this is a quick look; sign-off extracts each
# corner on its own.
# Extract the routes for the timer, in the way the tool's hooks give where they give one
if {[llength [info commands flow_extract]]} {
  flow_extract $platform_dir/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_clock_skew -setup -corner slow > $out/skew.txt
report_clock_skew -hold -corner fast >> $out/skew.txt
report_worst_slack -max > $out/slack.txt
report_tns -max >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_tns -min >> $out/slack.txt
report_design_area >> $out/slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
puts [read [open $out/skew.txt]]
puts [read [open $out/slack.txt]]
